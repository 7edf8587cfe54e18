#!/usr/bin/env python3
"""Worst paths of the sign-off timing runs"""

import argparse
import collections
import pathlib
import sys

SIDES = {"setup": ("setup", "output setup", "recovery"), "hold": ("hold", "output hold", "removal")}
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift", "bist")


def read_slacks(table):
    slacks = collections.defaultdict(list)
    with open(table) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise ValueError(f"{table}: short slack line: {line.strip()}")
            for side, kinds in SIDES.items():
                if fields[2] in kinds:
                    slacks[side].append((float(fields[4]), fields[5], fields[6], fields[2]))
    return slacks


def short(name, width=58):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=SIGNOFF_FOLDER")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = []
    for level in args.level:
        name, folder = level.split("=", 1)
        out += [f"``{name}``", "-" * (len(name) + 4), ""]
        for side in SIDES:
            rows = []
            for mode in MODES:
                for corner, corner_dir in CORNERS.items():
                    table = pathlib.Path(folder) / "timing" / mode / corner_dir / "sta.tsv"
                    if not table.is_file():
                        sys.exit(f"worst_paths: missing {table}")
                    paths = sorted(read_slacks(table)[side])
                    if not paths:
                        sys.exit(f"worst_paths: no {side} slack in {table}")
                    print(f"worst_paths: {name} {mode} {corner} {side} worst {paths[0][0]:+.3f} ns "
                          f"over {len(paths)} endpoints")
                    for slack, end, start, kind in paths[:args.paths]:
                        rows.append((mode, corner, kind, f"{slack:+.3f}", short(start), short(end)))
            head = ("Mode", "Corner", "Check", "Slack (ns)", "Startpoint", "Endpoint")
            widths = [max(len(row[i]) for row in rows + [head]) for i in range(len(head))]
            rule = "  ".join("=" * width for width in widths)
            line = lambda row: "  ".join(row[i].ljust(widths[i]) for i in range(len(head))).rstrip()
            out += [f"{side.capitalize()}, the {args.paths} worst endpoints of each mode and corner:", "", rule,
                    line(head), rule]
            out += [line(row) for row in rows]
            out += [rule, ""]

    pathlib.Path(args.out).write_text("\n".join(out))
    print(f"worst_paths: wrote {args.out}")


if __name__ == "__main__":
    main()
