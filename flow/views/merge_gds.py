# GDS view and its checks

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die area")
parser.add_argument("--partition-gds", help="GDS to replace the partition cell with")
parser.add_argument("--partition", default="rsd_line")
parser.add_argument("--copies", type=int, default=4)
parser.add_argument("--macro", action="append", default=[], metavar="NAME=KIT_GDS")
parser.add_argument("--out", help="merged GDS; without it the layout is only checked")
args = parser.parse_args()

faults = []


def fault(text):
    faults.append(text)
    print(f"FAULT {text}")


def local_region(layout, cell, layer):
    index = layout.find_layer(layer[0], layer[1])
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


def layers_of(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def instances_of(cell):
    return sorted(f"{inst.cell.name} {inst.cplx_trans} {inst.na} {inst.nb} {inst.a} {inst.b}" for inst in cell.each_inst())


def same_cell(layout, cell, reference, reference_cell):
    # Compare shapes by XOR, since a merge that reads a cell twice doubles each shape without changing the geometry
    if instances_of(cell) != instances_of(reference_cell):
        return False
    for layer in layers_of(layout) | layers_of(reference):
        if not (local_region(layout, cell, layer) ^ local_region(reference, reference_cell, layer)).is_empty():
            return False
    return True


def die_area(path):
    units = None
    with open(path) as stream:
        for line in stream:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                points = [int(word) / units for word in words[1:-1]]
                if len(points) != 4:
                    sys.exit(f"FAULT the die in {path} is not a rectangle")
                return db.DBox(*points)
            elif words[:1] == ["COMPONENTS"]:
                break
    sys.exit(f"FAULT no UNITS or DIEAREA in {path}")


def cell_count(layout):
    # Layout.cells() also counts the slots of overwritten cells
    return sum(1 for _ in layout.each_cell())


def shape_count(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


# Read the layout
layout = db.Layout()
layout.read(args.gds)
top_cells = [cell.name for cell in layout.top_cells()]
print(f"views: {args.gds}: {cell_count(layout)} cells, top cell {' '.join(top_cells)}")
if len(top_cells) != 1:
    sys.exit(f"FAULT {args.gds} has top cells {top_cells}")
top_name = top_cells[0]
expected_cells = cell_count(layout)

# Replace the partition cell by the partition's own GDS
if args.partition_gds:
    holder = layout.cell(args.partition)
    if holder is None:
        sys.exit(f"FAULT {args.gds} has no cell {args.partition}")
    print(f"views: {args.partition} as the top's GDS holds it: {shape_count(layout, holder)} shapes, "
          f"{holder.child_instances()} instances; replaced")
    holder.clear()

    partition = db.Layout()
    partition.read(args.partition_gds)
    partition_cell = partition.cell(args.partition)
    if partition_cell is None or [cell.name for cell in partition.top_cells()] != [args.partition]:
        sys.exit(f"FAULT {args.partition_gds} does not have {args.partition} as its only top cell")
    names_before = {cell.name for cell in layout.each_cell()}
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(args.partition_gds, options)
    expected_cells = len(names_before | {cell.name for cell in partition.each_cell()})

    merged = layout.cell(args.partition)
    print(f"views: {args.partition} merged: {shape_count(layout, merged)} shapes, {merged.child_instances()} instances, "
          f"bounding box {merged.dbbox()}")
    if merged.is_empty() or not same_cell(layout, merged, partition, partition_cell):
        fault(f"{args.partition} in the merged GDS is empty or differs from {args.partition_gds}")
    copies = sum(1 for inst in layout.cell(top_name).each_inst() if inst.cell.name == args.partition)
    print(f"views: {top_name} places {args.partition} {copies} times")
    if copies != args.copies:
        fault(f"{top_name} places {args.partition} {copies} times, not {args.copies}")

# Check the cells, the top cell and its extent
top = layout.cell(top_name)
tops = [cell.name for cell in layout.top_cells()]
print(f"views: {cell_count(layout)} cells ({expected_cells} expected), top cell {' '.join(tops)}")
if cell_count(layout) != expected_cells:
    fault(f"the GDS has {cell_count(layout)} cells, not {expected_cells}")
if tops != [top_name]:
    fault(f"the GDS has top cells {tops}, not {top_name} alone")
die = die_area(args.def_file)
print(f"views: {top_name}: bounding box {top.dbbox()}, die {die}")
if top.dbbox() != die:
    fault(f"the bounding box of {top_name} is {top.dbbox()}, not the die {die}")

# Check each SRAM against the kit, cell by cell
for entry in args.macro:
    name, kit_path = entry.split("=", 1)
    kit = db.Layout()
    kit.read(kit_path)
    cell = layout.cell(name)
    if cell is None or cell.is_empty() or cell.bbox().empty():
        fault(f"SRAM {name} is missing or empty")
        continue
    differing = [kit_cell.name for kit_cell in kit.each_cell()
                 if layout.cell(kit_cell.name) is None
                 or not same_cell(layout, layout.cell(kit_cell.name), kit, kit_cell)]
    print(f"views: SRAM {name}: bounding box {cell.dbbox()}, {len(differing)} of the kit's {cell_count(kit)} cells differ")
    if differing:
        fault(f"SRAM {name}: cells {' '.join(differing[:5])} differ from {kit_path}")

if faults:
    sys.exit(f"views: {len(faults)} faults in {args.gds}")
if args.out:
    layout.write(args.out)
    print(f"views: wrote {args.out}")
