#!/usr/bin/env python3
# Late clock leaf for a bad input

import argparse
import re
import sys
from collections import Counter


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--template", required=True, help="sed script with LEAF for the buffer's name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Count the flops that each leaf buffer of clk drives, leaving the clock gates out
    loads = Counter()
    pattern = re.compile(r"\(INTERCONNECT (clkbuf_leaf_\d+_clk)/X (\S+)/CLK ")
    with open(args.sdf) as sdf:
        for line in sdf:
            found = pattern.search(line)
            if found and not found.group(2).endswith("u_cell"):
                loads[found.group(1)] += 1
    if not loads:
        sys.exit(f"late clock: FAIL no leaf buffer of clk drives a flop in {args.sdf}")

    # Take the leaf with the most flops, the lowest name among equals
    leaf, count = sorted(loads.items(), key=lambda item: (-item[1], item[0]))[0]

    template = open(args.template).read()
    if "LEAF" not in template:
        sys.exit(f"late clock: FAIL no LEAF in {args.template}")
    with open(args.out, "w") as out:
        out.write(template.replace("LEAF", leaf))
    print(f"late clock: {leaf}, driving {count} flops, at 3 ns in {args.out}")


if __name__ == "__main__":
    main()
