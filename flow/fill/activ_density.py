# Global Activ density

import argparse
import fnmatch
import sys
import time

import klayout.db as db

ACTIV = [(1, 0), (1, 20), (1, 22)]
FILLERS = ("sg13g2_fill_8", "sg13g2_fill_4", "sg13g2_fill_2", "sg13g2_fill_1")

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--boundary", default="189/0", help="layer of the outline that the density rules read")
parser.add_argument("--block", action="append", default=[],
                    help="cell placed more than once whose Activ is counted once and multiplied")
parser.add_argument("--replace", action="append", default=[], metavar="CELL:PATTERN=COUNT",
                    help="swap COUNT instances in CELL of the cells matching PATTERN for filler cells of their width")
parser.add_argument("--minimum", type=float, help="fail below this global density, in percent")
parser.add_argument("--drop-fill", action="append", default=[], metavar="CELL",
                    help="take the Activ fill out of CELL first, as a bad input")
args = parser.parse_args()

started = time.time()
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"activ: FAIL cannot read {args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    sys.exit(f"activ: FAIL no cell {args.top} in {args.gds}")
dbu = layout.dbu
indexes = [layout.find_layer(*pair) for pair in ACTIV]
indexes = [index for index in indexes if index is not None]
if not indexes:
    sys.exit(f"activ: FAIL no Activ in {args.gds}")

layer, datatype = (int(value) for value in args.boundary.split("/"))
boundary_index = layout.find_layer(layer, datatype)
boundary = db.Region(top.shapes(boundary_index)).merged() if boundary_index is not None else db.Region()
if boundary.is_empty():
    sys.exit(f"activ: FAIL no outline on {args.boundary} in {args.top}")
chip_area = boundary.area() * dbu * dbu

# Take out the fill of the cells named
for name in args.drop_fill:
    cell = layout.cell(name)
    fill_index = layout.find_layer(1, 22)
    if cell is None or fill_index is None:
        sys.exit(f"activ: FAIL no cell {name} or no Activ fill in {args.gds}")
    print(f"activ: {cell.shapes(fill_index).size()} Activ fill shapes taken out of {name}")
    cell.shapes(fill_index).clear()

# Swap cells for fillers of the same width on the cells' outline layer, as a layout with fewer cells would have them
fillers = {name: layout.cell(name) for name in FILLERS}
boundary_cell_layer = layout.find_layer(189, 4)
for entry in args.replace:
    parent_name, rest = entry.split(":", 1)
    pattern, count = rest.rsplit("=", 1)
    parent = layout.cell(parent_name)
    if parent is None or any(cell is None for cell in fillers.values()):
        sys.exit(f"activ: FAIL no cell {parent_name} or no filler cells in {args.gds}")
    chosen = [instance for instance in parent.each_inst()
              if fnmatch.fnmatchcase(instance.cell.name, pattern)][:int(count)]
    if len(chosen) < int(count):
        sys.exit(f"activ: FAIL only {len(chosen)} cells match {pattern}")
    for instance in chosen:
        width = instance.cell.bbox_per_layer(boundary_cell_layer).width()
        trans = instance.trans
        instance.delete()
        offset = 0
        for name in FILLERS:
            step = fillers[name].bbox_per_layer(boundary_cell_layer).width()
            while width - offset >= step:
                parent.insert(db.CellInstArray(fillers[name].cell_index(), trans * db.Trans(offset, 0)))
                offset += step
    print(f"activ: {len(chosen)} cells matching {pattern} in {parent_name} swapped for fillers")


def merged_area(cell, skip=()):
    region = db.Region()
    for index in indexes:
        shapes = db.RecursiveShapeIterator(layout, cell, index)
        if skip:
            shapes.unselect_cells([layout.cell(name).cell_index() for name in skip])
        region += db.Region(shapes)
    return region.merged().area() * dbu * dbu


# Count each block once, then the rest of the top without the blocks
total = 0.0
for name in args.block:
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"activ: FAIL no cell {name} in {args.gds}")
    copies = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    area = merged_area(cell)
    total += copies * area
    print(f"activ: {name} {area:.0f} um2 of Activ, {copies} copies")
own = merged_area(top, args.block)
total += own
density = 100 * total / chip_area
print(f"activ: {args.top} own {own:.0f} um2, total {total:.0f} um2 over {chip_area:.0f} um2, global {density:.2f}%, "
      f"{time.time() - started:.0f} s")
if args.minimum is not None and density < args.minimum:
    sys.exit(f"activ: FAIL global Activ {density:.2f}% below {args.minimum:g}%")
