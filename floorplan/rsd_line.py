#!/usr/bin/env python3
"""Line partition floorplan."""

import argparse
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

# Core inset from the die edge, two rows and ten sites
CORE_INSET_X = 10 * SITE_WIDTH
CORE_INSET_Y = 2 * ROW_HEIGHT

# Keep-outs round each macro: wider on the pin edge for pin access
HALO_PIN_EDGE = 15.0
HALO_OTHER = 10.0

# Pin window at the west end of the north edge
WINDOW_START = 20.0
WINDOW_LENGTH = 240.0
WINDOW_TO_MACRO = 10.0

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


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def grid(value):
    return round(round(value / MANUFACTURING_GRID) * MANUFACTURING_GRID, 3)


def plan(area):
    bank_width, bank_height, bank_pin_edge = macro_size(BANK)
    buffer_width, buffer_height, buffer_pin_edge = macro_size(BUFFER)

    # Size the core for the target utilization, at the plan's aspect ratio
    core_area = area / TARGET_UTILIZATION
    least_width = 2 * bank_width + LEAST_BANK_GAP
    least_width = max(least_width, WINDOW_START + WINDOW_LENGTH + WINDOW_TO_MACRO + HALO_OTHER
                      + bank_width + 2 * HALO_OTHER + buffer_width)
    core_width = snap_up(max(math.sqrt(core_area * PLAN_ASPECT), least_width), SITE_WIDTH)
    least_height = bank_height + buffer_height + LEAST_BAND
    core_height = snap_up(max(core_area / core_width, least_height), ROW_HEIGHT)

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
    window = (WINDOW_START, WINDOW_START + WINDOW_LENGTH)
    tag_x = snap_up(window[1] + WINDOW_TO_MACRO + HALO_OTHER, SITE_WIDTH)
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
        "macros": banks + north,
        "window": window,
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
    lines.append("# Every signal pin in the window beside the tag store")
    start, end = floor["window"]
    lines.append("set signal_ports {}")
    lines.append("foreach term [$block getBTerms] {")
    lines.append("  if {[$term getSigType] ni {POWER GROUND}} {")
    lines.append("    lappend signal_ports [$term getName]")
    lines.append("  }")
    lines.append("}")
    lines.append(f"set_io_pin_constraint -region top:{start:.2f}-{end:.2f} -pin_names $signal_ports")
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
    print(f"floorplan: synthesized area {floor['area']:.0f} um2, die {die[2]:.2f} x {die[3]:.2f} um, "
          f"utilization {100 * floor['utilization']:.1f}% of the core, pin window {floor['window'][0]:.0f} "
          f"to {floor['window'][1]:.0f} um on the north edge")


if __name__ == "__main__":
    main()
