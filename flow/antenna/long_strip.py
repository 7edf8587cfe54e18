# Metal strip on an input pin, in a GDS copy

import argparse
import sys
import tomllib

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--cases", required=True, help="TOML file of strips, one table a case")
parser.add_argument("--case", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--def", dest="def_file", help="routed DEF of the same layout, to check that the pin's gate "
                    "hangs on the pin's layer")
args = parser.parse_args()

with open(args.cases, "rb") as stream:
    case = tomllib.load(stream)[args.case]
pin = case["pin"]
layer = case["layer"]

# The deck counts a strip's area only where the strip joins a gate through its own layer and those
# below. Where the router takes the pin's net up a layer before its gate, as it may in a new layout,
# the strip passes the deck and the case tests nothing. With the routed DEF, keep the case's pin if
# its net stays on the pin's layer and below, else take the first input, in name order, whose name
# starts with the case's fallback prefix and whose net does.
LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = {"Via1": 1, "Via2": 2, "Via3": 3, "Via4": 4, "TopVia1": 5, "TopVia2": 6}


def stays_low(def_text, layer_name):
    """Input pins on the layer whose routed nets use no layer above it, by pin name."""
    import re
    top = ORDER.index(layer_name)
    pins = re.search(r"^PINS\b.*?^END PINS", def_text, re.S | re.M)
    nets = re.search(r"^NETS\b.*?^END NETS", def_text, re.S | re.M)
    if pins is None or nets is None:
        sys.exit("antenna: FAIL no PINS or NETS section in the DEF")
    inputs = set()
    for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);", pins.group(0), re.S | re.M):
        if "DIRECTION INPUT" in entry.group(2) and re.search(r"\+ LAYER %s\b" % layer_name, entry.group(2)):
            inputs.add(entry.group(1))
    low = set()
    for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets.group(0), re.S | re.M):
        body = entry.group(2)
        named = re.findall(r"\(\s*PIN\s+(\S+)\s*\)", body)
        if not named or named[0] not in inputs:
            continue
        wires = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body)
        vias = re.findall(r"\b(Via\d|TopVia\d)", body)
        if not wires:
            continue
        if all(w in ORDER and ORDER.index(w) <= top for w in wires) and all(VIAS[v] <= top for v in vias):
            low.add(named[0])
    return inputs, low


if args.def_file:
    if layer not in LAYERS:
        sys.exit(f"antenna: FAIL layer {layer} is not a routing layer")
    with open(args.def_file) as stream:
        inputs, low = stays_low(stream.read(), LAYERS[layer])
    if pin not in low:
        prefix = case.get("fallback_prefix")
        choices = sorted(name for name in low if prefix and name.startswith(prefix))
        if not choices:
            sys.exit(f"antenna: FAIL {pin} leaves {LAYERS[layer]} on its way to its gate in {args.def_file}, "
                     f"and no input starting with {prefix!r} stays on it")
        print(f"antenna: {pin} leaves {LAYERS[layer]} on its way to its gate in {args.def_file}; "
              f"taking {choices[0]}, the first of {len(choices)} inputs starting with {prefix!r} that stay on it")
        pin = choices[0]
    else:
        print(f"antenna: {pin} stays on {LAYERS[layer]} and below in {args.def_file}")
length = case["length_um"]
width = case.get("width_um")
gap_um = case.get("plate_gap_um", 5.0)

# Read the layout
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
print(f"antenna: {args.gds}: top cell {top.name}")

# Take out the instances of the cells that the case leaves out, to shorten the deck's run
for name in case.get("leave_out", []):
    instances = [instance for instance in top.each_inst() if instance.cell.name == name]
    cell = layout.cell(name)
    for instance in instances:
        instance.delete()
    if cell is not None and cell.parent_cells() == 0:
        layout.prune_cell(cell.cell_index(), -1)
    print(f"antenna: left out {len(instances)} instances of {name}")

# Find the pin's drawing, pin and label layers
drawing = layout.layer(layer, 0)
pin_layer = layout.find_layer(layer, 2)
label_layer = layout.find_layer(layer, 25)
if pin_layer is None or label_layer is None:
    sys.exit(f"antenna: FAIL no pin or label layer {layer}/2, {layer}/25 in {args.gds}")

# Find the pin shape under the pin's label
labels = [shape.text for shape in top.shapes(label_layer).each() if shape.is_text() and shape.text.string == pin]
if len(labels) != 1:
    sys.exit(f"antenna: FAIL {len(labels)} labels {pin} on {layer}/25 in {top.name}")
point = labels[0].trans.disp
pins = [shape.bbox() for shape in top.shapes(pin_layer).each() if shape.bbox().contains(db.Point(point.x, point.y))]
if len(pins) != 1:
    sys.exit(f"antenna: FAIL {len(pins)} pin shapes under the label {pin}")
pin_box = pins[0]

# Run the strip out of the nearest edge of the cell, where no other shape can touch it
extent = top.bbox()
reach = round(length / layout.dbu)
gaps = {
    "west": pin_box.left - extent.left,
    "east": extent.right - pin_box.right,
    "south": pin_box.bottom - extent.bottom,
    "north": extent.top - pin_box.top,
}
edge = min(gaps, key=gaps.get)
strips = {
    "west": db.Box(pin_box.left - reach, pin_box.bottom, pin_box.right, pin_box.top),
    "east": db.Box(pin_box.left, pin_box.bottom, pin_box.right + reach, pin_box.top),
    "south": db.Box(pin_box.left, pin_box.bottom - reach, pin_box.right, pin_box.top),
    "north": db.Box(pin_box.left, pin_box.bottom, pin_box.right, pin_box.top + reach),
}
strip = strips[edge]

# Widen the strip where it has left the cell, centred on the pin, where the case asks for it
# The plate starts a few microns out, since at the edge itself it would join the pins beside this one
plate = None
if width is not None:
    half = round(width / layout.dbu / 2)
    gap = round(gap_um / layout.dbu)
    across = (pin_box.bottom + pin_box.top) // 2 if edge in ("west", "east") else (pin_box.left + pin_box.right) // 2
    plates = {
        "west": db.Box(strip.left, across - half, extent.left - gap, across + half),
        "east": db.Box(extent.right + gap, across - half, strip.right, across + half),
        "south": db.Box(across - half, strip.bottom, across + half, extent.bottom - gap),
        "north": db.Box(across - half, extent.top + gap, across + half, strip.top),
    }
    plate = plates[edge]

# Check that the strip and plate touch nothing but the pin's own wire
added = db.Region(strip)
if plate is not None:
    added.insert(plate)
existing = db.Region(top.begin_shapes_rec_touching(drawing, added.bbox()))
touched = existing.interacting(added)
own = touched.interacting(db.Region(pin_box))
if touched.count() != own.count():
    sys.exit(f"antenna: FAIL the strip on {pin} touches {touched.count() - own.count()} shapes of other nets")

top.shapes(drawing).insert(strip)
if plate is not None:
    top.shapes(drawing).insert(plate)
area = (strip.area() + (plate.area() if plate is not None else 0)) * layout.dbu ** 2
print(f"antenna: strip of {area:.1f} um2 on layer {layer}/0 from pin {pin} at {pin_box.to_dtype(layout.dbu)} "
      f"out of the {edge} edge, {length:g} um long, {width or 0:g} um wide outside the cell")
layout.write(args.out)
print(f"antenna: wrote {args.out}")
