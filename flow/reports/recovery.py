#!/usr/bin/env python3
"""Power, cells and hold repair of a build"""

import argparse
import collections
import json
import re
import statistics
import sys

REGISTER_CELL = re.compile(r"^sg13g2_(s?dfr|sdf|dfrbp|dllr|dlh)")
HOLD_MARGIN = 0.1


def fail(message):
    sys.exit(f"recovery: {message}")


def read_table(path):
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in stream if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_def(path):
    """Components and nets of a DEF, as {instance: cell} and [(net, [(instance, pin)])]"""
    cells = {}
    nets = []
    section = None
    current = None
    connecting = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                cells[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    current = (words[1].replace("\\", ""), [])
                    nets.append(current)
                    words = words[2:]
                    connecting = True
                if current is not None and connecting:
                    text = " ".join(words)
                    if words[0] == "+" or words[0] == "NEW" or " + " in f" {text} ":
                        connecting = False
                        text = text.split("+")[0]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        current[1].append((instance.replace("\\", ""), pin))
    if not cells or not nets:
        fail(f"{path} holds no components or nets")
    return cells, nets


class Netlist:
    def __init__(self, cells, nets):
        self.cells = cells
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.fanout = collections.defaultdict(list)
        for name, pins in nets:
            driver = [(inst, pin) for inst, pin in pins if inst != "PIN" and is_output(cells.get(inst, ""), pin)]
            for inst, pin in driver:
                self.fanout[inst].append(name)
            self.drivers[name] = driver[0] if driver else ("PIN", name)
            self.loads[name] = [(inst, pin) for inst, pin in pins if (inst, pin) not in driver]
        self.input_net = collections.defaultdict(dict)
        for name, pins in self.loads.items():
            for inst, pin in pins:
                if inst != "PIN":
                    self.input_net[inst][pin] = name


def is_output(cell, pin):
    if cell.startswith("RM_IHPSG13"):
        return "DOUT" in pin
    if cell == "rsd_line":
        return None
    return pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")


def unit_of(name):
    match = re.match(r"^(u_[A-Za-z0-9_]+)[./]", name)
    return match.group(1) if match else None


# Cell classes
def cell_class(name, cell, hold_stage, registers, clock, is_macro):
    if cell.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "filler"
    if cell.startswith("sg13g2_tap"):
        return "tap"
    if cell == "sg13g2_antennanp":
        return "antenna diode"
    if is_macro:
        return "macro"
    if name.startswith("hold"):
        return f"hold, {hold_stage.get(name, 'unknown')}"
    if name in clock or name.startswith("clkbuf") or "lgcp" in cell:
        return "clock tree"
    if name in registers or REGISTER_CELL.match(cell):
        return "register"
    if name.startswith(("rebuffer", "split", "clone")):
        return "setup repair buffer"
    if name.startswith(("max_cap", "load_slew", "fanout", "max_length", "wire")):
        return "capacitance, slew, fanout buffer"
    if name.startswith(("input", "output")):
        return "port buffer"
    if cell.startswith("sg13g2_dlygate"):
        return "delay cell"
    if cell.startswith("sg13g2_tie"):
        return "tie cell"
    return "logic"


CLASS_ORDER = ["logic", "register", "clock tree", "hold, clock tree repair", "hold, global route repair",
               "hold, ECO", "hold, unknown", "delay cell", "setup repair buffer", "capacitance, slew, fanout buffer",
               "port buffer", "tie cell", "antenna diode", "macro", "filler", "tap"]


def hold_stages(cells_folder, level):
    stages = {}
    names = {stage: {row["instance"] for row in read_table(f"{cells_folder}/{level}_{stage}.tsv")}
             for stage in ("4_cts", "5_1_grt", "6_final")}
    for name in names["6_final"]:
        if not name.startswith("hold"):
            continue
        if name in names["4_cts"]:
            stages[name] = "clock tree repair"
        elif name in names["5_1_grt"]:
            stages[name] = "global route repair"
        else:
            stages[name] = "ECO"
    return stages


def read_kinds(path):
    registers, clock = set(), set()
    with open(path) as stream:
        for line in stream:
            kind, name = line.split(None, 1)
            (registers if kind == "register" else clock).add(name.strip())
    return registers, clock


def read_power_report(path):
    power = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 5 and re.match(r"^-?[0-9.]+e[-+][0-9]+$", words[3]):
                power[words[4].replace("\\", "")] = float(words[3])
    if not power:
        fail(f"{path} holds no instance powers")
    return power


def read_macros(path):
    taken = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            words = line.split()
            taken[words[0]] = (float(words[2]), float(words[3]) if words[3] != "-" else None)
    return taken


def assign_units(netlist, own="own logic"):
    """Unit of each cell: its own name's, else the units its fanout reaches"""
    units = {}
    for name in netlist.cells:
        unit = unit_of(name)
        units[name] = unit
    memo = {}

    def reach(name, depth, seen):
        if units.get(name):
            return {units[name]}
        if name in memo:
            return memo[name]
        if depth > 40 or name in seen:
            return set()
        seen.add(name)
        found = set()
        cell = netlist.cells.get(name, "")
        for net in netlist.fanout.get(name, []):
            for inst, _ in netlist.loads[net]:
                if inst == "PIN":
                    found.add(own)
                else:
                    found |= reach(inst, depth + 1, seen)
                if len(found) > 1:
                    break
        if not found and REGISTER_CELL.match(cell):
            found = {own}
        memo[name] = found
        return found

    result = {}
    for name in netlist.cells:
        if units[name]:
            result[name] = units[name]
            continue
        found = reach(name, 0, set())
        result[name] = found.pop() if len(found) == 1 else ("shared" if found else own)
    return result


# Cells and area
def cells_command(args):
    out = {}
    for level, folder, definition in (("partition", "line", args.line_def), ("top", "top", args.top_def)):
        rows = read_table(f"{args.cells}/{folder}_6_final.tsv")
        stages = hold_stages(args.cells, folder)
        registers, clock = read_kinds(f"{args.power}/{folder}/kinds.txt")
        counts = collections.Counter()
        areas = collections.Counter()
        for row in rows:
            name, cell = row["instance"], row["cell"]
            kind = cell_class(name, cell, stages, registers, clock, cell.startswith("RM_IHPSG13") or cell == "rsd_line")
            counts[kind] += 1
            areas[kind] += float(row["area_um2"])
        unknown = set(counts) - set(CLASS_ORDER)
        if unknown:
            fail(f"unknown classes {unknown}")
        out[level] = {kind: [counts[kind], round(areas[kind], 1)] for kind in CLASS_ORDER if counts[kind]}
        print(f"recovery: {level} cells " + ", ".join(f"{kind} {counts[kind]}" for kind in CLASS_ORDER if counts[kind]))
    return out


# Power per class and unit
POWER_CLASSES = ["clock network", "register", "logic", "hold and delay", "macro"]


def power_class(name, cell, registers, clock, is_macro):
    if is_macro:
        return "macro"
    if name in clock or name.startswith("clkbuf") or "lgcp" in cell:
        return "clock network"
    if name in registers:
        return "register"
    if name.startswith("hold") or cell.startswith("sg13g2_dlygate"):
        return "hold and delay"
    return "logic"


def power_command(args, netlists):
    out = {}
    for level, folder in (("partition", "line"), ("top", "top")):
        registers, clock = read_kinds(f"{args.power}/{folder}/kinds.txt")
        netlist = netlists[level]
        units = assign_units(netlist)
        signoff = {row["instance"]: float(row["total_w"]) for row in
                   read_table(f"{args.signoff}/{'rsd_line' if level == 'partition' else 'rsd_top'}/power/instances.tsv")}
        level_out = {}
        for corner in ("typ", "fast"):
            power = read_power_report(f"{args.power}/{folder}/instances_{corner}.rpt")
            macros = read_macros(f"{args.power}/{folder}/macros_{corner}.txt")
            by_class = collections.Counter()
            by_unit = collections.defaultdict(collections.Counter)
            by_class_signoff = collections.Counter()
            for name, watts in power.items():
                cell = netlist.cells.get(name)
                if cell is None:
                    fail(f"{name} of the power report is not in the DEF")
                if cell == "rsd_line":
                    continue
                is_macro = cell.startswith("RM_IHPSG13")
                kind = power_class(name, cell, registers, clock, is_macro)
                if is_macro:
                    engine, counted = macros[name]
                    if counted is None:
                        fail(f"no counted accesses for {name}")
                    watts = counted
                by_class[kind] += watts
                by_unit[units[name]][kind] += watts
                if corner == "typ":
                    if name not in signoff:
                        fail(f"{name} is not in sign-off's power table")
                    by_class_signoff[kind] += signoff[name]
            level_out[corner] = {
                "class": {kind: by_class[kind] * 1e3 for kind in POWER_CLASSES},
                "unit": {unit: {kind: values[kind] * 1e3 for kind in POWER_CLASSES}
                         for unit, values in sorted(by_unit.items())},
            }
            if corner == "typ":
                level_out["signoff"] = {kind: by_class_signoff[kind] * 1e3 for kind in POWER_CLASSES}
            print(f"recovery: {level} {corner} power mW " +
                  ", ".join(f"{kind} {by_class[kind] * 1e3:.2f}" for kind in POWER_CLASSES) +
                  f", total {sum(by_class.values()) * 1e3:.2f}")
        out[level] = level_out
    return out


# Hold repairs
def endpoint_kind(endpoint, startpoint, netlist):
    if "/" not in endpoint or (startpoint and "/" not in startpoint):
        return "port"
    instance, pin = endpoint.rsplit("/", 1)
    cell = netlist.cells.get(instance, "")
    if pin in ("SCD", "SCE"):
        return "scan"
    if pin in ("RESET_B", "SET_B"):
        return "reset"
    if cell.startswith("RM_IHPSG13") or cell == "rsd_line":
        return "macro pin"
    if "lgcp" in cell:
        return "clock gate"
    if REGISTER_CELL.match(cell):
        return "functional"
    return "logic input"


def trace_endpoints(netlist, start):
    """Pins that a cell's output reaches through buffers and delay cells"""
    found = set()
    queue = [start]
    seen = set()
    while queue:
        name = queue.pop(0)
        if name in seen:
            continue
        seen.add(name)
        for net in netlist.fanout.get(name, []):
            for inst, pin in netlist.loads[net]:
                cell = netlist.cells.get(inst, "")
                if inst == "PIN":
                    found.add(pin)
                elif cell.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    queue.append(inst)
                else:
                    found.add(f"{inst}/{pin}")
    return found


def read_slacks(path):
    return {row["endpoint"]: (row["startpoint"], float(row["slack_ns"])) for row in read_table(path)}


def summary(values):
    if not values:
        return None
    return {"count": len(values), "worst": round(min(values), 4), "median": round(statistics.median(values), 4)}


def hold_command(args, netlists):
    out = {}
    for level, folder in (("partition", "line"), ("top", "top")):
        netlist = netlists[level]
        stages = hold_stages(args.cells, folder)
        estimate = read_slacks(f"{args.hold}/{folder}_grt_estimate.tsv")
        extract = read_slacks(f"{args.hold}/{folder}_final_extract.tsv")
        signoff = read_slacks(f"{args.hold}/{folder}_final_signoff.tsv")
        level_out = {"repairs": {}, "difference": {}}

        # Endpoints behind each repair's buffers
        for stage in ("clock tree repair", "global route repair", "ECO"):
            buffers = [name for name, where in stages.items() if where == stage]
            if not buffers:
                continue
            endpoints = set()
            for name in buffers:
                endpoints |= trace_endpoints(netlist, name)
            kinds = collections.Counter()
            rows = []
            for endpoint in sorted(endpoints):
                start = signoff.get(endpoint, extract.get(endpoint, (None, None)))[0]
                kind = endpoint_kind(endpoint, start, netlist)
                kinds[kind] += 1
                rows.append([endpoint, kind, estimate.get(endpoint, (None, None))[1],
                             extract.get(endpoint, (None, None))[1], signoff.get(endpoint, (None, None))[1]])
            level_out["repairs"][stage] = {"buffers": len(buffers), "endpoints": len(endpoints), "kinds": dict(kinds),
                                           "signoff_below_margin": sum(1 for row in rows if row[4] is not None and row[4] < HOLD_MARGIN),
                                           "signoff_worst": min((row[4] for row in rows if row[4] is not None), default=None)}
            print(f"recovery: {level} {stage}: {len(buffers)} hold buffers before {len(endpoints)} endpoints, {dict(kinds)}")

        # Sign-off's slack less each estimate's, endpoint by endpoint
        eco_endpoints = set()
        for name, where in stages.items():
            if where == "ECO":
                eco_endpoints |= trace_endpoints(netlist, name)
        for label, table in (("global route estimate", estimate), ("extraction", extract)):
            by_kind = collections.defaultdict(list)
            for endpoint, (start, slack) in table.items():
                if slack >= 0.2 or endpoint not in signoff:
                    continue
                if label == "global route estimate" and endpoint in eco_endpoints:
                    continue
                by_kind[endpoint_kind(endpoint, start, netlist)].append(signoff[endpoint][1] - slack)
                by_kind["all"].append(signoff[endpoint][1] - slack)
            level_out["difference"][label] = {kind: summary(values) for kind, values in sorted(by_kind.items())}
            print(f"recovery: {level} sign-off less {label}: {level_out['difference'][label].get('all')}")
        level_out["signoff_below_margin"] = sum(1 for _, slack in signoff.values() if slack < HOLD_MARGIN)
        level_out["signoff_worst"] = min(slack for _, slack in signoff.values())
        out[level] = level_out
    return out


def eco_command(args, netlists):
    netlist = netlists["top"]
    stages = hold_stages(args.cells, "top")
    before = {row["instance"]: row["cell"] for row in read_table(f"{args.cells}/top_5_1_grt.tsv")}
    after = {row["instance"]: row["cell"] for row in read_table(f"{args.cells}/top_6_final.tsv")}
    resized = sorted(name for name, cell in after.items() if name in before and before[name] != cell
                     and not cell.startswith(("sg13g2_fill", "sg13g2_decap")))
    buffers = {name for name, where in stages.items() if where == "ECO"}
    signoff = read_slacks(f"{args.hold}/top_final_signoff.tsv")
    extract = read_slacks(f"{args.hold}/top_final_extract.tsv")

    # Chains: ECO buffers whose input comes from another ECO buffer
    def upstream(name):
        net = netlist.input_net[name].get("A")
        if net is None:
            return None
        driver = netlist.drivers.get(net, (None, None))[0]
        return driver if driver in buffers else None

    heads = [name for name in buffers if upstream(name) is None]
    chains = []
    for head in heads:
        length = 1
        current = head
        while True:
            following = [inst for net in netlist.fanout.get(current, []) for inst, _ in netlist.loads[net] if inst in buffers]
            if not following:
                break
            current = following[0]
            length += 1
            if length > 500:
                break
        chains.append((head, length))
    per_endpoint = collections.defaultdict(set)
    for name in buffers:
        for endpoint in trace_endpoints(netlist, name):
            per_endpoint[endpoint].add(name)
    rows = []
    for endpoint, names in sorted(per_endpoint.items(), key=lambda item: -len(item[1])):
        start = signoff.get(endpoint, extract.get(endpoint, (None, None)))[0]
        rows.append({"endpoint": endpoint, "kind": endpoint_kind(endpoint, start, netlist), "buffers": len(names),
                     "signoff": signoff.get(endpoint, (None, None))[1], "extract": extract.get(endpoint, (None, None))[1]})
    lengths = collections.Counter(length for _, length in chains)
    print(f"recovery: ECO {len(buffers)} buffers in {len(chains)} chains, {len(resized)} resized, {len(per_endpoint)} endpoints")
    cells = collections.Counter(after[name] for name in buffers)
    return {"buffers": len(buffers), "resized": len(resized), "chains": len(chains),
            "chain_lengths": dict(sorted(lengths.items())), "longest": max(lengths, default=0),
            "cells": dict(cells), "endpoints": rows, "endpoint_count": len(rows),
            "buffers_per_endpoint": dict(sorted(collections.Counter(row["buffers"] for row in rows).items())),
            "endpoint_kinds": dict(collections.Counter(row["kind"] for row in rows)),
            "endpoint_units": dict(collections.Counter(unit_of(row["endpoint"]) or "ports" for row in rows).most_common()),
            "signoff_slack": summary([row["signoff"] for row in rows if row["signoff"] is not None]),
            "above_limit": sum(1 for row in rows if row["signoff"] is None),
            "resized_cells": collections.Counter(f"{before[name]} to {after[name]}" for name in resized).most_common(10)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--line-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print("recovery: reading the final DEFs")
    netlists = {"partition": Netlist(*read_def(args.line_def)), "top": Netlist(*read_def(args.top_def))}
    result = {
        "cells": cells_command(args),
        "power": power_command(args, netlists),
        "hold": hold_command(args, netlists),
        "eco": eco_command(args, netlists),
    }
    with open(args.out, "w") as stream:
        json.dump(result, stream, indent=1)
    print(f"recovery: wrote {args.out}")


if __name__ == "__main__":
    main()
