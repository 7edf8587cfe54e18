#!/usr/bin/env python3
"""Line partition floorplan."""

import argparse
import fnmatch
import math
import os
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MANUFACTURING_GRID = 0.005

BANK = "RM_IHPSG13_1P_512x64_c2_bm_bist"
BUFFER = "RM_IHPSG13_2P_512x16_c2_bm_bist"

TARGET_UTILIZATION = 0.53
PLAN_ASPECT = 1650.0 / 1060.0

# The outline was fixed at RTL freeze from the first placed partition (specification, Floorplan):
# die 1,618.56 x 1,020.60 um. Later RTL changes keep it, and the synthesized area only has to fit
# it at no more than MAX_UTILIZATION, one point above the target that sized it.
FROZEN_CORE_WIDTH = 1608.96
FROZEN_CORE_HEIGHT = 1005.48
MAX_UTILIZATION = 0.54

# Core inset from the die edge, two rows and ten sites
CORE_INSET_X = 10 * SITE_WIDTH
CORE_INSET_Y = 2 * ROW_HEIGHT

# Keep-outs round each macro: wider on the pin edge for pin access
HALO_PIN_EDGE = 15.0
HALO_OTHER = 10.0

# Pin window round the north-west corner: the west end of the north edge and
# the north end of the west edge, each segment starting 20 um from the corner
NORTH_START = 20.0
NORTH_LENGTH = 80.0
WEST_START = 20.0
WEST_LENGTH = 200.0
WINDOW_TO_MACRO = 10.0

# Port groups and their window segment. In the top the byte stream and the
# verdicts come from the ingress and detector at the top core's corner X, and
# every other group goes to the west: the register file, the merge and the
# clock, reset and test pins on the die's west edge.
PORT_GROUPS = [
    ("byte stream", ["in_*"], "north"),
    ("verdicts", ["vd_*"], "north"),
    ("clock and reset", ["clk", "rst_n"], "west"),
    ("decoded stream", ["out_*"], "west"),
    ("configuration", ["cfg_*"], "west"),
    ("events", ["ev_*"], "west"),
    ("test", ["test_mode", "scan_*", "mbist_*"], "west"),
]

# Least band of logic between the macro rows, and least gap between the banks
LEAST_BAND = 300.0
LEAST_BANK_GAP = 40.0


def macro_folders():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.environ.get("PDK_ROOT", "/opt/pdk")
    return [Path(flow, "platforms/ihp-sg13g2/lef"), Path(kit, "ihp-sg13g2/libs.ref/sg13g2_sram/lef")]


def macro_size(master):
    for folder in macro_folders():
        lef = folder / f"{master}.lef"
        if lef.exists():
            text = lef.read_text()
            match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(master), text, re.S)
            if not match:
                sys.exit(f"error: no SIZE for {master} in {lef}")
            width, height = float(match.group(1)), float(match.group(2))
            pins = re.findall(r"USE SIGNAL.*?RECT\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+([\d.]+)", text, re.S)
            if pins and all(float(low) == 0.0 for low, _ in pins):
                return width, height, "bottom"
            if pins and all(abs(float(high) - height) < 1e-3 for _, high in pins):
                return width, height, "top"
            sys.exit(f"error: the signal pins of {master} are not all on its bottom or its top edge")
    sys.exit(f"error: no LEF for {master} in " + ", ".join(map(str, macro_folders())))


def facing(pin_edge, direction):
    """The orientation that turns a macro's pin edge to face north or south, by mirroring alone."""
    if direction == "north":
        return "MX" if pin_edge == "bottom" else "R0"
    return "R0" if pin_edge == "bottom" else "MX"


def synthesized_area(report):
    match = re.search(r"^area\s+([\d.]+)", Path(report).read_text(), re.M)
    if not match:
        sys.exit(f"error: no area line in {report}")
    return float(match.group(1))


def port_side(name):
    """The window segment of a port, by its group; None if no group takes it."""
    base = name.split("[")[0]
    for _group, patterns, side in PORT_GROUPS:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return side
    return None


def west_window(die_top):
    """Lowest and highest y of the west segment."""
    return (die_top - WEST_START - WEST_LENGTH, die_top - WEST_START)


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def grid(value):
    return round(round(value / MANUFACTURING_GRID) * MANUFACTURING_GRID, 3)


