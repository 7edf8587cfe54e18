#!/usr/bin/env python3
"""Cell models for gate-level simulation"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="the kit's standard-cell Verilog models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop", nargs="*", default=[], help="modules that another model replaces")
    parser.add_argument("--clock-to-q", type=float, default=0.1, help="ns")
    args = parser.parse_args()

    try:
        text = open(args.kit).read()
    except OSError as error:
        print(f"models: {error}")
        return 1

    # Split into modules, keeping the text between them
    pieces = re.split(r"(?ms)^(module\s+\w+.*?^endmodule\b)", text)
    kept = []
    modules = 0
    delayed = 0
    dropped = []
    for piece in pieces:
        match = re.match(r"module\s+(\w+)", piece)
        if not match:
            kept.append(piece)
            continue
        modules += 1
        name = match.group(1)
        if name in args.drop:
            dropped.append(name)
            continue

        # Delay the state of every flip-flop. The kit's cells switch in zero time, so a flop
        # behind more clock buffers or a clock gate could otherwise take its neighbour's new
        # value, depending on how the simulator orders zero-delay events.
        piece, count = re.subn(r"^(\s*)(ihp_dff\w*)\s*\(", rf"\1\2 #({args.clock_to_q}) (", piece, flags=re.M)
        delayed += count
        kept.append(piece)

    missing = sorted(set(args.drop) - set(dropped))
    if missing:
        print(f"models: no module {' '.join(missing)} in {args.kit}")
        return 1
    if modules < 50 or delayed == 0:
        print(f"models: {args.kit} has {modules} modules and {delayed} flip-flops, which is not the cell library")
        return 1

    with open(args.out, "w") as out:
        out.write("".join(kept))
    print(f"models: {modules - len(dropped)} cells, {delayed} flip-flops delayed by {args.clock_to_q} ns, "
          f"dropped {' '.join(dropped) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
