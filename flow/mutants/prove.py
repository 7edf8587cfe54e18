#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
CELLS = HERE / "cells.sv"

FLIP_FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
MACROS = "RM_IHPSG13_*"


def log(message):
    print(f"prove: {message}", flush=True)


def fail(message, status=2):
    log(f"ERROR {message}")
    sys.exit(status)


def run(command, log_file, limit=None):
    started = time.monotonic()
    with open(log_file, "w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=limit,
                                  env={**os.environ, "TMPDIR": "/tmp", "TERM": "xterm"})
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            return None, time.monotonic() - started
    return done.returncode, time.monotonic() - started


def source_files(design):
    return json.loads((PROJECT / design).read_text())["files"]


def copy_sources(files, target, patch=None, revision=None):
    shutil.rmtree(target, ignore_errors=True)
    for name in files:
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        if revision is None:
            shutil.copy(PROJECT / name, target / name)
            continue
        shown = subprocess.run(["git", "-C", str(PROJECT), "show", f"{revision}:{name}"], capture_output=True,
                               text=True)
        if shown.returncode != 0:
            fail(f"{name} is not in commit {revision}: {shown.stderr.strip()}")
        (target / name).write_text(shown.stdout)
    if revision is not None:
        log(f"took {len(files)} sources from commit {revision}")
    if patch is None:
        return
    with open(patch) as stream:
        applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(target)], stdin=stream,
                                 capture_output=True, text=True)
    if applied.returncode != 0:
        fail(f"{patch} does not apply:\n{applied.stdout}{applied.stderr}")
    changed = [name for name in files if (target / name).read_text() != (PROJECT / name).read_text()]
    if not changed:
        fail(f"{patch} changes none of the sources")
    log(f"applied {Path(patch).name} to {', '.join(changed)}")


def check_clocking(rtlil, clock):
    cell_type = None
    for line in rtlil.read_text().splitlines():
        words = line.split()
        if words[:1] == ["cell"]:
            cell_type = words[1]
            if cell_type in LATCHES:
                fail(f"{rtlil.name}: latch {words[2]} is left after the clock gates were taken apart")
        elif words[:1] == ["end"]:
            cell_type = None
        elif cell_type in FLIP_FLOPS and words[:2] == ["connect", "\\CLK"] and words[2] != f"\\{clock}":
            fail(f"{rtlil.name}: a {cell_type} is clocked by {words[2]}, not by {clock}")


def cut_stubs(files, args):
    # Write a black box of each module that is cut out, and drop its source
    kept = list(files)
    stubs = []
    for module in args.cut:
        defining = [name for name in files
                    if re.search(rf"^\s*module\s+{module}\b", (PROJECT / name).read_text(), re.MULTILINE)]
        if len(defining) != 1:
            fail(f"module {module} is defined in {len(defining)} sources, expected one")
        touched = re.findall(r"^\+\+\+ b/(\S+)", Path(args.patch).read_text(), re.MULTILINE) if args.patch else []
        if args.reference:
            touched += subprocess.run(["git", "-C", str(PROJECT), "diff", "--name-only", args.reference, "--", *files],
                                      capture_output=True, text=True).stdout.split()
        if defining[0] in touched:
            fail(f"{defining[0]} is edited, so {module} cannot be cut out")
        ports_file = args.out / f"{module}_ports.json"
        sources = " ".join(str(args.out / "original_rtl" / name) for name in files)
        status, _ = run(["yosys", "-q", "-l", str(args.out / f"{module}_ports.log"), "-p",
                         f"read_slang --top {module} {sources} {CELLS}; hierarchy -top {module}; "
                         f"select {module}; write_json -selected {ports_file}"],
                        args.out / f"{module}_ports.out")
        if status != 0 or not ports_file.exists():
            fail(f"the ports of {module} were not read, see {args.out / module}_ports.log")
        ports = json.loads(ports_file.read_text())["modules"][module]["ports"]
        declarations = ",\n".join(f"  {port['direction']} logic [{len(port['bits']) - 1}:0] {name}"
                                   for name, port in ports.items())
        # Keep the parameters, so that instances which override them still elaborate
        header = re.search(rf"^\s*module\s+{module}\s*#\s*\((.*?)\)\s*\(", (PROJECT / defining[0]).read_text(),
                           re.MULTILINE | re.DOTALL)
        parameters = f" #({header.group(1).strip()})" if header else ""
        stub = args.out / f"{module}_stub.sv"
        stub.write_text(f"(* blackbox *)\nmodule {module}{parameters} (\n{declarations}\n);\nendmodule\n")
        kept.remove(defining[0])
        stubs.append(stub)
        log(f"{module} cut out: its inputs are compared and both copies read the same outputs")
    return kept, stubs


