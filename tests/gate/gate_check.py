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


def simulate(args, work, files, top, options, timed=None):
    """Run the simulator on a file list, echo the bench's progress, and return its log"""
    kit = kit_files()
    os.makedirs(work, exist_ok=True)
    environment = dict(os.environ)
    environment.pop("GATE_SDF", None)
    if timed:
        # Take the kit's cells as they are, with their timing arcs and checks
        models = [kit["cells"]]
        environment["GATE_SDF"] = f"{timed['value']}:{top}.chip.dut={os.path.abspath(timed['sdf'])}"
        environment["GATE_VIOLATIONS"] = os.path.join(work, "violations.txt")
        say(f"delays from {timed['sdf']}, {timed['value']} of each triplet, at scope {top}.chip.dut")
    else:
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
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       env=environment)
        except OSError as error:
            raise CheckError(f"the simulator cannot start: {error.strerror}")

        # Stop a run that hangs, also one that prints nothing
        watchdog = threading.Timer(args.timeout, process.kill)
        watchdog.start()
        try:
            for line in process.stdout:
                log.write(line)
                quiet = re.match(r"gate: (annotation|violation|load|unload|edge) ", line)
                if (line.startswith("gate: ") and not quiet) or re.search(r"\b(error|fatal)\b", line, flags=re.I):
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


SCAN_FLOPS = re.compile(r"sg13g2_sdfrbpq_\d+$")
SCAN_ENABLE_SETTLED_PS = 5000


def sdf_checks(path, names):
    """Setup and hold limits of the named instances in an SDF, in ps by data pin"""
    found = {}
    current = None
    with open(path) as sdf:
        for line in sdf:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                name = re.sub(r"\\(.)", r"\1", stripped[len("(INSTANCE"):-1].strip()).replace("/", ".")
                current = found.setdefault(name, {}) if name in names else None
            elif current is not None:
                match = re.match(r"\((SETUP|HOLD) \((?:posedge|negedge) (\w+)\) \(posedge CLK\) "
                                 r"\(([-\d.]*):[-\d.]*:([-\d.]*)\)\)", stripped)
                if match:
                    for value in match.group(3, 4):
                        if value:
                            current.setdefault(match.group(2), set()).add(round(float(value) * 1000))
    return found


def scan_enable_windows(log):
    """Times in ps when scan_en has been 1 long enough to reach every flop"""
    changes = [(int(time), value) for value, time in re.findall(r"^gate: scan_en ([01]) at (\d+) ps$", log, flags=re.M)]
    windows = []
    for index, (time, value) in enumerate(changes):
        if value == "1":
            end = changes[index + 1][0] if index + 1 < len(changes) else float("inf")
            windows.append((time + SCAN_ENABLE_SETTLED_PS, end))
    return windows


def judge_violations(log, sdf, scope):
    """Violations of timing checks, less those at a scan flop's D pin while its scan input is selected"""
    rows = []
    for match in re.finditer(r"^gate: violation (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", log, flags=re.M):
        time, instance, cell, check, reference, event, limit, short = match.groups()
        name = instance[len(scope) + 1:] if instance.startswith(scope + ".") else instance
        rows.append((int(time), name, cell, check, int(reference), int(event), int(limit), int(short)))
    windows = scan_enable_windows(log)
    candidates = {row[1] for row in rows if SCAN_FLOPS.match(row[2]) and row[3] in ("setup", "hold")}
    limits = sdf_checks(sdf, candidates) if candidates else {}

    # A flop whose SCE is 1 takes SCD, so a late or early D cannot reach its state
    # The simulator names no data pin, so the limit tells it. Where D and another pin share the
    # limit to a picosecond, the row waits for the pins' edges from a second run.
    waived = []
    problems = []
    shared = []
    for row in rows:
        _, name, cell, check, reference, event, limit, short = row
        pins = [pin for pin, values in limits.get(name, {}).items() if any(abs(limit - v) <= 1 for v in values)]
        selected = any(start <= min(reference, event) and max(reference, event) < end for start, end in windows)
        if SCAN_FLOPS.match(cell) and check in ("setup", "hold") and pins == ["D"] and selected:
            waived.append(row)
        elif SCAN_FLOPS.match(cell) and check in ("setup", "hold") and "D" in pins and selected:
            shared.append((row, pins))
        else:
            problems.append(row)
    return rows, waived, problems, shared


