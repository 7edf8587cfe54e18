# Metal and front-end fill

import argparse
import sys
import time
import tomllib

import klayout.db as db

# Fill of each layer: drawn layer number, space to drawn shapes, and passes of width, height and gap
# along the layer's routing direction. The first metal pass leaves 59% of open ground filled, under the
# 60% global and 75% window maximums; the narrow strips after it go between the routed wires. Metal
# fill keeps 0.5 um from drawn metal, more than the kit's 0.42 um, to keep the coupling to the wires
# small. Metal2 and Metal3, which the memories and the routing leave short of the global minimum, take
# the kit's narrowest spacing and a denser first pass. Activ, which stands close to its 35% global
# minimum, starts with strips at the kit's largest width of 5 um and ends with its smallest shape of
# 1 um. TopMetal2 fill keeps the 5 um of the wide-line rule from every TopMetal2 shape.
METAL_PASSES = [(4.0, 4.0, 1.2), (5.0, 1.6, 0.6), (3.0, 1.0, 0.6), (1.6, 1.0, 0.5)]
DENSE_PASSES = [(5.0, 5.0, 1.0), (5.0, 1.6, 0.5), (3.0, 1.0, 0.5), (1.6, 1.0, 0.45)]
SHAPES = {
    "Activ": (1, 0.42, [(10.0, 5.0, 1.0), (5.0, 5.0, 1.0), (3.0, 1.2, 1.0), (1.6, 1.0, 1.0), (1.0, 1.0, 1.0)]),
    "GatPoly": (5, 1.1, [(5.0, 1.4, 3.6), (3.0, 0.8, 1.0)]),
    "Metal1": (8, 0.5, METAL_PASSES),
    "Metal2": (10, 0.45, DENSE_PASSES),
    "Metal3": (30, 0.45, DENSE_PASSES),
    "Metal4": (50, 0.5, METAL_PASSES),
    "Metal5": (67, 0.5, METAL_PASSES),
    "TopMetal1": (126, 3.0, [(10.0, 10.0, 3.0), (10.0, 5.0, 3.0)]),
    "TopMetal2": (134, 5.0, [(10.0, 10.0, 3.0), (10.0, 5.0, 3.0)]),
}
VERTICAL = ("Metal2", "Metal4", "TopMetal1")
FILL_DATATYPE = 22
FRONT_END = ("Activ", "GatPoly")

# Front-end layers that the fill keeps 1.1 um from: Activ, GatPoly, Cont, nSD, pSD, TRANS, SalBlock,
# NWell, nBuLay, ThickGateOx and PWell:block
FRONT_END_LAYERS = (1, 5, 6, 7, 14, 26, 28, 31, 32, 44, 46)
FRONT_END_SPACE = 1.1

# Activ fill keeps the kit's own spaces to the drawn front end, and 1.0 um from the implant, salicide
# block and thick oxide layers, for which the kit gives none
ACTIV_SPACES = {0.42: (1,), 1.0: (7, 14, 26, 28, 31, 32, 44), 1.1: (5, 6), 1.5: (46,)}

# Layers that the kit's memories use, which no fill enters
MEMORY_LAYERS = ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4")

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--layers", required=True, help="comma-separated layer names")
parser.add_argument("--outline", default="189/4", help="layer of the outline to fill inside")
parser.add_argument("--cut", action="append", default=[], metavar="NAME=X0,Y0,X1,Y1",
                    help="box taken out of the outline, such as the notch")
parser.add_argument("--draw-boundary", help="draw the outline on this layer, such as 189/0")
parser.add_argument("--taps", help="sign-off configuration whose [power] sources are kept free on every layer")
parser.add_argument("--tap-size", type=float, default=30.0)
parser.add_argument("--add-fill", action="append", default=[], metavar="CELL=GDS",
                    help="copy the fill of the top cell of GDS into CELL, as the partition filled itself")
parser.add_argument("--margin", type=float, default=1.0, help="um kept free inside the outline")
parser.add_argument("--keepout", action="append", default=[], metavar="NAME=X0,Y0,X1,Y1",
                    help="box kept free of fill on every layer")