def prepare(side, root, files, stubs, args):
    # Elaborate one copy, open its clock gates into enables and make macro pins ports
    sources = " ".join([str(root / name) for name in files] + [str(stub) for stub in stubs])
    instances = " ".join([f"t:{MACROS}"] + [f"t:{module}" for module in args.cut])
    holds = "".join(f"delete -port {args.top}/{port}\ncd {args.top}\nconnect -set {port} 1'{value}\ncd ..\n"
                    for port, value in args.hold)
    script = args.out / f"{side}.ys"
    script.write_text(
        f"read_slang --top {args.top} {sources} {CELLS}\n"
        f"hierarchy -top {args.top}\n"
        "proc\n"
        "chformal -remove\n"
        "opt_expr -mux_undef\n"
        "memory\n"
        "flatten\n"
        "opt_clean\n"
        "formalff -declockgate\n"
        "opt_clean\n"
        f"expose -evert {instances}\n"
        f"{holds}"
        f"rename {args.top} {side}\n"
        f"write_rtlil {args.out / side}.il\n")
    status, seconds = run(["yosys", "-q", "-l", str(args.out / f"{side}.log"), "-s", str(script)],
                          args.out / f"{side}.out")
    if status != 0:
        fail(f"elaboration of the {side} copy failed, see {args.out / side}.log")
    check_clocking(args.out / f"{side}.il", args.clock)
    log(f"{side} copy of {args.top} elaborated in {seconds:.1f} s")


def build_raw_miter(args):
    return (f"read_rtlil {args.out / 'original'}.il\n"
            f"read_rtlil {args.out / 'mutated'}.il\n"
            "miter -equiv -flatten -make_outputs original mutated miter\n")


def hold_reset(args):
    # Hold the reset input low in the first cycle, so both copies start from their reset state
    raw = args.out / "miter_raw.il"
    status, _ = run(["yosys", "-q", "-l", str(args.out / "miter_raw.log"), "-p",
                     build_raw_miter(args).replace("\n", "; ") + f"write_rtlil {raw}"], args.out / "miter_raw.out")
    if status != 0:
        fail(f"the miter was not built, see {args.out / 'miter_raw.log'}")
    text = raw.read_text()
    reset = f"\\in_{args.reset_start}"
    port = re.search(rf"^(  wire input \d+ ){re.escape(reset)}$", text, re.MULTILINE)
    if port is None or not re.search(rf"^  wire input \d+ \\in_{args.clock}$", text, re.MULTILINE):
        fail(f"the miter has no one-bit input in_{args.reset_start} and in_{args.clock}")
    text = text.replace(port.group(0), f"{port.group(1)}{reset}_free\n  wire {reset}\n  wire \\reset_started")
    cells = (f"  cell $dff $reset_start\n    parameter \\CLK_POLARITY 1\n    parameter \\WIDTH 1\n"
             f"    connect \\CLK \\in_{args.clock}\n    connect \\D 1'1\n    connect \\Q \\reset_started\n  end\n"
             "  cell $and $reset_hold\n    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH 1\n"
             "    parameter \\B_SIGNED 0\n    parameter \\B_WIDTH 1\n    parameter \\Y_WIDTH 1\n"
             f"    connect \\A {reset}_free\n    connect \\B \\reset_started\n    connect \\Y {reset}\n  end\n")
    module = text.index("module \\miter")
    end = text.index("\nend\n", module)
    text = text[:end + 1] + cells + text[end + 1:]
    held = args.out / "miter_reset.il"
    held.write_text(text)
    return held


