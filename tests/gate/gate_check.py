#!/usr/bin/env python3
"""Gate-level simulation checks on the layout netlists"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import threading
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from chains import Design, trace_all  # noqa: E402
from netlist import NetlistError, read_model_directions, read_modules  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
LINE_CHAINS = 4
TOP_CHAINS = 20
TOP_OWN_CHAINS = range(16, 20)
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"]


class CheckError(Exception):
    pass


def say(text):
    print(f"gate: {text}", flush=True)


def kit_files():
    """The kit's cell and macro models"""
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    kit = os.path.join(root, "ihp-sg13g2", "libs.ref")
    files = {
        "cells": os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        "primitives": os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        "macros": [os.path.join(kit, "sg13g2_sram", "verilog", name) for name in (
            "RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
            "RM_IHPSG13_2P_512x16_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")],
    }
    for path in [files["cells"], files["primitives"]] + files["macros"]:
        if not os.path.isfile(path):
            raise CheckError(f"kit model {path} is missing")
    return files


def cell_models(work, kit):
    """Derived copy of the kit's cells, with the project's clock gate model"""
    out = os.path.join(work, "sg13g2_stdcell.v")
    command = [sys.executable, os.path.join(HERE, "cell_models.py"), "--kit", kit["cells"], "--out", out,
               "--drop", "sg13g2_slgcp_1"]
    result = subprocess.run(command, capture_output=True, text=True)
    for line in (result.stdout + result.stderr).splitlines():
        say(line)
    if result.returncode != 0:
        raise CheckError("the cell models could not be written")
    return [out, os.path.join(ROOT, "tb", "cells", "sg13g2_slgcp_1.v")]


def read_design(path, name):
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} is missing")
    modules = read_modules(path)
    if name not in modules:
        raise CheckError(f"{path} holds no module {name} (it holds {' '.join(sorted(modules))})")
    if len(modules) > 1:
        raise CheckError(f"{path} holds more modules than {name}: {' '.join(sorted(modules))}")
    return modules[name]


def prepare(source, target, name, directions, physical, edits=()):
    """Copy a netlist without physical-only cells, with edits, and check that every cell has a model"""
    module = read_design(source, name)
    text = module.text
    dropped = {}
    spans = []
    kept = []
    for inst in module.instances:
        if physical.match(inst.master):
            dropped[inst.master] = dropped.get(inst.master, 0) + 1
            spans.append((inst.start, inst.end, ""))
        else:
            kept.append(inst)
    unknown = sorted({inst.master for inst in kept if inst.master not in directions})
    if unknown:
        raise CheckError(f"{source}: no simulation model of {' '.join(unknown)}")
    spans += list(edits)
    spans.sort()
    pieces = []
    position = 0
    for start, end, replacement in spans:
        if start < position:
            raise CheckError(f"{source}: overlapping edits")
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    with open(target, "w") as out:
        out.write("".join(pieces))
    if dropped:
        counts = ", ".join(f"{count} {master}" for master, count in sorted(dropped.items()))
        say(f"{os.path.basename(source)}: dropped physical-only cells: {counts}")
    else:
        say(f"{os.path.basename(source)}: no physical-only cells")
    say(f"{os.path.basename(source)}: {len(kept)} cells kept")
    prepared = read_design(target, name)
    return prepared


def scd_edit(module, inst, replacement):
    """Text edit that reconnects the scan input of one flop"""
    text = module.text[inst.start:inst.end]
    match = re.search(r"\.SCD\s*\(\s*(.*?)\s*\)\s*(?=[,)])", text, flags=re.S)
    if not match:
        raise CheckError(f"{inst.name} has no SCD connection to edit")
    return (inst.start + match.start(1), inst.start + match.end(1), replacement), match.group(1)


def fault_edits(module, design, case):
    """Edits of a bad-input case: 'cut CHAIN POSITION' or 'drop CHAIN POSITION'"""
    chains, _ = trace_all(design, TOP_CHAINS if module.name == "rsd_top" else LINE_CHAINS)
    edits = []
    for action, chain, position in case:
        members = chains[chain].members
        if chains[chain].fault or not 0 < position < len(members) - 1:
            raise CheckError(f"bad input: chain {chain} has no inner flop {position} to {action}")
        flop = members[position]
        if isinstance(flop, tuple):
            raise CheckError(f"bad input: position {position} of chain {chain} is a partition")
        if action == "cut":
            edit, _ = scd_edit(module, flop, "1'b0")
            edits.append(edit)
        else:
            tie, feed = scd_edit(module, flop, "1'b0")
            following, _ = scd_edit(module, members[position + 1], feed)
            edits += [tie, following]
        say(f"bad input: {action} {flop.name}, flop {position} of chain {chain} in {module.name}")
    return edits


