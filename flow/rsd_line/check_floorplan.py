#!/usr/bin/env python3
"""Floorplan and scan checks of the placed line partition."""

import argparse
import os
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(PROJECT / "floorplan"))
import rsd_line as plan  # noqa: E402

# Placed utilization: the floorplan aims at 53%, and scan flops and the
# placer's repairs add three to six points
UTILIZATION_BAND = (50.0, 60.0)
CHAIN_COUNT = 4
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYERS = {"Metal3", "Metal4"}
BUFFERS = {re.compile(r"^sg13g2_(buf|dlygate)"): ("X", 0), re.compile(r"^sg13g2_inv_"): ("Y", 1)}


class Fault(Exception):
    pass


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise Fault(f"the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                               text).groups()]

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient)
        elif entry.strip():
            name = entry.split()[1]
            raise Fault(f"component {name} is not placed")

    pins = {}
    for entry in section(text, "PINS").split(";\n"):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not head:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        pins[head.group(1)] = {
            "net": head.group(2),
            "use": use.group(1) if use else "SIGNAL",
            "layers": [(layer, [float(v) / units for v in box]) for layer, *box in layers],
            "place": (float(place.group(1)) / units, float(place.group(2)) / units, place.group(3)) if place else None,
        }

    nets = {}
    routed_layers = set()
    for entry in section(text, "NETS").split(";\n"):
        head = re.search(r"-\s+(\S+)", entry)
        if not head:
            continue
        nets[head.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "routed_layers": routed_layers}


def pin_box(pin):
    x, y, orient = pin["place"]
    boxes = []
    for layer, (x1, y1, x2, y2) in pin["layers"]:
        if orient in ("N", "FN"):
            boxes.append((layer, (x + x1, y + y1, x + x2, y + y2)))
        elif orient in ("S", "FS"):
            boxes.append((layer, (x - x2, y - y2, x - x1, y - y1)))
        else:
            boxes.append((layer, (x - y2, y + x1, x - y1, y + x2)))
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(layout, sizes, core):
    area = 0.0
    for name, (master, *_rest) in layout["components"].items():
        if master not in sizes:
            raise Fault(f"no LEF size for {master} of {name}")
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        width, height = sizes[master]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    low, high = UTILIZATION_BAND
    print(f"check_floorplan: utilization {utilization:.1f}% of the core, band {low:.0f}% to {high:.0f}%")
    if not low <= utilization <= high:
        raise Fault(f"utilization {utilization:.1f}% lies outside {low:.0f}% to {high:.0f}%")


def macros(layout, sizes):
    found = {}
    for name, (master, x, y, orient) in layout["components"].items():
        if master == plan.BUFFER:
            kind = "buffer"
        elif master == plan.BANK:
            kind = "tag" if "tag" in name.lower() else "bank"
        else:
            continue
        width, height = sizes[master]
        found.setdefault(kind, []).append((name, orient, (x, y, x + width, y + height)))
    counts = {kind: len(found.get(kind, [])) for kind in ("bank", "tag", "buffer")}
    if counts != {"bank": 2, "tag": 1, "buffer": 1}:
        raise Fault(f"expected two banks, one tag store and one codeword buffer, found {counts}")
    return found


def check_macros(found, core):
    faults = []
    edge = plan.ROW_HEIGHT
    for name, orient, box in found["bank"]:
        if orient != "FS":
            faults.append(f"bank {name} stands {orient}; it must be mirrored (MX, DEF FS) so that its pins face north")
        if abs(box[1] - core[1]) > edge:
            faults.append(f"bank {name} is not on the south edge of the core")
    for kind in ("tag", "buffer"):
        for name, orient, box in found[kind]:
            if orient != "N":
                faults.append(f"{kind} {name} stands {orient}; it must be unturned (R0, DEF N) with its pins facing south")
            if abs(core[3] - box[3]) > edge:
                faults.append(f"{kind} {name} is not on the north edge of the core")
    print(f"check_floorplan: macro orientations and edges checked on {sum(len(v) for v in found.values())} macros")
    return faults