parser.add_argument("--keepout-margin", type=float, default=10.0)
parser.add_argument("--owned", action="append", default=[], metavar="CELL=LAYER,...",
                    help="instances of CELL fill these layers themselves; the fill keeps out of them")
parser.add_argument("--memory-prefix", default="RM_IHPSG13_")
args = parser.parse_args()

started = time.time()
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"fill: no cell {args.top} in {args.gds}")
dbu = layout.dbu


def um(value):
    return round(value / dbu)


def layer_pair(text):
    layer, datatype = text.split("/")
    return int(layer), int(datatype)


def drawn(number, within=None):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number or info.datatype == FILL_DATATYPE:
            continue
        if within is None:
            region += db.Region(top.begin_shapes_rec(index))
        else:
            region += db.Region(db.RecursiveShapeIterator(layout, top, index, within, True))
    return region


def box_of(text):
    name, numbers = text.split("=")
    x0, y0, x1, y1 = (float(value) for value in numbers.split(","))
    return name, db.Box(um(x0), um(y0), um(x1), um(y1))


# Read the outline
outline_index = layout.find_layer(*layer_pair(args.outline))
outline = db.Region(top.shapes(outline_index)).merged() if outline_index is not None else db.Region()
if outline.is_empty():
    sys.exit(f"fill: no outline on {args.outline} in {args.top}")
print(f"fill: outline of {args.top} on {args.outline}, {outline.area() * dbu * dbu:.0f} um2, "
      f"bounding box {outline.bbox().to_dtype(dbu)}")
for entry in args.cut:
    name, box = box_of(entry)
    outline -= db.Region(box)
    print(f"fill: {name} {box.to_dtype(dbu)} taken out of the outline")
inside = outline.sized(-um(args.margin))

# Keep the boxes given free on every layer
keepout = db.Region()
for entry in args.keepout:
    name, box = box_of(entry)
    keepout.insert(box.enlarged(um(args.keepout_margin), um(args.keepout_margin)))
    print(f"fill: keep-out {name} {box.to_dtype(dbu)} and {args.keepout_margin} um round it")

