#!/usr/bin/env python3
"""Flow log checks of the line partition."""

import argparse
import re
import sys
from pathlib import Path

UNMATCHED = re.compile(r"\[WARNING STA-\d+\] (?:port|pin|instance|net|clock|cell|lib cell|library) '[^']*' not found|"
                       r"\[WARNING STA-\d+\] \S+ does nothing: one of its lists is empty")
SETUP_WARNING = re.compile(r"^Warning: There (?:is|are) \d+ .*$", re.M)


def read(path):
    text = Path(path).read_text(errors="replace")
    print(f"check_flow: read {path}")
    return text


def section(text, start, end, path):
    at = text.find(start)
    if at < 0:
        return None, f"{path}: no '{start}' section"
    stop = text.find(end, at + len(start))
    if stop < 0:
        return None, f"{path}: the '{start}' section does not end with '{end}'"
    return text[at:stop], None


def check_constraints(logs):
    faults = []
    for path in logs:
        for line in read(path).splitlines():
            if UNMATCHED.search(line):
                faults.append(f"{path}: a constraint matches nothing: {line.strip()}")
    return faults


def check_macros(floorplan_log):
    faults = []
    for line in read(floorplan_log).splitlines():
        if re.search(r"\[ERROR MPL-\d+\]", line):
            faults.append(f"{floorplan_log}: illegal macro: {line.strip()}")
    return faults


def check_setup(floorplan_log, place_log):
    faults = []
    for path, start, end in ((floorplan_log, "Floorplan check_setup", "number instances in verilog"),
                             (place_log, "check_setup after global placement", "end of check_setup")):
        body, fault = section(read(path), start, end, path)
        if fault:
            faults.append(fault)
            continue
        for warning in SETUP_WARNING.findall(body):
            faults.append(f"{path}: check_setup: {warning.strip()}")
    return faults


def check_supplies(pdn_log):
    text = read(pdn_log)
    faults = []
    for net in ("VDD", "VSS"):
        if f"All shapes on net {net} are connected." not in text:
            faults.append(f"{pdn_log}: the grid check does not find every shape of {net} connected")
    for line in text.splitlines():
        if re.search(r"\[(WARNING|ERROR) PSM-\d+\]", line):
            faults.append(f"{pdn_log}: {line.strip()}")
    return faults


def check_placement(detail_log):
    text = read(detail_log)
    faults = []
    for line in text.splitlines():
        if re.search(r"\[(ERROR|WARNING) DPL-\d+\]", line):
            faults.append(f"{detail_log}: {line.strip()}")
    match = re.search(r"\[INFO FLW-0012\] Placement violations (\S*)\s*\.", text)
    if not match:
        faults.append(f"{detail_log}: no result of check_placement (FLW-0012)")
    elif match.group(1) not in ("", "0"):
        faults.append(f"{detail_log}: check_placement found {match.group(1)} violations")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth-log", required=True, help="log of the step that reads the netlist and SDC")
    parser.add_argument("--floorplan-log", required=True)
    parser.add_argument("--pdn-log", required=True)
    parser.add_argument("--place-log", required=True, help="log of global placement")
    parser.add_argument("--detail-log", required=True, help="log of detailed placement")
    args = parser.parse_args()

    faults = []
    try:
        logs = [args.synth_log, args.floorplan_log, args.pdn_log, args.place_log, args.detail_log]
        faults += check_constraints(logs)
        faults += check_macros(args.floorplan_log)
        faults += check_setup(args.floorplan_log, args.place_log)
        faults += check_supplies(args.pdn_log)
        faults += check_placement(args.detail_log)
    except OSError as error:
        faults.append(f"cannot read a log: {error}")

    for fault in faults:
        print(f"check_flow: FAIL {fault}")
    if faults:
        print(f"check_flow: {len(faults)} faults")
        return 1
    print("check_flow: PASS constraints, macros, check_setup, supplies and placement")
    return 0


if __name__ == "__main__":
    sys.exit(main())