def check_keep_outs(layout, sizes, found, core):
    keep_outs = []
    for kind, entries in found.items():
        for name, orient, (x1, y1, x2, y2) in entries:
            left, bottom, right, top = plan.halo("MX" if orient == "FS" else "R0")
            keep_outs.append((name, (max(core[0], x1 - left), max(core[1], y1 - bottom),
                                     min(core[2], x2 + right), min(core[3], y2 + top))))
    faults = []
    for name, (master, x, y, orient) in layout["components"].items():
        if master in (plan.BANK, plan.BUFFER):
            continue
        width, height = sizes[master]
        for macro, box in keep_outs:
            if overlaps((x, y, x + width, y + height), box):
                faults.append(f"cell {name} lies in the keep-out of {macro}")
    print(f"check_floorplan: keep-outs of {len(keep_outs)} macros checked")
    return faults[:20]


def check_pins(layout, found):
    die = layout["die"]
    north_low, north_high = plan.NORTH_START, plan.NORTH_START + plan.NORTH_LENGTH
    west_low, west_high = plan.west_window(die[3])
    tag_west = found["tag"][0][2][0]
    faults = []
    counts = {"north": 0, "west": 0}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["place"]:
            faults.append(f"pin {name} is not placed")
            continue
        side = plan.port_side(name)
        if side is None:
            faults.append(f"pin {name} belongs to no port group")
        for layer, (x1, y1, x2, y2) in pin_box(pin):
            if abs(y2 - die[3]) <= 0.01:
                edge = "north"
                if x1 < north_low or x2 > north_high:
                    faults.append(f"pin {name} at x = {x1:.2f} um lies outside the window's north segment, "
                                  f"{north_low:.0f} to {north_high:.0f} um")
                elif x2 > tag_west:
                    faults.append(f"pin {name} lies over the tag store")
            elif abs(x1 - die[0]) <= 0.01:
                edge = "west"
                if y1 < west_low or y2 > west_high:
                    faults.append(f"pin {name} at y = {y1:.2f} um lies outside the window's west segment, "
                                  f"{west_low:.2f} to {west_high:.2f} um")
            else:
                faults.append(f"pin {name} is on neither the north nor the west edge")
                continue
            counts[edge] += 1
            if side is not None and edge != side:
                faults.append(f"pin {name} is on the {edge} edge, and its group belongs on the {side} edge")
            if layer not in PIN_LAYERS:
                faults.append(f"pin {name} is on {layer}, not on Metal3 or Metal4")
    print(f"check_floorplan: {counts['north']} signal pins on the north edge and {counts['west']} on the west "
          f"edge checked against the corner window")
    if not sum(counts.values()):
        faults.append("the DEF has no signal pins")
    return faults