# Keep the supply taps free on every layer
if args.taps:
    with open(args.taps, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    half = args.tap_size / 2
    for net, points in sources.items():
        for layer, x, y in points:
            keepout.insert(db.Box(um(x - half), um(y - half), um(x + half), um(y + half))
                           .enlarged(um(args.keepout_margin), um(args.keepout_margin)))
    print(f"fill: {sum(len(points) for points in sources.values())} supply taps of {args.tap_size:g} um kept free, "
          f"and {args.keepout_margin:g} um round them")
    if not sources:
        sys.exit(f"fill: no [power] sources in {args.taps}")

# Find the instances of the memories and of the cells that fill themselves
cells = db.Region()
memories = db.Region()
owned = {}
for entry in args.owned:
    name, layers = entry.split("=")
    owned[name] = (layers.split(","), db.Region())
for instance in top.each_inst():
    box = instance.bbox()
    cells.insert(box)
    name = instance.cell.name
    if name.startswith(args.memory_prefix):
        memories.insert(box)
    if name in owned:
        owned[name][1].insert(box)
for name, (layers, region) in owned.items():
    print(f"fill: {region.count()} instances of {name} fill {', '.join(layers)} themselves")
cells.merge()



# Read shapes only where this level may fill the layer
def fillable(name):
    region = inside - keepout
    for cell, (layers, boxes) in owned.items():
        if name in layers:
            region -= boxes.sized(um(args.margin))
    return region


# Collect the front-end shapes once for both front-end layers. GatPoly fill stays off every cell
# instance. Activ fill goes up to the cells' own shapes, between cells and along the rows' ends.
front_end = db.Region()
activ_front_end = db.Region()
wanted = args.layers.split(",")
if any(layer in FRONT_END for layer in wanted):
    within = fillable("Activ").sized(um(FRONT_END_SPACE))
    for number in FRONT_END_LAYERS:
        front_end += drawn(number, within)
    front_end = front_end.merged().sized(um(FRONT_END_SPACE)) + cells.sized(um(FRONT_END_SPACE))

    # Read the cells' shapes only along the edges of the rows and macros, since no Activ fill shape
    # fits inside a cell. Spacing each layer over whole rows took gigabytes and many minutes.
    interior = cells.sized(-um(2 * max(ACTIV_SPACES)))
    edges = (fillable("Activ") - interior).sized(um(max(ACTIV_SPACES)))
    activ_front_end = interior
    for space, numbers in ACTIV_SPACES.items():
        group = db.Region()
        for number in numbers:
            group += drawn(number, edges)
        activ_front_end += group.merged().sized(um(space))


# Place fill shapes in rows and columns inside the free region, pass by pass, each pass in what the
# earlier ones left and once more shifted by half a pitch. Every origin stays on the 5 nm grid.
def fill_boxes(free, passes, vertical):
    scratch = db.Layout()
    scratch.dbu = dbu
    holder = scratch.create_cell("holder")
    boxes = []
    for width, height, gap in passes:
        if vertical:
            width, height = height, width
        tile = scratch.create_cell(f"tile_{width}_{height}")
        footprint = db.Box(0, 0, um(width), um(height))
        pitch_x, pitch_y = um(width + gap), um(height + gap)
        half_x, half_y = (pitch_x // 2) // 5 * 5, (pitch_y // 2) // 5 * 5
        margin = db.Vector(um(gap), um(gap))
        for x, y in ((0, 0), (half_x, half_y)):
            if free.is_empty():
                break
            # Polygons too small for any shape come back apart from the remains of the filled ones
            left = db.Region()
            unfilled = db.Region()
            holder.fill_region(free, tile.cell_index(), footprint, db.Vector(pitch_x, 0), db.Vector(0, pitch_y),
                               db.Point(x, y), left, margin, unfilled)
            free = left + unfilled
        # Take every member of the arrays that the fill makes
        boxes += [footprint.transformed(trans) for instance in holder.each_inst()
                  if instance.cell_index == tile.cell_index() for trans in instance.cell_inst.each_trans()]
    return boxes


# Fill each layer
summary = []
placed = {}
for name in wanted:
    if name not in SHAPES:
        sys.exit(f"fill: unknown layer {name}")
    number, space, passes = SHAPES[name]
    layer_started = time.time()
    free = fillable(name)
    blocked = drawn(number, free.sized(um(space))).merged().sized(um(space))
    if name == "Activ":
        blocked += activ_front_end
    elif name in FRONT_END:
        blocked += front_end
    if name == "GatPoly" and "Activ" in placed:
        blocked += db.Region(placed["Activ"]).sized(um(FRONT_END_SPACE))
    if name in MEMORY_LAYERS:
        blocked += memories.sized(um(max(space, FRONT_END_SPACE) if name in FRONT_END else space))
    free -= blocked

    # Drop the slivers that no Activ fill shape fits, before the passes look at them
    if name == "Activ":
        free = free.sized(-um(0.5)).sized(um(0.5))
    boxes = fill_boxes(free, passes, name in VERTICAL)
    placed[name] = boxes
    target = layout.layer(number, FILL_DATATYPE)
    for box in boxes:
        top.shapes(target).insert(box)
    area = sum(box.area() for box in boxes) * dbu * dbu
    summary.append(f"fill: {name:<10} {len(boxes):>8} shapes, "
                   f"{area / (outline.area() * dbu * dbu):6.2%} of the outline, {time.time() - layer_started:5.1f} s")
    print(summary[-1], flush=True)

# Copy the fill of the cells that fill themselves
for entry in args.add_fill:
    name, path = entry.split("=")
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"fill: no cell {name} in {args.gds}")
    source = db.Layout()
    source.read(path)
    source_top = source.cell(name)
    if source_top is None:
        sys.exit(f"fill: no cell {name} in {path}")
    copied = 0
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.datatype == FILL_DATATYPE:
            cell.shapes(layout.layer(info.layer, info.datatype)).insert(source_top.shapes(index))
            copied += source_top.shapes(index).size()
    print(f"fill: {copied} fill shapes of {path} copied into {name}")

# Draw the boundary that the density rules read
if args.draw_boundary:
    top.shapes(layout.layer(*layer_pair(args.draw_boundary))).insert(outline)
    print(f"fill: outline copied to {args.draw_boundary}")

layout.write(args.out)
print(f"fill: wrote {args.out} in {time.time() - started:.0f} s")