def pin_edges(log):
    """Times in ps of the edges that the bench watched, by instance and pin"""
    edges = {}
    for name, pin, time in re.findall(r"^gate: edge (\S+) (\w+) (\d+)$", log, flags=re.M):
        edges.setdefault((name, pin), set()).add(int(time))
    return edges


def resolve_shared(shared, watch):
    """Rows whose limit fits D and another pin, placed by the pin that changed at the event"""
    waived = []
    problems = []
    if not shared:
        return waived, problems
    names = sorted({row[1] for row, _ in shared})
    pins = sorted({pin for _, candidates in shared for pin in candidates})
    say(f"timed run: {len(shared)} violations fit the limits of D and another pin on {len(names)} flops, "
        f"watching {', '.join(pins)} of those flops in a second run")
    edges = pin_edges(watch(names, pins))
    if not edges:
        raise CheckError("the second run watched no pin")
    for row, candidates in shared:
        event = row[5]
        moved = [pin for pin in candidates
                 if any(abs(event - time) <= 1 for time in edges.get((row[1], pin), ()))]
        if moved == ["D"]:
            waived.append(row)
        else:
            problems.append(row)
            if len(problems) <= 10:
                seen = ", ".join(moved) if moved else "no watched pin"
                say(f"timed run: {row[3]} of {row[1]} at {event / 1000:.3f} ns: {seen} changed at the event")
    say(f"timed run: {len(waived)} of them at D, {len(problems)} elsewhere")
    return waived, problems


def watch_pins(args, work, files, top, options, timed, netlist):
    """A procedure that reruns a timed bench and prints every edge at the given flops' pins"""
    partitions = {inst.name.lstrip("\\") for inst in netlist.instances if inst.master == "rsd_line"}
    own = {inst.name.lstrip("\\") for inst in netlist.instances}

    def run(names, pins):
        folder = os.path.join(work, "watch")
        os.makedirs(folder, exist_ok=True)
        lines = []
        for name in names:
            if name in own:
                path = f"chip.dut.\\{name} "
            elif name.split(".", 1)[0] in partitions:
                partition, inner = name.split(".", 1)
                path = f"chip.dut.{partition}.\\{inner} "
            else:
                raise CheckError(f"no instance {name} in the netlists")
            for pin in pins:
                lines.append(f'  always @({path}.{pin}) $display("gate: edge %s {pin} %0.0f", "{name}", '
                             f"$realtime * 1000.0);")
        with open(os.path.join(folder, "gate_watch.svh"), "w") as out:
            out.write("\n".join(lines) + "\n")
        return simulate(args, folder, files, top, options + ["+define+GATE_WATCH", f"+incdir+{folder}"], timed)
    return run