def check_scan(layout):
    components, nets = layout["components"], layout["nets"]
    pin_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
    scan_flops = {name for name, (master, *_rest) in components.items() if re.match(r"sg13g2_sdf", master)}

    def next_stop(net, chain):
        """The scan flop or scan output that the net reaches through buffers and inverter pairs."""
        queue, seen = [(net, 0)], set()
        while queue:
            net, parity = queue.pop(0)
            for inst, pin in nets.get(net, []):
                if parity == 0 and inst == "PIN" and pin == f"scan_out[{chain}]":
                    return "out"
                if parity == 0 and pin == "SCD" and inst in scan_flops:
                    return inst
            for inst, pin in nets.get(net, []):
                if inst == "PIN" or pin != "A" or inst in seen:
                    continue
                for pattern, (output, inverts) in BUFFERS.items():
                    if pattern.match(components[inst][0]):
                        seen.add(inst)
                        queue.append((pin_net.get((inst, output)), parity ^ inverts))
        return None

    faults = []
    lengths = []
    chained = set()
    for chain in range(CHAIN_COUNT):
        net = layout["pins"].get(f"scan_in[{chain}]", {}).get("net")
        length = 0
        while net is not None:
            stop = next_stop(net, chain)
            if stop is None:
                faults.append(f"scan chain {chain} breaks after {length} flops")
                break
            if stop == "out":
                break
            if stop in chained:
                faults.append(f"scan chain {chain} meets flop {stop} a second time")
                break
            chained.add(stop)
            length += 1
            net = pin_net.get((stop, "Q"))
        else:
            faults.append(f"scan chain {chain} has no scan_in[{chain}] port")
        lengths.append(length)
    unchained = scan_flops - chained
    plain = [name for name, (master, *_rest) in components.items() if re.match(r"sg13g2_df", master)]
    print(f"check_floorplan: scan chains of {lengths} flops, {len(unchained)} scan flops and {len(plain)} plain flops outside")
    if unchained:
        faults.append(f"{len(unchained)} scan flops are in no chain, such as {sorted(unchained)[0]}")
    if plain:
        faults.append(f"{len(plain)} flops are not scan flops, such as {sorted(plain)[0]}")
    if lengths and min(lengths) == 0:
        faults.append(f"only {sum(1 for n in lengths if n)} of {CHAIN_COUNT} chains hold flops")
    elif lengths and max(lengths) - min(lengths) > max(2, max(lengths) // 20):
        faults.append(f"scan chains are unbalanced: {lengths}")
    return faults


def check_layers(layout, settings, fastroute):
    faults = []
    text = Path(settings).read_text()
    top = re.search(r"^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", text, re.M)
    if not top:
        faults.append(f"{settings} sets no MAX_ROUTING_LAYER")
    elif top.group(1) not in SIGNAL_LAYERS:
        faults.append(f"{settings} routes signals up to {top.group(1)}, above Metal5")
    ranges = re.findall(r"set_routing_layers\b.*?-signal\s+(\S+)-(\S+)", Path(fastroute).read_text())
    if not ranges:
        faults.append(f"{fastroute} sets no signal layers")
    for low, high in ranges:
        if high not in SIGNAL_LAYERS or low not in SIGNAL_LAYERS:
            faults.append(f"{fastroute} routes signals on {low} to {high}, outside Metal1 to Metal5")
    for name, pin in layout["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            for layer, _box in pin["layers"]:
                if layer not in SIGNAL_LAYERS:
                    faults.append(f"pin {name} is on {layer}, above Metal5")
    above = sorted(layout["routed_layers"] - set(SIGNAL_LAYERS))
    if above:
        faults.append(f"signal wires on {', '.join(above)}")
    print("check_floorplan: signal layers checked in the settings and the DEF")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed design")
    parser.add_argument("--settings", default=str(PROJECT / "flow/rsd_line/config.mk"))
    parser.add_argument("--fastroute", default=str(PROJECT / "flow/rsd_line/fastroute.tcl"))
    parser.add_argument("--lef", action="append", default=[], help="cell LEFs beside the platform's")
    args = parser.parse_args()

    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = [f"{flow}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"] + args.lef
    faults = []
    try:
        sizes = cell_sizes(lefs)
        for master in (plan.BANK, plan.BUFFER):
            width, height, _edge = plan.macro_size(master)
            sizes[master] = (width, height)
        print(f"check_floorplan: reading {args.def_path}")
        layout = read_def(args.def_path)
        die = layout["die"]
        core = (die[0] + plan.CORE_INSET_X, die[1] + plan.CORE_INSET_Y,
                die[2] - plan.CORE_INSET_X, die[3] - plan.CORE_INSET_Y)
        print(f"check_floorplan: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
              f"{len(layout['components'])} components")
        try:
            check_utilization(layout, sizes, core)
        except Fault as fault:
            faults.append(str(fault))
        found = macros(layout, sizes)
        faults += check_macros(found, core)
        faults += check_keep_outs(layout, sizes, found, core)
        faults += check_pins(layout, found)
        faults += check_scan(layout)
        faults += check_layers(layout, args.settings, args.fastroute)
    except (Fault, OSError, AttributeError, KeyError, ValueError) as error:
        faults.append(f"cannot check: {error!r}")

    for fault in faults:
        print(f"check_floorplan: FAIL {fault}")
    if faults:
        print(f"check_floorplan: {len(faults)} faults")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