def plan(area):
    bank_width, bank_height, bank_pin_edge = macro_size(BANK)
    buffer_width, buffer_height, buffer_pin_edge = macro_size(BUFFER)

    # The frozen core, which must hold the macros and the area at no more than MAX_UTILIZATION.
    # The core that the target utilization would give at the plan's aspect ratio is printed
    # beside it.
    core_area = area / TARGET_UTILIZATION
    least_width = 2 * bank_width + LEAST_BANK_GAP
    least_width = max(least_width, NORTH_START + NORTH_LENGTH + WINDOW_TO_MACRO + HALO_OTHER
                      + bank_width + 2 * HALO_OTHER + buffer_width)
    sized_width = snap_up(max(math.sqrt(core_area * PLAN_ASPECT), least_width), SITE_WIDTH)
    least_height = bank_height + buffer_height + LEAST_BAND
    sized_height = snap_up(max(core_area / sized_width, least_height), ROW_HEIGHT)
    core_width, core_height = FROZEN_CORE_WIDTH, FROZEN_CORE_HEIGHT
    if core_width < least_width or core_height < least_height:
        sys.exit(f"error: the frozen core {core_width} x {core_height} um does not hold the macros "
                 f"({least_width:.2f} x {least_height:.2f} um)")
    if area / (core_width * core_height) > MAX_UTILIZATION:
        sys.exit(f"error: synthesized area {area:.0f} um2 fills {100 * area / (core_width * core_height):.1f}% "
                 f"of the frozen core, above {100 * MAX_UTILIZATION:.0f}%")

    core = (CORE_INSET_X, CORE_INSET_Y, CORE_INSET_X + core_width, CORE_INSET_Y + core_height)
    die = (0.0, 0.0, core[2] + CORE_INSET_X, core[3] + CORE_INSET_Y)

    # Banks on the south edge, mirrored so that their pins face north
    south = core[1]
    banks = [
        ("bank", 0, core[0], south, facing(bank_pin_edge, "north"), bank_width, bank_height, bank_pin_edge),
        ("bank", 1, snap_down(core[2] - bank_width, SITE_WIDTH), south, facing(bank_pin_edge, "north"),
         bank_width, bank_height, bank_pin_edge),
    ]

    # Tag store beside the pin window and codeword buffer at the east end, pins facing south
    north_window = (NORTH_START, NORTH_START + NORTH_LENGTH)
    tag_x = snap_up(north_window[1] + WINDOW_TO_MACRO + HALO_OTHER, SITE_WIDTH)
    tag_y = snap_down(core[3] - bank_height, ROW_HEIGHT / 2)
    buffer_x = snap_down(core[2] - buffer_width, SITE_WIDTH)
    buffer_y = snap_down(core[3] - buffer_height, ROW_HEIGHT / 2)
    north = [
        ("tag", 0, tag_x, tag_y, facing(bank_pin_edge, "south"), bank_width, bank_height, bank_pin_edge),
        ("buffer", 0, buffer_x, buffer_y, facing(buffer_pin_edge, "south"), buffer_width, buffer_height,
         buffer_pin_edge),
    ]
    if buffer_x - (tag_x + bank_width) < 2 * HALO_OTHER:
        sys.exit("error: the tag store and the codeword buffer overlap")

    return {
        "area": area,
        "core": core,
        "die": die,
        "utilization": area / (core_width * core_height),
        "sized_core": (sized_width, sized_height),
        "macros": banks + north,
        "north_window": north_window,
        "west_window": west_window(die[3]),
    }


def halo(orientation, pin_edge="bottom"):
    """Left, bottom, right and top keep-out of a macro in this orientation."""
    pins_north = (orientation == "MX") == (pin_edge == "bottom")
    if pins_north:
        return (HALO_OTHER, HALO_OTHER, HALO_OTHER, HALO_PIN_EDGE)
    return (HALO_OTHER, HALO_PIN_EDGE, HALO_OTHER, HALO_OTHER)