def timing_verdict(log, timed, scope, watch):
    """Problems of a timed run: entries or cells not annotated, unknown output, and violations"""
    problems = []
    figures = {}
    for key, value in re.findall(r"^gate: annotation (\w+) (\d+)$", log, flags=re.M):
        figures[key] = int(value)
    for line in re.findall(r"^gate: simulator line not understood: (.*)$", log, flags=re.M):
        problems.append(f"simulator line not understood: {line}")
    if figures.get("summaries") != 1 or "cells" not in figures:
        return problems + ["the simulator reported no annotation of the SDF"]

    # Every entry applied, every cell with timing annotated, nothing left at the models' defaults
    # The wires into the top's output ports end at the bench, and the simulator leaves them out
    figures["wires_inside"] = figures["wires"] - timed["output_wires"]
    say(f"timed run: {timed['output_wires']} wires into the top's output ports not simulated")
    pairs = [("cells_matched", "cells", "cells of the SDF found"),
             ("paths_applied", "paths", "IOPATH entries applied"),
             ("wires_applied", "wires_inside", "INTERCONNECT entries inside the chip applied"),
             ("checks_applied", "checks", "TIMINGCHECK entries applied")]
    if figures.get("coverage_reported"):
        pairs.append(("instances_annotated", "instances_annotatable", "cells with timing fully annotated"))
    else:
        say("timed run: the simulator reports no coverage, which it does only when every cell is fully annotated")
    for done, total, text in pairs:
        say(f"timed run: {figures[done]} of {figures[total]} {text}")
        if figures[done] != figures[total]:
            problems.append(f"only {figures[done]} of {figures[total]} {text}")
    counts = [("entries_not_applied", "SDF entries not applied"), ("cells_not_found", "SDF cells not found"),
              ("cell_type_mismatches", "SDF cells of another type"), ("wires_unresolved", "wires unresolved"),
              ("skipped", "SDF constructs skipped"), ("parse_errors", "SDF parse errors"),
              ("negative_clamped", "negative delays clamped"), ("instances_partial", "cells partly annotated"),
              ("instances_bare", "cells without an entry"), ("default_rows", "paths left at the models' default")]
    for key, text in counts:
        if figures.get(key, 0):
            problems.append(f"{figures[key]} {text}")

    # Empty values only on the reset arcs, whose rise does not exist
    empty = timed["reset_arcs"]
    say(f"timed run: {figures['empty_values']} empty values, {empty} reset arcs without a rise in the SDF")
    if figures["empty_values"] != empty:
        problems.append(f"{figures['empty_values']} empty SDF values, {empty} expected on the reset arcs")

    # Negative limits that the simulator cannot meet together, one pair in each macro
    say(f"timed run: negative limits on {figures['shifted_instances']} cells, {figures['infeasible']} infeasible")
    if figures["infeasible"] > timed["macros"]:
        problems.append(f"{figures['infeasible']} negative limit pairs infeasible, more than the "
                        f"{timed['macros']} macros")

    rows, waived, violations, shared = judge_violations(log, timed["sdf"], scope)
    count = re.search(r"^gate: violations (\d+)$", log, flags=re.M)
    if not count or int(count.group(1)) != len(rows):
        problems.append("the violations were not all read")
    at_d, elsewhere = resolve_shared(shared, watch)
    waived += at_d
    violations += elsewhere
    say(f"timed run: {len(rows)} timing check violations, {len(waived)} at D pins of scan flops in shift")
    if waived:
        instances = sorted({row[1] for row in waived})
        say(f"timed run: D pins in shift on {len(instances)} flops, such as {instances[0]}")
    for row in violations[:10]:
        time, name, cell, check, reference, event, limit, short = row
        say(f"violation at {time / 1000:.3f} ns: {check} of {name} ({cell}), limit {limit} ps, short by {short} ps")
    if violations:
        problems.append(f"{len(violations)} timing check violations")
    return problems


def timing_inputs(args):
    """The SDF of a timed run, with the figures that the verdict needs"""
    if not os.path.isfile(args.sdf):
        raise CheckError(f"SDF {args.sdf} is missing")
    path = args.sdf
    if args.sdf_edit:
        # Apply a bad-input edit to a copy, which must change it
        path = os.path.join(os.path.abspath(args.work), "edited.sdf")
        os.makedirs(args.work, exist_ok=True)
        with open(path, "w") as out:
            result = subprocess.run(["sed", "-f", args.sdf_edit, args.sdf], stdout=out, stderr=subprocess.PIPE,
                                    text=True)
        if result.returncode != 0:
            raise CheckError(f"sed -f {args.sdf_edit} failed: {result.stderr.strip()}")
        if open(path).read() == open(args.sdf).read():
            raise CheckError(f"bad input: {args.sdf_edit} changes nothing in {args.sdf}")
        say(f"bad input: {args.sdf_edit} applied to a copy of {args.sdf}")
    text = open(path).read()
    reset_arcs = len(re.findall(r"\(IOPATH RESET_B Q \(\) ", text))
    macros = sum(text.count(f'(CELLTYPE "{name}")') for name in MACROS)
    output_wires = len(re.findall(r"^\s*\(INTERCONNECT \S+ [^\s/]+ \(", text, flags=re.M))
    instances = {re.sub(r"\\(.)", r"\1", name).replace("/", ".") for name in re.findall(r"\(INSTANCE ([^)]+)\)", text)}
    return {"sdf": path, "value": args.sdf_value, "reset_arcs": reset_arcs, "macros": macros,
            "instances": instances, "output_wires": output_wires}


