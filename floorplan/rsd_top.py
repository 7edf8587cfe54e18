#!/usr/bin/env python3
# Top-level floorplan

import argparse
import json
import math
import re
import sys
from pathlib import Path

# Placement and routing grids of the kit, in microns
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
VERTICAL_PITCH = 0.48
HORIZONTAL_PITCH = 0.42
GRID = 0.005

# Outline
CHANNEL = 40.0
NOTCH_MARGIN = 40.0
EDGE_MARGIN = 10.0
HEADER_BAND = 60.0
ROW_HALO = 4.0

# The partition pins on u_line0's and u_line3's west edges face the die's west edge, and their nets
# run north or south in the west margin, one a track on Metal2 and Metal4 less the global router's
# adjustments of those layers, beside the edge margin that the top's own pins take
VERTICAL_TRACKS_PER_UM = ((1 - 0.3) + (1 - 0.1)) / VERTICAL_PITCH

# Line pins near the corner X
LINE_PIN_STEP = 16
LINE_PIN_START = 10.0

# West edge pins
WEST_PIN_STEP = 8

# Reference macros in the top core
# The pin nets of a facing pair leave their channel at its east end, where the detector logic
# meets it. With 250 um to the east and gaps of 15 um at the core's edges and 20 um between the
# pairs, the global route overflowed by up to 127 tracks at those mouths. Moving the column 50 um
# west and giving the edge gaps to the channels left none. Once the detectors settled west of the
# column, the west mouths filled to 106% of what detailed routing fills. Each channel now takes one
# more gcell row, from the gap at the core's north edge and from the gap between the pairs.
MACRO_EAST_STRIP = 300.0
MACRO_EDGE_GAP = 1.0
MACRO_BACK_GAP = 4.0
MACRO_PIN_HALO = 15.0
MACRO_HALO = 10.0

# Global routing cells: 15 Metal2 pitches, counted from the die origin
GCELL = 15 * VERTICAL_PITCH
PIN_EDGE_INSET = 0.5

PARTITION = "rsd_line"
REFERENCE = "RM_IHPSG13_1P_512x64_c2_bm_bist"

LINE_PORTS = ["byte_valid", "byte_ready", "byte_data", "byte_first", "byte_last", "byte_align",
              "err_valid", "err_data", "err_first", "err_last"]
WEST_GROUPS = [
    ("clocks and resets", ["clk", "rst_n", "pclk", "presetn"]),
    ("framer", ["fr_valid", "fr_ready", "fr_data*"]),
    ("apb", ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*", "apb_prdata*",
             "apb_pready", "apb_pslverr"]),
    ("test", ["test_mode", "scan_en", "mbist_en", "mbist_done", "mbist_fail", "scan_in*", "scan_out*"]),
]


def snap(value, step=GRID):
    return round(round(value / step) * step, 4)


def floor_to(value, step):
    return round(math.floor(value / step + 1e-6) * step, 4)


def ceil_to(value, step):
    return round(math.ceil(value / step - 1e-6) * step, 4)


