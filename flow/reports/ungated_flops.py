#!/usr/bin/env python3
# Flops on the free-running clock

import argparse
import collections
import re
import sys
from pathlib import Path

GATE_CELL = "sg13g2_slgcp"


def main():
    parser = argparse.ArgumentParser(description="Count the flops of a netlist that no clock gate drives")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # Read every cell with its pins
    text = args.netlist.read_text()
    cells = re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if not cells:
        sys.exit(f"ungated flops: no cells read from {args.netlist}")

    # Collect the gated clock nets
    gated_nets = set()
    for kind, name, pins in cells:
        if kind.startswith(GATE_CELL):
            output = re.search(r"\.GCLK\(\s*([^)]*?)\s*\)", pins)
            if output is None:
                sys.exit(f"ungated flops: clock gate {name} has no GCLK connection")
            gated_nets.add(output.group(1))

    # Sort the flops by the net on their clock pin
    flops = 0
    ungated = collections.Counter()
    for kind, name, pins in cells:
        clock = re.search(r"\.CLK\(\s*([^)]*?)\s*\)", pins)
        if kind.startswith(GATE_CELL) or clock is None:
            continue
        flops += 1
        if clock.group(1) not in gated_nets:
            register = re.sub(r"(\[\d+\])?\$_\w+$", "", name.lstrip("\\"))
            ungated[register] += 1
    if flops == 0:
        sys.exit(f"ungated flops: no flop with a CLK pin in {args.netlist}")

    # Write the groups and the totals
    total = sum(ungated.values())
    lines = [f"{count:5d}  {register}" for register, count in sorted(ungated.items())]
    lines.append(f"flops {flops}, clock gates {len(gated_nets)}, on the free-running clock {total}")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"ungated flops: {total} of {flops} flops take the free-running clock, {len(gated_nets)} clock gates "
          f"({args.out})")


if __name__ == "__main__":
    main()