def timed_models():
    """Kit cells and macros whose models hold timing paths or checks"""
    kit = kit_files()
    timed = set()
    for path in [kit["cells"]] + kit["macros"]:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            specify = re.search(r"\bspecify\b(.*?)\bendspecify\b", body, flags=re.S)
            if specify and re.search(r"=|\$\w+\s*\(", specify.group(1)):
                timed.add(name)
    return timed


def cells_without_entries(line, top, timed):
    """Cells of the full chip whose models have timing and that the SDF does not name"""
    models = timed_models()
    partitions = [inst.name.lstrip("\\") for inst in top.instances if inst.master == "rsd_line"]
    names = [inst.name.lstrip("\\") for inst in top.instances if inst.master in models]
    for partition in partitions:
        names += [f"{partition}.{inst.name.lstrip(chr(92))}" for inst in line.instances if inst.master in models]
    missing = [name for name in names if name not in timed["instances"]]
    say(f"timed run: {len(names) - len(missing)} of {len(names)} cells with timing in their models named in the SDF")
    return [f"{len(missing)} cells with timing have no SDF entry, such as {missing[0]}"] if missing else []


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
    timed = timing_inputs(args) if args.sdf else None
    options = define + [f"+flush={flush}"]
    log = simulate(args, work, files + bench, "gate_scan_tb", options, timed)
    if timed:
        watch = watch_pins(args, work, files + bench, "gate_scan_tb", options, timed, top)
        problems += timing_verdict(log, timed, "gate_scan_tb.chip.dut", watch) + cells_without_entries(line, top, timed)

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
    line, top, files = netlists(args, work, directions, physical)
    options = ["-f", os.path.abspath(args.options)] if args.options else []
    timed = timing_inputs(args) if args.sdf else None
    bench = files + [os.path.join(HERE, "gate_chip.sv"), os.path.join(HERE, "mbist_tb.sv")]
    log = simulate(args, work, bench, "gate_mbist_tb", options, timed)
    problems = bench_verdict(log)
    if timed:
        watch = watch_pins(args, work, bench, "gate_mbist_tb", options, timed, top)
        problems += timing_verdict(log, timed, "gate_mbist_tb.chip.dut", watch) + cells_without_entries(line, top, timed)
    return problems


def unload_streams(log, kind):
    """Bits that the capture bench loaded or unloaded, by pattern and chain"""
    return {(int(pattern), int(chain)): bits for pattern, chain, bits in
            re.findall(rf"^gate: {kind} (\d+) (\d+) ([01xz]+)$", log, flags=re.M)}