def build_miter(args):
    # Compare every output, macro inputs included, from a start of zeros or from reset
    reset_start = ""
    if args.reset_start:
        reset_start = f"read_rtlil {hold_reset(args)}\n"
    script = args.out / "miter.ys"
    script.write_text(
        f"{reset_start or build_raw_miter(args)}"
        "hierarchy -top miter\n"
        "async2sync\n"
        "formalff -clk2ff\n"
        "check -assert\n"
        "setundef -init -zero\n"
        f"write_rtlil {args.out / 'miter.il'}\n"
        "select -assert-none t:$anyinit\n"
        "delete -port miter/gold_* miter/gate_*\n"
        "techmap\n"
        "aigmap\n"
        "opt_clean\n"
        f"write_aiger -zinit {args.out / 'miter.aig'}\n")
    status, seconds = run(["yosys", "-q", "-l", str(args.out / "miter.log"), "-s", str(script)],
                          args.out / "miter.out")
    if status != 0:
        fail(f"the miter was not built, see {args.out / 'miter.log'}")
    header = (args.out / "miter.aig").read_bytes().split(b"\n", 1)[0].decode().split()
    inputs, latches, outputs = int(header[2]), int(header[3]), int(header[4])
    properties = sum(int(count) for count in header[6:])
    if outputs != 1 or properties:
        fail(f"the miter has {outputs} outputs and {properties} other properties, expected the one output alone")
    log(f"miter built in {seconds:.1f} s: {inputs} inputs, {latches} flip-flops")


def prove(args):
    # Run the engine under a CPU limit of its own
    commands = f"read_aiger {args.out / 'miter.aig'}; strash; {args.engine} -T {args.limit}; print_status"
    command = ["prlimit", f"--cpu={args.limit + 60}", "/usr/bin/time", "-f", "RESOURCES %e %U %M",
               "yosys-abc", "-c", commands]
    log(f"running '{args.engine}' with a limit of {args.limit} s")
    status, seconds = run(command, args.out / "engine.log", limit=args.limit + 120)
    text = (args.out / "engine.log").read_text(errors="replace")
    usage = re.search(r"RESOURCES ([\d.]+) ([\d.]+) (\d+)", text)
    memory = f"{int(usage.group(3)) / 1024:.0f} MB" if usage else "unknown memory"
    cpu = f"{float(usage.group(2)):.1f} s CPU" if usage else f"{seconds:.0f} s wall"
    status_line = re.search(r"^Status = (-?\d+)\s+Frames = -?\d+\s+(?:CEX: Po =\s+\d+\s+Frame =\s+(\d+))?",
                            text, re.MULTILINE)
    verdict = int(status_line.group(1)) if status_line else None
    if status != 0 or verdict not in (0, 1) or (verdict == 0 and status_line.group(2) is None):
        log(f"UNDECIDED after {cpu}, {memory} (exit {status}), see {args.out / 'engine.log'}")
        return "undecided", None, cpu, memory
    if verdict == 1:
        return "proved", None, cpu, memory
    return "differs", int(status_line.group(2)), cpu, memory


