#!/usr/bin/env python3
# Clock gate invariant proof

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
CELLS = PROJECT / "flow" / "mutants" / "cells.sv"
CHECKER = HERE / "gate_lemmas.sv"


def log(message):
    print(f"gate lemmas: {message}", flush=True)


def copy_sources(files, target, patch):
    # Copy the partition's sources, with the bad input applied where one is given
    shutil.rmtree(target, ignore_errors=True)
    for name in files:
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(PROJECT / name, target / name)
    if patch is None:
        return
    with open(patch) as stream:
        applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(target)], stdin=stream,
                                 capture_output=True, text=True)
    if applied.returncode != 0:
        sys.exit(f"gate lemmas: {patch} does not apply\n{applied.stdout}{applied.stderr}")
    log(f"applied {Path(patch).name}")


def write_job(files, args):
    sources = " ".join(f"src/{name}" for name in files)
    job = args.out / "gates.sby"
    job.write_text(
        "[options]\n"
        "mode prove\n"
        f"depth {args.depth}\n"
        f"timeout {args.limit}\n"
        "\n"
        "[engines]\n"
        f"{args.engine}\n"
        "\n"
        "[script]\n"
        f"read_slang --top rsd_line_gates {sources} cells.sv gate_lemmas.sv\n"
        "hierarchy -top rsd_line_gates\n"
        "proc\n"
        "chformal -remove t:$check a:src=src/rtl/* %i\n"
        "opt_expr -mux_undef\n"
        "memory\n"
        "flatten\n"
        "opt_clean\n"
        "formalff -declockgate\n"
        "expose -evert t:RM_IHPSG13_*\n"
        "opt_clean\n"
        "\n"
        "[files]\n"
        f"{CELLS}\n"
        f"{CHECKER}\n"
        + "".join(f"src/{name} {args.out / 'src' / name}\n" for name in files))
    return job


def main():
    parser = argparse.ArgumentParser(description="Prove that every closed clock gate of the partition holds "
                                                 "the value its registers would load")
    parser.add_argument("--design", default="designs/rsd_line.json")
    parser.add_argument("--patch", help="patch of the RTL, applied with -p1 to a copy")
    parser.add_argument("--engine", default="smtbmc yices")
    parser.add_argument("--depth", type=int, default=4, help="frames of the induction and of the base case")
    parser.add_argument("--limit", type=int, default=1800, help="seconds for the engine")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    if shutil.which("sby") is None:
        sys.exit("gate lemmas: sby is not installed")

    files = [name for name in json.loads((PROJECT / args.design).read_text())["files"] if name.endswith(".sv")]
    copy_sources(files, args.out / "src", args.patch)
    job = write_job(files, args)

    # Run the proof and read its verdict
    log(f"proving {CHECKER.name} on {len(files)} sources with '{args.engine}'")
    done = subprocess.run(["sby", "-f", job.name], cwd=args.out, capture_output=True, text=True)
    (args.out / "sby.log").write_text(done.stdout + done.stderr)
    status_file = args.out / "gates" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    for line in done.stdout.splitlines():
        if "Assert failed" in line or "summary:" in line:
            log(line.split("]", 1)[-1].strip())
    if status == "PASS":
        log("PASS: every gate invariant holds in every cycle from reset")
        return 0
    if status == "FAIL":
        log(f"FAIL: an invariant is broken, trace in {args.out / 'gates' / 'engine_0'}")
        return 1
    log(f"{status}: no answer, which counts as a failure, see {args.out / 'sby.log'}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