def macro_fed_flops(top_design, line_design, partitions):
    """Flops whose D pin a memory macro's read data reaches through logic, over both levels"""
    line_outputs = line_design.output_bits
    fed = set()
    gates = set()
    work = []
    for scope, design in [("top", top_design)] + [(name, line_design) for name in partitions]:
        for inst in design.module.instances:
            if inst.master in MACROS:
                for pin in ("A_DOUT", "B_DOUT"):
                    work += [(scope, design.find(net)) for net in inst.pins.get(pin, [])]
    seen = set()
    while work:
        scope, net = work.pop()
        if (scope, net) in seen:
            continue
        seen.add((scope, net))
        design = top_design if scope == "top" else line_design

        # Leave a partition through its output ports
        if scope != "top":
            instance = partitions[scope]
            for name in line_outputs.get(net, []):
                port, bit = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name).groups()
                outer = top_design.bit_net(instance, port, int(bit or 0))
                if outer is not None:
                    work.append(("top", outer))
        for inst, pin, bit in design.loads.get(net, []):
            if design.is_scan_flop(inst):
                if pin not in ("SCD", "CLK"):
                    fed.add((scope, inst.name))
            elif inst.master == "sg13g2_slgcp_1":
                gates.add((scope, inst.name))
            elif inst.master == "rsd_line":
                names = line_design.module.bits(pin)
                work.append((inst.name, line_design.find(names[len(names) - 1 - bit])))
            elif inst.master not in MACROS:
                for output, kind in design.directions[inst.master].items():
                    if kind == "output":
                        work += [(scope, design.find(net)) for net in inst.pins.get(output, [])]
    return fed, gates


def chain_flops(chain, line_chains):
    """Flops of a full-chip chain from scan_in, as (scope, name)"""
    flops = []
    for member in chain.members:
        if isinstance(member, tuple):
            flops += [(member[0].name, flop.name) for flop in line_chains[member[1]].members]
        else:
            flops.append(("top", member.name))
    return flops


def check_capture(args, work, directions, physical):
    if not args.sdf:
        raise CheckError("the capture check compares a timed run with one without delays and needs --sdf")
    timed = timing_inputs(args)
    line, top, files = netlists(args, work, directions, physical)

    # Trace the chains for the shift length
    problems = []
    top_directions = dict(directions)
    line_design = Design(line, directions)
    line_chains, _ = trace_all(line_design, LINE_CHAINS)
    top_directions["rsd_line"] = line.directions
    top_design = Design(top, top_directions, {"rsd_line": line_chains})
    top_chains, _ = trace_all(top_design, TOP_CHAINS)
    broken = [chain.index for chain in top_chains.values() if chain.fault]
    if broken:
        raise CheckError(f"chains {broken} are broken in the netlist")
    lengths = {chain.index: chain.length for chain in top_chains.values()}
    flops = {chain.index: chain_flops(chain, line_chains) for chain in top_chains.values()}

    # Find the registers that take the macros' read data
    # The chains hold the BIST controller's enable, so a load switches each macro between its BIST
    # and functional clock pins while both clocks run, and what the macros hold after a load
    # depends on the skew between those pins. Their read data is unknown to a tester, as to ATPG.
    partitions = {inst.name: inst for inst in top.instances if inst.master == "rsd_line"}
    fed, gates = macro_fed_flops(top_design, line_design, partitions)
    say(f"capture: {len(fed)} flops take the macros' read data through logic, "
        f"{len(gates)} clock gates their enables")
    if gates:
        problems.append(f"{len(gates)} clock gates take a macro's read data, such as {sorted(gates)[0]}")
    options = [f"+shift={max(lengths.values())}", f"+patterns={args.patterns}", f"+pattern_seed={args.pattern_seed}"]
    bench = files + [os.path.join(HERE, "gate_chip.sv"), os.path.join(HERE, "capture_tb.sv")]

    # Run the same sequence without delays, then with them
    say("reference run without delays")
    reference = simulate(args, os.path.join(work, "reference"), bench, "gate_capture_tb", options)
    problems += [f"reference: {problem}" for problem in bench_verdict(reference)]
    say("run with delays")
    log = simulate(args, work, bench, "gate_capture_tb", options, timed)
    problems += bench_verdict(log)
    watch = watch_pins(args, work, bench, "gate_capture_tb", options, timed, top)
    problems += timing_verdict(log, timed, "gate_capture_tb.chip.dut", watch) + cells_without_entries(line, top, timed)

    # Compare every unloaded bit, masking those unknown in the reference
    expected = unload_streams(reference, "unload")
    seen = unload_streams(log, "unload")
    loaded = unload_streams(reference, "load")
    if len(expected) != args.patterns * TOP_CHAINS or set(expected) != set(seen):
        problems.append(f"unloads: {len(expected)} in the reference, {len(seen)} with delays, "
                        f"{args.patterns * TOP_CHAINS} expected")
    compared = masked = from_macros = changed = different = 0
    first = []
    for key in sorted(expected):
        pattern, chain = key
        reference_bits = expected[key]
        bits = seen.get(key, "")
        load = loaded.get(key, "")
        for position, bit in enumerate(reference_bits):
            if bit not in "01":
                masked += 1
                continue
            if position < lengths[chain] and flops[chain][lengths[chain] - 1 - position] in fed:
                from_macros += 1
                continue
            compared += 1

            # The flop at this distance from scan_out held the load's bit that went in that many cycles before the end
            if position < lengths[chain] and len(load) == len(reference_bits):
                changed += bit != load[len(load) - 1 - position]
            if position >= len(bits) or bits[position] != bit:
                different += 1
                if len(first) < 5:
                    got = bits[position] if position < len(bits) else "-"
                    flop = " ".join(flops[chain][lengths[chain] - 1 - position]) if position < lengths[chain] else "-"
                    first.append(f"pattern {pattern} chain {chain} bit {position} ({flop}): {got}, reference {bit}")
    say(f"capture: {compared} unloaded bits compared, {masked} unknown in the reference and masked, "
        f"{from_macros} more from the macros' read data masked, {changed} changed by the captures")
    for text in first:
        say(f"capture: differs at {text}")
    if different:
        problems.append(f"{different} unloaded bits differ from the run without delays")
    if not compared or not changed:
        problems.append("the captures compared or changed no bit")
    return problems