def explain(frame, args):
    # Replay the counterexample on the word-level miter and name the outputs that differ
    steps = frame + 1
    vcd = args.out / "counterexample.vcd"
    script = (f"read_rtlil {args.out / 'miter.il'}; "
              f"sat -seq {steps} -set-init-zero -prove trigger 0 "
              f"-show-ports -dump_vcd {vcd} miter")
    run(["yosys", "-q", "-l", str(args.out / "replay.log"), "-p", script],
                          args.out / "replay.out")
    text = (args.out / "replay.log").read_text(errors="replace")
    if "SAT proof finished - model found: FAIL!" not in text:
        fail(f"the counterexample of frame {frame} does not replay, see {args.out / 'replay.log'}")
    # The solver may find a shorter trace than the engine, so take its first failing cycle
    triggered = [int(step) for step, value in re.findall(r"^\s+(\d+)\s+\\trigger\s+\S+\s+\S+\s+(\S+)$",
                                                          text, re.MULTILINE) if value == "1"]
    if not triggered:
        fail(f"the replay shows no cycle with a difference, see {args.out / 'replay.log'}")
    values = {}
    for match in re.finditer(rf"^\s+{triggered[0]}\s+\\(gold|gate)_(\S+)\s+\S+\s+\S+\s+(\S+)$", text,
                             re.MULTILINE):
        values.setdefault(match.group(2), {})[match.group(1)] = match.group(3)
    differ = sorted(name for name, pair in values.items() if pair.get("gold") != pair.get("gate"))
    if not differ:
        fail(f"the replay shows no output that differs, see {args.out / 'replay.log'}")
    log(f"replayed: outputs differ in cycle {triggered[0] - 1}")
    for name in differ:
        log(f"  {name}: original {values[name]['gold']}, mutated {values[name]['gate']}")
    log(f"trace of the inputs in {vcd}")


def main():
    parser = argparse.ArgumentParser(description="Prove that a patched copy of the RTL has the same outputs")
    parser.add_argument("--patch", help="patch of the RTL, applied with -p1 to a copy")
    parser.add_argument("--reference", metavar="COMMIT",
                        help="take the original copy from this commit and the other from the checkout")
    parser.add_argument("--reset-start", metavar="PORT",
                        help="hold this active-low reset input in the first cycle, so both copies start in reset")
    parser.add_argument("--top", required=True, help="module whose outputs are compared")
    parser.add_argument("--design", default="design.json", help="design file that lists the sources")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at a constant in both copies")
    parser.add_argument("--cut", action="append", default=[], metavar="MODULE",
                        help="module cut out like a macro: inputs compared, outputs common to both copies")
    parser.add_argument("--engine", default="dprove")
    parser.add_argument("--limit", type=int, default=1200, help="CPU seconds for the engine")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    arguments.hold = [tuple(item.split("=", 1)) for item in arguments.hold]
    if any(len(item) != 2 or item[1] not in ("0", "1") for item in arguments.hold):
        fail("--hold takes a one-bit input and 0 or 1, as in test_mode=0")
    if arguments.patch is None and arguments.reference is None:
        fail("give a --patch, a --reference or both")
    arguments.out = arguments.out.resolve()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for tool in ("yosys", "yosys-abc", "patch", "prlimit"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")

    files = source_files(arguments.design)
    held = ", ".join(f"{port} held at {value}" for port, value in arguments.hold) or "every input free"
    if arguments.cut:
        held += ", " + ", ".join(f"{module} cut out" for module in arguments.cut)
    change = " and ".join(([f"checkout against {arguments.reference}"] if arguments.reference else [])
                          + ([Path(arguments.patch).name] if arguments.patch else []))
    if arguments.reset_start:
        held += f", {arguments.reset_start} low in the first cycle"
    log(f"{change} at {arguments.top}, {held}")

    # Build both copies and their miter
    copy_sources(files, arguments.out / "original_rtl", revision=arguments.reference)
    copy_sources(files, arguments.out / "mutated_rtl", arguments.patch)
    kept, stubs = cut_stubs(files, arguments)
    prepare("original", arguments.out / "original_rtl", kept, stubs, arguments)
    prepare("mutated", arguments.out / "mutated_rtl", kept, stubs, arguments)
    build_miter(arguments)

    # Prove, and show any counterexample
    outcome, frame, cpu, memory = prove(arguments)
    summary = f"{change} at {arguments.top} ({held}), engine '{arguments.engine}'"
    if outcome == "proved":
        log(f"PROVED {summary}: no output ever differs ({cpu}, {memory})")
        return 0
    start = "reset" if arguments.reset_start else "the start of zeros"
    if outcome == "differs":
        log(f"DIFFERS {summary}: counterexample in cycle {frame} from {start} ({cpu}, {memory})")
        explain(frame, arguments)
        return 1
    log(f"UNDECIDED {summary}: no answer within {arguments.limit} s, which counts as a failure")
    return 2


if __name__ == "__main__":
    sys.exit(main())