def lef_size(path, macro):
    text = Path(path).read_text()
    found = re.search(r"MACRO\s+" + re.escape(macro) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        sys.exit(f"floorplan: no SIZE for {macro} in {path}")
    return float(found.group(1)), float(found.group(2))


def west_edge_pins(path, macro):
    text = Path(path).read_text()
    body = re.search(r"MACRO\s+" + re.escape(macro) + r"\b(.*?)^END\s+" + re.escape(macro), text, re.S | re.M).group(1)
    count = 0
    for _name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
        if "USE SIGNAL" in pin and re.search(r"RECT\s+0(\.0+)?\s", pin):
            count += 1
    return count


def plan(line_lef, macro_lef):
    width, height = lef_size(line_lef, PARTITION)
    macro_width, macro_height = lef_size(macro_lef, REFERENCE)
    west_pins = west_edge_pins(line_lef, PARTITION)
    west_margin = EDGE_MARGIN + west_pins / VERTICAL_TRACKS_PER_UM

    # Columns and rows of the outline, on the site and track grids
    west_x = ceil_to(west_margin, SITE_WIDTH)
    south_y = ceil_to(EDGE_MARGIN, ROW_HEIGHT)
    east_x = floor_to(west_x + width + CHANNEL, SITE_WIDTH)
    middle_y = floor_to(south_y + height + CHANNEL, HORIZONTAL_PITCH)
    north_y = floor_to(middle_y + height + CHANNEL, HORIZONTAL_PITCH)
    core = [west_x, south_y,
            ceil_to(east_x + width, SITE_WIDTH),
            round(south_y + ceil_to(north_y + height + HEADER_BAND - south_y, ROW_HEIGHT), 4)]
    die = [0.0, 0.0, snap(core[2] + EDGE_MARGIN), snap(core[3] + EDGE_MARGIN)]

    partitions = {
        "u_line0": {"origin": [west_x, north_y], "orient": "MX"},
        "u_line1": {"origin": [east_x, north_y], "orient": "MX"},
        "u_line2": {"origin": [east_x, middle_y], "orient": "R0"},
        "u_line3": {"origin": [west_x, south_y], "orient": "R0"},
    }

    # The notch is the south-east cell, with u_line2 and u_line3 set back from it
    notch = [east_x, die[1], die[2], floor_to(middle_y - NOTCH_MARGIN, HORIZONTAL_PITCH)]
    top_core = [west_x, middle_y, snap(west_x + width), snap(middle_y + height)]
    corner_x = top_core[2]
    corner_y = top_core[1]

    # Reference macros: two facing pairs in a column beside the east strip
    macro_x = snap(top_core[2] - MACRO_EAST_STRIP - macro_width)
    free = height - 2 * MACRO_EDGE_GAP - 4 * macro_height - MACRO_BACK_GAP
    pair_gap = free / 2
    top = top_core[3] - MACRO_EDGE_GAP
    slots = [
        [macro_x, snap(top - macro_height), "R0"],
        [macro_x, snap(top - 2 * macro_height - pair_gap), "MX"],
        [macro_x, snap(top_core[1] + MACRO_EDGE_GAP + macro_height + pair_gap), "R0"],
        [macro_x, snap(top_core[1] + MACRO_EDGE_GAP), "MX"],
    ]

    # Move each pin edge to just inside a gcell boundary. The gcell row that holds the pins is then
    # free of the macro but for half a micron, and keeps nearly all its tracks for the pin nets.
    for slot in slots:
        if slot[2] == "R0":
            slot[1] = snap(round(slot[1] / GCELL) * GCELL - PIN_EDGE_INSET)
        else:
            pin_edge = round((slot[1] + macro_height) / GCELL) * GCELL + PIN_EDGE_INSET
            slot[1] = snap(pin_edge - macro_height)

    channels = {
        "north_vertical": [snap(west_x + width), north_y, east_x, snap(north_y + height)],
        "middle_vertical": [snap(west_x + width), middle_y, east_x, snap(middle_y + height)],
        "upper_horizontal": [west_x, snap(middle_y + height), snap(east_x + width), north_y],
        "lower_horizontal": [west_x, snap(south_y + height), snap(east_x + width), middle_y],
        "notch_vertical": [snap(west_x + width), south_y, east_x, notch[3]],
    }

    return {
        "partition_size": [width, height],
        "west_pins": west_pins,
        "macro_size": [macro_width, macro_height],
        "die": die,
        "core": core,
        "notch": notch,
        "top_core": top_core,
        "corner": [corner_x, corner_y],
        "partitions": partitions,
        "macros": slots,
        "channels": channels,
        "header_band": [core[0], snap(north_y + height), core[2], core[3]],
    }


def tcl_list(values):
    return "{" + " ".join(f"{v:g}" if isinstance(v, float) else str(v) for v in values) + "}"


def emit(fp):
    notch = fp["notch"]
    top_core = fp["top_core"]
    line_step_x = LINE_PIN_STEP * VERTICAL_PITCH / 2
    line_step_y = LINE_PIN_STEP * HORIZONTAL_PITCH / 2
    west_step = WEST_PIN_STEP * HORIZONTAL_PITCH
    out = []
    add = out.append

    add("# Top-level floorplan, written by floorplan/rsd_top.py")
    add("")
    add("set block [ord::get_db_block]")
    add("set tech [[ord::get_db] getTech]")
    add("")

    add("# Place a macro exactly, since the macro placer moves it to the tracks")
    add("proc place_at {name x y orient} {")
    add("  set inst [[ord::get_db_block] findInst $name]")
    add("  $inst setOrient $orient")
    add("  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]")
    add("  $inst setPlacementStatus FIRM")
    add("  puts \"floorplan: $name at $x $y $orient\"")
    add("}")
    add("")
    add("# Place the partitions")
    add(f"set partitions [lsort -dictionary [lmap cell [get_cells -hierarchical -filter \"ref_name == {PARTITION}\"] {{get_full_name $cell}}]]")
    add("if {[llength $partitions] != 4} {")
    add(f"  error \"floorplan: found [llength $partitions] instances of {PARTITION}, not 4\"")
    add("}")
    slots = " ".join(tcl_list([w["origin"][0], w["origin"][1], w["orient"]]) for w in fp["partitions"].values())
    add(f"set slots {{{slots}}}")
    add("foreach partition $partitions slot $slots {")
    add("  lassign $slot x y orient")
    add("  place_at $partition $x $y $orient")
    add("}")
    add("")

    add("# Place the reference macros as two facing pairs")
    add(f"set references [lsort -dictionary [lmap cell [get_cells -hierarchical -filter \"ref_name == {REFERENCE}\"] {{get_full_name $cell}}]]")
    add("if {[llength $references] != 4} {")
    add(f"  error \"floorplan: found [llength $references] instances of {REFERENCE}, not 4\"")
    add("}")
    add(f"set slots {{{' '.join(tcl_list(s) for s in fp['macros'])}}}")
    add("foreach reference $references slot $slots {")
    add("  lassign $slot x y orient")
    add("  place_at $reference $x $y $orient")
    add("}")
    add("")

    # Unturned, a reference macro has its pins on its south edge
    add("# Keep cells off the reference macros, wider on the pin edge, so that the pin nets have room")
    macro_width, macro_height = fp["macro_size"]
    keep_outs = []
    for x, y, orient in fp["macros"]:
        south, north = (MACRO_PIN_HALO, MACRO_HALO) if orient == "R0" else (MACRO_HALO, MACRO_PIN_HALO)
        keep_outs.append([snap(x - MACRO_HALO), snap(y - south), snap(x + macro_width + MACRO_HALO),
                          snap(y + macro_height + north)])
    add(f"foreach box {{{' '.join(tcl_list(b) for b in keep_outs)}}} {{")
    add("  odb::dbBlockage_create $block {*}[lmap value $box {ord::microns_to_dbu $value}]")
    add("}")
    add("")

    add("# Keep the notch free of cells and wires")
    add(f"set notch {tcl_list(notch)}")
    add("set notch_dbu [lmap value $notch {ord::microns_to_dbu $value}]")
    add("set blockage [odb::dbBlockage_create $block {*}$notch_dbu]")
    add("foreach layer [$tech getLayers] {")
    add("  if {[$layer getType] in {ROUTING CUT}} {")
    add("    odb::dbObstruction_create $block $layer {*}$notch_dbu")
    add("  }")
    add("}")
    add("")

    add("# Remove rows in the notch, the header band and the vertical gaps that no grid strap reaches")
    # Keep the rows a halo clear of the notch, whose blockages would cut off their rails
    notch_halo = [notch[0] - ROW_HALO, notch[1], notch[2], notch[3] + ROW_HALO]
    cut_boxes = [notch_halo, fp["channels"]["north_vertical"], fp["channels"]["notch_vertical"], fp["header_band"]]
    add(f"set row_cuts {{{' '.join(tcl_list(b) for b in cut_boxes)}}}")
    add("proc cut_rows_in {block box_dbu} {")
    add("  lassign $box_dbu cut_x0 cut_y0 cut_x1 cut_y1")
    add("  foreach row [$block getRows] {")
    add("    set box [$row getBBox]")
    add("    set row_x0 [$box xMin]")
    add("    set row_x1 [$box xMax]")
    add("    set row_y0 [$box yMin]")
    add("    set row_y1 [$box yMax]")
    add("    if {$row_y1 <= $cut_y0 || $row_y0 >= $cut_y1 || $row_x1 <= $cut_x0 || $row_x0 >= $cut_x1} {")
    add("      continue")
    add("    }")
    add("    set site [$row getSite]")
    add("    set site_width [$site getWidth]")
    add("    set name [$row getName]")
    add("    set orient [$row getOrient]")
    add("    odb::dbRow_destroy $row")
    add("    set pieces {}")
    add("    if {$row_x0 < $cut_x0} {")
    add("      lappend pieces [list $row_x0 [expr {($cut_x0 - $row_x0) / $site_width}]]")
    add("    }")
    add("    if {$row_x1 > $cut_x1} {")
    add("      set start [expr {$row_x0 + (($cut_x1 - $row_x0 + $site_width - 1) / $site_width) * $site_width}]")
    add("      lappend pieces [list $start [expr {($row_x1 - $start) / $site_width}]]")
    add("    }")
    add("    set index 0")
    add("    foreach piece $pieces {")
    add("      lassign $piece start count")
    add("      if {$count > 0} {")
    add("        odb::dbRow_create $block ${name}_$index $site $start $row_y0 $orient HORIZONTAL $count $site_width")
    add("      }")
    add("      incr index")
    add("    }")
    add("  }")
    add("}")
    add("foreach box $row_cuts {")
    add("  cut_rows_in $block [lmap value $box {ord::microns_to_dbu $value}]")
    add("}")
    add("")

    add("# Place the line pins on the notch edges next to the corner X")
    add("proc place_line_pins {line side start step} {")
    add("  set ports {}")
    add(f"  foreach name {{{' '.join(LINE_PORTS)}}} {{")
    add("    foreach port [get_ports dm${line}_$name*] {")
    add("      lappend ports [get_full_name $port]")
    add("    }")
    add("  }")
    add("  set position $start")
    add("  foreach port [lsort -dictionary $ports] {")
    add("    if {$side eq \"north\"} {")
    add(f"      place_pin -pin_name $port -layer Metal4 -location [list $position [expr {{$::notch_top + 1.0}}]] -pin_size {{0.2 1.0}}")
    add("      set position [expr {$position + $step}]")
    add("    } else {")
    add(f"      place_pin -pin_name $port -layer Metal3 -location [list [expr {{$::notch_west - 1.0}}] $position] -pin_size {{1.0 0.2}}")
    add("      set position [expr {$position - $step}]")
    add("    }")
    add("  }")
    add("  return $position")
    add("}")
    north_start = snap(round((notch[0] + LINE_PIN_START) / VERTICAL_PITCH) * VERTICAL_PITCH)
    west_start = snap(round((notch[3] - LINE_PIN_START) / HORIZONTAL_PITCH) * HORIZONTAL_PITCH)
    add(f"set ::notch_top {notch[3]:g}")
    add(f"set ::notch_west {notch[0]:g}")
    add(f"set position [place_line_pins 0 north {north_start:g} {line_step_x:g}]")
    add(f"place_line_pins 1 north [expr {{$position + {line_step_x:g}}}] {line_step_x:g}")
    add(f"set position [place_line_pins 2 west {west_start:g} {line_step_y:g}]")
    add(f"place_line_pins 3 west [expr {{$position - {line_step_y:g}}}] {line_step_y:g}")
    add("")

    add("# Place the APB, framer, clock and test pins on the west edge of the top core")
    add("set west_ports {}")
    for label, patterns in WEST_GROUPS:
        add(f"# {label.capitalize()}")
        add(f"foreach pattern {{{' '.join(patterns)}}} {{")
        add("  foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {")
        add("    lappend west_ports $port")
        add("  }")
        add("}")
    west_top = snap(round((top_core[3] - 20.0) / HORIZONTAL_PITCH) * HORIZONTAL_PITCH)
    add(f"set position {west_top:g}")
    add("foreach port $west_ports {")
    add(f"  place_pin -pin_name $port -layer Metal3 -location [list {fp['die'][0] + 0.5:g} $position] -pin_size {{1.0 0.2}}")
    add(f"  set position [expr {{$position - {west_step:g}}}]")
    add("}")
    add(f"if {{$position < {top_core[1]:g}}} {{")
    add("  error \"floorplan: the west pins run below the top core\"")
    add("}")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the top-level floorplan")
    parser.add_argument("--line-lef", required=True, help="abstract of the line partition")
    parser.add_argument("--macro-lef", required=True, help="abstract of the reference macro")
    parser.add_argument("--out", required=True, help="build folder")
    args = parser.parse_args()

    fp = plan(args.line_lef, args.macro_lef)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    print(f"floorplan: partition {fp['partition_size'][0]:g} x {fp['partition_size'][1]:g} um from {args.line_lef}")
    (out / "floorplan.tcl").write_text(emit(fp))
    die, core = fp["die"], fp["core"]
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = {' '.join(f'{v:g}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:g}' for v in core)}\n")
    (out / "floorplan.json").write_text(json.dumps(fp, indent=2) + "\n")

    print(f"floorplan: die {die[2] - die[0]:g} x {die[3] - die[1]:g} um, core {core}, west margin "
          f"{core[0]:g} um for {fp['west_pins']} partition pins on the west edge")
    for name, where in fp["partitions"].items():
        print(f"floorplan: {name} at {where['origin']} {where['orient']}")
    for name, box in fp["channels"].items():
        size = min(box[2] - box[0], box[3] - box[1])
        print(f"floorplan: channel {name} {size:g} um")
    print(f"floorplan: notch {fp['notch']}, corner X at {fp['corner']}")
    print(f"floorplan: wrote {out / 'floorplan.tcl'}, floorplan.mk and floorplan.json")


if __name__ == "__main__":
    main()