def write_tcl(floor, path):
    core, die = floor["core"], floor["die"]
    lines = [
        "# Line partition floorplan, written by floorplan/rsd_line.py",
        "",
        "# Outline",
        f"initialize_floorplan -die_area {{{' '.join(f'{v:.3f}' for v in die)}}} "
        f"-core_area {{{' '.join(f'{v:.3f}' for v in core)}}} -site CoreSite",
        "source $::env(MAKE_TRACKS)",
        "",
        "# Find the macros by master",
        "set block [ord::get_db_block]",
        "set banks {}",
        "set tags {}",
        "set buffers {}",
        "foreach inst [$block getInsts] {",
        "  set master [[$inst getMaster] getName]",
        f"  if {{$master eq \"{BUFFER}\"}} {{",
        "    lappend buffers $inst",
        f"  }} elseif {{$master eq \"{BANK}\"}} {{",
        "    if {[string match -nocase *tag* [$inst getName]]} {",
        "      lappend tags $inst",
        "    } else {",
        "      lappend banks $inst",
        "    }",
        "  }",
        "}",
        "set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]",
        "if {[llength $banks] != 2 || [llength $tags] != 1 || [llength $buffers] != 1} {",
        "  error \"floorplan: expected two banks, one tag store and one codeword buffer, found "
        "[llength $banks], [llength $tags] and [llength $buffers]\"",
        "}",
        "",
    ]
    names = {"bank": "[lindex $banks {index}]", "tag": "[lindex $tags 0]", "buffer": "[lindex $buffers 0]"}
    lines.append("# Place the macros")
    for kind, index, x, y, orientation, width, height, pin_edge in floor["macros"]:
        inst = names[kind].format(index=index)
        lines.append(f"place_macro -macro_name [{inst} getName] -location {{{grid(x):.3f} {grid(y):.3f}}} "
                     f"-orientation {orientation} -exact")
    lines.append("")
    lines.append("# Keep-outs round the macros")
    lines.append("proc keep_out {block box} {")
    lines.append("  set dbu [$block getDbUnitsPerMicron]")
    lines.append("  odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]")
    lines.append("}")
    for kind, index, x, y, orientation, width, height, pin_edge in floor["macros"]:
        inst = names[kind].format(index=index)
        left, bottom, right, top = halo(orientation, pin_edge)
        lines.append(f"set_macro_halo -macro_name [{inst} getName] -halo {{{left} {bottom} {right} {top}}}")
        box = (max(core[0], x - left), max(core[1], y - bottom),
               min(core[2], x + width + right), min(core[3], y + height + top))
        lines.append(f"keep_out $block {{{' '.join(f'{v:.3f}' for v in box)}}}")
    bank_west, bank_east = floor["macros"][0], floor["macros"][1]
    gap = (bank_west[2] + bank_west[5], bank_west[3], bank_east[2], bank_west[3] + bank_west[6])
    lines.append("")
    lines.append("# Close the channel between the banks, whose mouth global routing cannot serve")
    lines.append(f"keep_out $block {{{' '.join(f'{v:.3f}' for v in gap)}}}")
    lines.append("")
    lines.append("# Sort the signal pins into the two segments of the corner window by port group")
    groups = " ".join(f"{{{pattern} {side}}}" for _group, patterns, side in PORT_GROUPS for pattern in patterns)
    lines.append(f"set port_groups {{{groups}}}")
    lines.append("set window {north {} west {}}")
    lines.append("foreach term [$block getBTerms] {")
    lines.append("  if {[$term getSigType] in {POWER GROUND}} {")
    lines.append("    continue")
    lines.append("  }")
    lines.append("  set name [$term getName]")
    lines.append("  set base [lindex [split $name \\[] 0]")
    lines.append("  set side {}")
    lines.append("  foreach group $port_groups {")
    lines.append("    lassign $group pattern group_side")
    lines.append("    if {$side eq {} && [string match $pattern $base]} {")
    lines.append("      set side $group_side")
    lines.append("    }")
    lines.append("  }")
    lines.append("  if {$side eq {}} {")
    lines.append("    error \"floorplan: port $name belongs to no port group\"")
    lines.append("  }")
    lines.append("  dict lappend window $side $name")
    lines.append("}")
    north_start, north_end = floor["north_window"]
    west_low, west_high = floor["west_window"]
    lines.append(f"set_io_pin_constraint -region top:{north_start:.2f}-{north_end:.2f} -pin_names [dict get $window north]")
    lines.append(f"set_io_pin_constraint -region left:{west_low:.2f}-{west_high:.2f} -pin_names [dict get $window west]")
    lines.append("puts \"floorplan: [llength [dict get $window north]] pins on the north edge, "
                 "[llength [dict get $window west]] on the west edge\"")
    lines.append("")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth-report", required=True, help="results report of synthesis, with its area line")
    parser.add_argument("--out", required=True, help="floorplan script to write")
    args = parser.parse_args()

    floor = plan(synthesized_area(args.synth_report))
    write_tcl(floor, args.out)
    die = floor["die"]
    north, west = floor["north_window"], floor["west_window"]
    print(f"floorplan: synthesized area {floor['area']:.0f} um2, die {die[2]:.2f} x {die[3]:.2f} um, "
          f"utilization {100 * floor['utilization']:.1f}% of the core, pin window x = {north[0]:.0f} to "
          f"{north[1]:.0f} um on the north edge and y = {west[0]:.2f} to {west[1]:.2f} um on the west edge")
    sized = floor["sized_core"]
    print(f"floorplan: frozen core {FROZEN_CORE_WIDTH:.2f} x {FROZEN_CORE_HEIGHT:.2f} um; "
          f"{100 * TARGET_UTILIZATION:.0f}% would size it {sized[0]:.2f} x {sized[1]:.2f} um")


if __name__ == "__main__":
    main()