def bench_verdict(log):
    problems = re.findall(r"^gate: FAULT (.*)$", log, flags=re.M)
    if not re.search(r"^gate: bench done$", log, flags=re.M):
        problems.append("the bench did not finish")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["scan", "xstate", "mbist", "capture"])
    parser.add_argument("--line", required=True, help="partition netlist")
    parser.add_argument("--top", help="top netlist; with it the check runs on the full chip")
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--sim", required=True, help="simulator command, as: SIM FILE_LIST TOP [OPTIONS..]")
    parser.add_argument("--physical", default=r"sg13g2_(fill|decap|antenna|tap)\w*",
                        help="pattern of physical-only cells, which are dropped")
    parser.add_argument("--fault", help="scan: bad-input case of chain edits")
    parser.add_argument("--options", help="simulator option file, such as a bad-input case")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("--sdf", help="delays of the full chip; with it the run is timed with the kit's cell models")
    parser.add_argument("--sdf-value", choices=["min", "max"], default="max", help="value of the SDF's triplets")
    parser.add_argument("--sdf-edit", help="sed script that plants a bad delay in a copy of the SDF")
    parser.add_argument("--patterns", type=int, default=2, help="capture: patterns")
    parser.add_argument("--pattern-seed", type=int, default=1, help="capture: seed of the loaded bits")
    args = parser.parse_args()

    start = time.time()
    name = {"scan": "scan shift", "xstate": "four-state reset", "mbist": "memory BIST", "capture": "scan capture"}[
        args.check]
    level = "full chip" if args.top else "partition"
    if args.sdf:
        level += f" with delays ({os.path.basename(args.sdf)}, {args.sdf_value})"
    try:
        if (args.check != "scan" or args.sdf) and not args.top:
            raise CheckError(f"the {name} check runs on the full chip and needs --top")
        os.makedirs(args.work, exist_ok=True)
        kit = kit_files()
        directions = read_model_directions([kit["cells"]] + kit["macros"])
        directions["sg13g2_slgcp_1"] = {"GCLK": "output", "GATE": "input", "CLK": "input", "SCE": "input"}
        physical = re.compile(args.physical + "$")
        problems = {"scan": check_scan, "xstate": check_xstate, "mbist": check_mbist, "capture": check_capture}[
            args.check](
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
