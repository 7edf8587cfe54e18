#!/usr/bin/env python3
"""Top-level DRC with the partitions and the kit's SRAMs as black boxes"""

import argparse
import glob
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"blackbox drc: FAIL: {message}")
    sys.exit(1)


def empty_cells(layout, names):
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            continue
        for index in layout.layer_indexes():
            cell.shapes(index).clear()
        cell.prune_subcells()


def add_spacing_fault(layout, top):
    # Two Metal1 bars 0.1 um apart in the free west margin, below the kit's 0.18 um spacing
    metal1 = layout.layer(8, 0)
    for x in (5.0, 5.5):
        top.shapes(metal1).insert(db.DBox(x, 100.0, x + 0.4, 110.0))
    print("blackbox drc: planted a Metal1 spacing fault at (5.4, 100) um")


def count_items(run_dir):
    reports = glob.glob(os.path.join(run_dir, "**", "*.lyrdb"), recursive=True)
    if not reports:
        fail(f"no report in {run_dir}")
    total = 0
    for report in sorted(reports):
        items = ElementTree.parse(report).getroot().find("items")
        if items is None:
            continue
        for item in items:
            total += 1
            if total <= 10:
                category = item.find("category").text
                value = item.find("values")[0].text
                print(f"blackbox drc: {os.path.basename(report)}: {category} {value[:100]}")
    return total, len(reports)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="rsd_top")
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--parts", type=int, default=2)
    parser.add_argument("--plant-fault", action="store_true")
    parser.add_argument("--no-offgrid", action="store_true")
    parser.add_argument("--clip", help="x0,y0,x1,y1 in um: check this window alone")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    if not os.path.isfile(args.deck):
        fail(f"no DRC runner {args.deck}")
    os.makedirs(args.work, exist_ok=True)

    # Empty the black boxes, each of which is checked at its own level
    print(f"blackbox drc: reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    missing = [name for name in args.black_box if layout.cell(name) is None]
    if missing:
        fail(f"no cell {', '.join(missing)} to black-box")
    empty_cells(layout, args.black_box)
    print(f"blackbox drc: black boxes {', '.join(args.black_box)}")
    if args.plant_fault:
        add_spacing_fault(layout, top)
    if args.clip:
        window = db.DBox(*[float(value) for value in args.clip.split(",")])
        clipped = layout.clip(top.cell_index(), window)
        layout.delete_cell(top.cell_index())
        layout.rename_cell(clipped, args.top)
        layout.cleanup()
        print(f"blackbox drc: window {window}")
    checked = os.path.join(args.work, "checked.gds")
    layout.write(checked)

    # Run the kit's deck, its main table, without density, since the layout has no metal fill
    run_dir = os.path.join(args.work, "run")
    command = [sys.executable, args.deck, f"--path={checked}", f"--topcell={args.top}",
               f"--run_dir={run_dir}", f"--mp={args.parts}", "--disable_extra_rules", "--no_density"]
    if args.no_offgrid:
        command.append("--no_offgrid")
    print("blackbox drc: " + " ".join(command))
    with open(os.path.join(args.work, "drc.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    # The runner exits with 1 when it finds violations, and with anything else when it breaks
    if result.returncode not in (0, 1):
        fail(f"the DRC run exited with {result.returncode}, see {args.work}/drc.log")

    total, reports = count_items(run_dir)
    if total:
        fail(f"{total} DRC items in {reports} reports")
    if result.returncode:
        fail(f"the DRC run reported violations but its reports hold none, see {args.work}/drc.log")
    print(f"blackbox drc: 0 items in {reports} reports: PASS")


if __name__ == "__main__":
    main()
