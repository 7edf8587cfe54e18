#!/usr/bin/env python3
"""Cells and registers per module."""

import argparse
import re
import sys

REGISTER = re.compile(r"^sg13g2_(s?df|dl)")
HEADER = re.compile(r"^=== (.+) ===$")
CELLS = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+cells$")
CELL = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)$")
SUBMODULE = re.compile(r"^\s*(\d+)\s+-\s+(\S+)$")
IGNORED = re.compile(r"^\s*(\d+\s+-\s+(ports|port bits|submodules)|Chip area .*|of which used .*)$")


def fail(message):
    print(f"module sizes: FAIL: {message}")
    sys.exit(1)


def read_report(path):
    """Return {module: {cells, registers, macros, submodules}} from a cell usage report."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    modules = {}
    current = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = HEADER.match(line)
        if header:
            name = header.group(1)
            current = None if name == "design hierarchy" else name
            if current:
                modules[current] = {"cells": None, "registers": 0, "macros": {}, "submodules": {}}
            continue
        if current is None or IGNORED.match(line):
            continue
        module = modules[current]
        total = CELLS.match(line)
        cell = CELL.match(line)
        submodule = SUBMODULE.match(line)
        if total:
            module["cells"] = int(total.group(1))
        elif cell:
            count, kind = int(cell.group(1)), cell.group(3)
            if kind.startswith("sg13g2_"):
                if REGISTER.match(kind):
                    module["registers"] += count
            else:
                module["macros"][kind] = module["macros"].get(kind, 0) + count
        elif submodule:
            name = submodule.group(2)
            module["submodules"][name] = module["submodules"].get(name, 0) + int(submodule.group(1))
        else:
            fail(f"{path}:{number}: line not understood: {line.strip()}")

    if not modules:
        fail(f"{path} holds no module")
    for name, module in modules.items():
        if module["cells"] is None:
            fail(f"{path}: module {name} has no cell count")
        # Standard cells only: macros and partitions are counted apart
        module["cells"] -= sum(module["macros"].values())
    return modules


def base_name(module):
    """rsd_skid$3 and rsd_mbist__1a2b are variants of rsd_skid and rsd_mbist."""
    return re.split(r"\$|__", module)[0]


def instance_counts(modules, top):
    counts = {}

    def visit(name, times):
        counts[name] = counts.get(name, 0) + times
        for child, count in modules[name]["submodules"].items():
            if child not in modules:
                fail(f"submodule {child} of {name} has no entry in the report")
            visit(child, times * count)

    visit(top, 1)
    return counts


def number(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--hierarchical", required=True, help="cell usage by module")
    parser.add_argument("--flat", required=True, help="cell usage of the flat synthesis")
    parser.add_argument("--modules", required=True, help="kept modules in table order")
    parser.add_argument("--planned", type=int, required=True, help="planned standard cells of the level")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"module sizes: {arguments.top} from {arguments.hierarchical}")
    modules = read_report(arguments.hierarchical)
    if arguments.top not in modules:
        fail(f"{arguments.hierarchical} has no module {arguments.top}")
    counts = instance_counts(modules, arguments.top)

    # Add up variants of each kept module over all their instances
    order = arguments.modules.split()
    rows = {name: {"instances": 0, "cells": 0, "registers": 0, "macros": 0} for name in order + [arguments.top]}
    for name, times in counts.items():
        base = base_name(name)
        if base not in rows:
            fail(f"module {name} is not among the kept modules")
        row = rows[base]
        row["instances"] += times
        row["cells"] += times * modules[name]["cells"]
        row["registers"] += times * modules[name]["registers"]
        row["macros"] += times * sum(modules[name]["macros"].values())
    for name in order:
        if rows[name]["instances"] == 0:
            fail(f"kept module {name} is not in the hierarchy of {arguments.top}")

    print(f"module sizes: {arguments.top} flat synthesis from {arguments.flat}")
    flat = read_report(arguments.flat)
    if set(flat) != {arguments.top}:
        fail(f"{arguments.flat} is not a flat report of {arguments.top}")
    flat = flat[arguments.top]

    # Write the table
    table = []
    for name in order + [arguments.top]:
        row = rows[name]
        label = f"{name} own logic" if name == arguments.top else name
        table.append([label, number(row["instances"]), number(row["cells"]), number(row["registers"]),
                      number(row["macros"])])
    hierarchical_cells = sum(row["cells"] for row in rows.values())
    hierarchical_registers = sum(row["registers"] for row in rows.values())
    hierarchical_macros = sum(row["macros"] for row in rows.values())
    table.append(["sum, hierarchy kept", "", number(hierarchical_cells), number(hierarchical_registers),
                  number(hierarchical_macros)])
    table.append(["flat synthesis", "", number(flat["cells"]), number(flat["registers"]),
                  number(sum(flat["macros"].values()))])
    table.append(["plan", "", number(arguments.planned), "", ""])

    heading = ["Module", "Instances", "Cells", "Registers", "Macros"]
    widths = [max(len(line[column]) for line in table + [heading]) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    text = [f"{arguments.top}: standard cells and registers summed over all instances", "", rule,
            "  ".join(cell.ljust(width) for cell, width in zip(heading, widths)).rstrip(), rule]
    for line in table:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    over_hierarchical = 100.0 * (hierarchical_cells - arguments.planned) / arguments.planned
    over_flat = 100.0 * (flat["cells"] - arguments.planned) / arguments.planned
    text.append("")
    text.append(f"over plan: {over_hierarchical:+.1f}% with the hierarchy kept, {over_flat:+.1f}% flat; "
                f"the hierarchy adds {number(hierarchical_cells - flat['cells'])} cells")
    with open(arguments.out, "w") as output:
        output.write("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