def read_case(path):
    """Bad-input case: lines 'LEVEL ACTION CHAIN POSITION'"""
    faults = {"line": [], "top": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 4 or words[0] not in faults or words[1] not in ("cut", "drop") \
                or not words[2].isdigit() or not words[3].isdigit():
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        faults[words[0]].append((words[1], int(words[2]), int(words[3])))
    return faults


def netlists(args, work, directions, physical, faults=None):
    """Prepared netlists of the level that the check runs on"""
    faults = faults or {"line": [], "top": []}
    line_path = os.path.join(work, "rsd_line.v")
    line = prepare(args.line, line_path, "rsd_line", directions, physical)
    if faults["line"]:
        edits = fault_edits(line, Design(line, directions), faults["line"])
        line = prepare(line_path, line_path, "rsd_line", directions, physical, edits)
    files = [line_path]
    top = None
    if args.top:
        top_directions = dict(directions)
        top_directions["rsd_line"] = line.directions
        top_path = os.path.join(work, "rsd_top.v")
        top = prepare(args.top, top_path, "rsd_top", top_directions, physical)
        if faults["top"]:
            line_design = Design(line, directions)
            line_chains, _ = trace_all(line_design, LINE_CHAINS)
            edits = fault_edits(top, Design(top, top_directions, {"rsd_line": line_chains}), faults["top"])
            top = prepare(top_path, top_path, "rsd_top", top_directions, physical, edits)
        files.append(top_path)
        macros = sum(1 for inst in top.instances if inst.master in MACROS)
        parts = sum(1 for inst in top.instances if inst.master == "rsd_line")
        say(f"rsd_top: {parts} partitions and {macros} macros of its own")
        if parts != 4:
            raise CheckError(f"the top netlist holds {parts} partitions, not 4")
    return line, top, files


def simulate(args, work, files, top, options):
    """Run the simulator on a file list, echo the bench's progress, and return its log"""
    kit = kit_files()
    models = cell_models(work, kit)
    listing = os.path.join(work, "files.f")
    with open(listing, "w") as out:
        out.write("--timescale 1ns/1ps\n")
        for path in models + [kit["primitives"]] + kit["macros"] + files:
            out.write(os.path.abspath(path) + "\n")
    log_path = os.path.join(work, "sim.log")
    command = shlex.split(args.sim) + [listing, top] + options
    say(f"simulating: {' '.join(command)}")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise CheckError(f"the simulator cannot start: {error.strerror}")

        # Stop a run that hangs, also one that prints nothing
        watchdog = threading.Timer(args.timeout, process.kill)
        watchdog.start()
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith("gate: ") or re.search(r"\b(error|fatal)\b", line, flags=re.I):
                    print(line.rstrip(), flush=True)
            code = process.wait()
        finally:
            watchdog.cancel()
            if process.poll() is None:
                process.kill()
    if time.time() - start >= args.timeout:
        raise CheckError(f"the simulation ran past {args.timeout} s")
    seconds = time.time() - start
    say(f"simulation ended with exit code {code} after {seconds:.0f} s, log {log_path}")
    text = open(log_path).read()
    if code != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError(f"the simulator exited with {code}:\n{tail}")
    return text


def check_scan(args, work, directions, physical):
    faults = read_case(args.fault) if args.fault else None
    line, top, files = netlists(args, work, directions, physical, faults)

    # Trace the chains in the netlists
    problems = []
    line_design = Design(line, directions)
    line_chains, line_off = trace_all(line_design, LINE_CHAINS)
    flops = len(line_design.scan_flops())
    for chain in line_chains.values():
        say(f"rsd_line netlist {chain.describe()}")
        if chain.fault:
            problems.append(f"partition chain {chain.index} is {chain.fault}")
        elif chain.end != chain.index:
            problems.append(f"partition chain {chain.index} ends at scan_out[{chain.end}]")
    say(f"rsd_line netlist: {flops} scan flops, {flops - len(line_off)} on a chain")
    if line_off:
        problems.append(f"{len(line_off)} partition scan flops are on no chain (first {line_off[0]})")
    expected = line_chains
    define = []
    if top is not None:
        top_directions = dict(directions)
        top_directions["rsd_line"] = line.directions
        top_design = Design(top, top_directions, {"rsd_line": line_chains})
        top_chains, top_off = trace_all(top_design, TOP_CHAINS)
        own = len(top_design.scan_flops())
        for chain in top_chains.values():
            route = [(member[0].name, member[1]) if isinstance(member, tuple) else (member.name, None)
                     for member in chain.members]
            through = ", ".join(f"{name} chain {part}" for name, part in route if part is not None)
            say(f"rsd_top netlist {chain.describe()}{' through ' + through if through else ''}")
            if chain.fault:
                problems.append(f"top chain {chain.index} is {chain.fault}")
            elif chain.end != chain.index:
                problems.append(f"top chain {chain.index} ends at scan_out[{chain.end}]")
            elif chain.index in TOP_OWN_CHAINS and through:
                problems.append(f"top chain {chain.index} runs through a partition")
            elif chain.index not in TOP_OWN_CHAINS and route != [(f"u_line{chain.index // 4}", chain.index % 4)]:
                problems.append(f"top chain {chain.index} does not run through chain {chain.index % 4} "
                                f"of u_line{chain.index // 4} alone")
        total = own + 4 * flops
        on_chains = sum(chain.length for chain in top_chains.values() if not chain.fault)
        say(f"full chip netlist: {total} scan flops ({own} in the top, {flops} in each partition), "
            f"{on_chains} on whole chains")
        if top_off:
            problems.append(f"{len(top_off)} top scan flops are on no chain (first {top_off[0]})")
        expected = top_chains
        define = ["+define+GATE_FULL_CHIP"]

    lengths = [chain.length for chain in expected.values()]
    flush = max(lengths + [1]) + 32
    bench = [os.path.join(HERE, "gate_chip.sv")] if top is not None else []
    bench.append(os.path.join(HERE, "scan_tb.sv"))
    log = simulate(args, work, files + bench, "gate_scan_tb", define + [f"+flush={flush}"])

    # Compare every chain's shifted length with its flops in the netlist
    results = {}
    for match in re.finditer(r"^gate: chain (\d+) length (\S+) pattern (.*)$", log, flags=re.M):
        results[int(match.group(1))] = (match.group(2), match.group(3))
    if "gate: shift done" not in log:
        problems.append("the bench did not finish shifting")
    say("chain  netlist  shifted  pattern")
    for index, chain in expected.items():
        netlist_length = "broken" if chain.fault else str(chain.length)
        if index not in results:
            problems.append(f"the bench reported nothing for chain {index}")
            say(f"{index:5d}  {netlist_length:>7}  {'-':>7}  not reported")
            continue
        shifted, pattern = results[index]
        say(f"{index:5d}  {netlist_length:>7}  {shifted:>7}  {pattern}")
        if pattern != "unchanged":
            problems.append(f"chain {index}: pattern {pattern}")
        elif chain.fault or shifted != str(chain.length):
            problems.append(f"chain {index} shifts through {shifted} flops, the netlist has {netlist_length}")
        elif chain.inverted:
            problems.append(f"chain {index} inverts in the netlist, yet the pattern came out unchanged")
    return problems


def check_xstate(args, work, directions, physical):
    _, _, files = netlists(args, work, directions, physical)
    options = ["-f", os.path.abspath(args.options)] if args.options else []
    log = simulate(args, work, files + [os.path.join(HERE, "gate_chip.sv"), os.path.join(HERE, "xstate_tb.sv")],
                   "gate_xstate_tb", options)
    return bench_verdict(log)


def check_mbist(args, work, directions, physical):
    _, _, files = netlists(args, work, directions, physical)
    options = ["-f", os.path.abspath(args.options)] if args.options else []
    log = simulate(args, work, files + [os.path.join(HERE, "gate_chip.sv"), os.path.join(HERE, "mbist_tb.sv")],
                   "gate_mbist_tb", options)
    return bench_verdict(log)


def bench_verdict(log):
    problems = re.findall(r"^gate: FAULT (.*)$", log, flags=re.M)
    if not re.search(r"^gate: bench done$", log, flags=re.M):
        problems.append("the bench did not finish")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["scan", "xstate", "mbist"])
    parser.add_argument("--line", required=True, help="partition netlist")
    parser.add_argument("--top", help="top netlist; with it the check runs on the full chip")
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--sim", required=True, help="simulator command, as: SIM FILE_LIST TOP [OPTIONS..]")
    parser.add_argument("--physical", default=r"sg13g2_(fill|decap|antenna|tap)\w*",
                        help="pattern of physical-only cells, which are dropped")
    parser.add_argument("--fault", help="scan: bad-input case of chain edits")
    parser.add_argument("--options", help="simulator option file, such as a bad-input case")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    start = time.time()
    name = {"scan": "scan shift", "xstate": "four-state reset", "mbist": "memory BIST"}[args.check]
    level = "full chip" if args.top else "partition"
    try:
        if args.check != "scan" and not args.top:
            raise CheckError(f"the {name} check runs on the full chip and needs --top")
        os.makedirs(args.work, exist_ok=True)
        kit = kit_files()
        directions = read_model_directions([kit["cells"]] + kit["macros"])
        directions["sg13g2_slgcp_1"] = {"GCLK": "output", "GATE": "input", "CLK": "input", "SCE": "input"}
        physical = re.compile(args.physical + "$")
        problems = {"scan": check_scan, "xstate": check_xstate, "mbist": check_mbist}[args.check](
            args, os.path.abspath(args.work), directions, physical)
    except (CheckError, NetlistError) as error:
        problems = [str(error)]
    for problem in problems:
        say(f"FAIL: {problem}")
    verdict = "FAIL" if problems else "PASS"
    say(f"{name} check on the {level}: {verdict} ({time.time() - start:.0f} s)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
