#!/usr/bin/env python3
# Top-level floorplan check

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

PARTITION = "rsd_line"
REFERENCE = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CHANNEL_MAX = 40.0
PIN_REACH = 300.0
# The west margin takes the nets of the partition pins that face it, one a track on Metal2 and
# Metal4 less the global router's adjustments of those layers, beside the top's own pins
EDGE_CLEARANCE = 10.0
VERTICAL_TRACKS_PER_UM = ((1 - 0.3) + (1 - 0.1)) / 0.48
EDGE_TOLERANCE = 2.0
TAPS_PER_NET = 5
TAP_LAYER = "TopMetal2"
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIGNAL_TOP = "Metal5"

# Scan: the partitions carry four chains each, and the top's own flops four more, each on one clock
PARTITION_CHAINS = 4
OWN_CHAIN_CLOCKS = {16: "clk", 17: "clk", 18: "clk", 19: "pclk"}
BUFFERS = {re.compile(r"^sg13g2_(buf|dlygate)"): ("X", 0), re.compile(r"^sg13g2_inv_"): ("Y", 1)}
CLOCK_INPUTS = ("CLK", "A")
DRIVER_PINS = ("X", "Y", "GCLK")
FIRST_STAGE = re.compile(r"sync.*\.meta\b")

# Expected orientation of the partitions, in name order, with their cell of the outline
PARTITION_PLACES = [("north-west", "FS"), ("north-east", "FS"), ("middle east", "N"), ("south-west", "N")]
MIRRORS = {"N", "FS", "FN"}


class CheckError(Exception):
    pass


def section(text, name):
    found = re.search(r"^\s*" + name + r"\s+\d+\s*;(.*?)^\s*END\s+" + name, text, re.S | re.M)
    if not found:
        raise CheckError(f"no {name} section in the DEF")
    return [s.strip() for s in found.group(1).split(";") if s.strip()]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def lef_pins(paths, macro):
    """Signal pin rectangles of a macro, from the last LEF that defines it."""
    pins = None
    for path in paths:
        text = Path(path).read_text()
        found = re.search(r"^MACRO\s+" + re.escape(macro) + r"\b(.*?)^END\s+" + re.escape(macro), text, re.S | re.M)
        if not found:
            continue
        pins = []
        for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", found.group(1), re.S | re.M):
            if re.search(r"USE\s+(POWER|GROUND)", body):
                continue
            for rect in re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", body):
                pins.append((name, tuple(float(v) for v in rect)))
    if not pins:
        raise CheckError(f"no signal pins of {macro} in the LEFs")
    return pins


def placed_rect(rect, x, y, orient, size):
    """A rectangle of a macro's own frame, placed unturned (N) or mirrored about its x axis (FS)."""
    x0, y0, x1, y1 = rect
    if orient == "FS":
        y0, y1 = size[1] - y1, size[1] - y0
    elif orient != "N":
        raise CheckError(f"no rule for pins of a macro placed {orient}")
    return (x + x0, y + y0, x + x1, y + y1)


def settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            values[found.group(1)] = found.group(2)
    return values


def box_of(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError("no UNITS or DIEAREA in the DEF")
    scale = float(units.group(1))
    design = {"die": tuple(int(v) / scale for v in die.groups()), "components": [], "rows": [],
              "placement_blockages": [], "routing_blockages": [], "pins": [], "wires": []}

    for item in section(text, "COMPONENTS"):
        found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item, re.S)
        if not found:
            if "UNPLACED" in item or "+" not in item:
                raise CheckError(f"unplaced component: {item[:60]}")
            raise CheckError(f"unread component: {item[:60]}")
        name, master, _, x, y, orient = found.groups()
        design["components"].append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))

    for row in re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row)
        width = count_x * step_x if count_x > 1 else step_x
        design["rows"].append((x / scale, y / scale, (x + width) / scale, (y + max(step_y, 1)) / scale))

    blockages = re.search(r"^\s*BLOCKAGES\s+\d+\s*;(.*?)^\s*END\s+BLOCKAGES", text, re.S | re.M)
    if blockages:
        for item in blockages.group(1).split(";"):
            rects = [tuple(int(v) / scale for v in r) for r in
                     re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)]
            layer = re.search(r"-\s*LAYER\s+(\S+)", item)
            if layer:
                design["routing_blockages"] += [(layer.group(1), r) for r in rects]
            elif re.search(r"-\s*PLACEMENT", item):
                design["placement_blockages"] += rects

    for item in section(text, "PINS"):
        name = item.split()[1].replace("\\", "")
        for port in re.split(r"\+\s*PORT\b", item):
            layers = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\S+\s+\d+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            where = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if layers and not where:
                raise CheckError(f"pin {name} is not placed")
            for layer, x0, y0, x1, y1 in layers:
                px, py = int(where.group(1)), int(where.group(2))
                x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
                if where.group(3) in ("S", "FS"):
                    y0, y1 = -y1, -y0
                if where.group(3) in ("S", "FN"):
                    x0, x1 = -x1, -x0
                design["pins"].append((name, layer, ((px + x0) / scale, (py + y0) / scale,
                                                     (px + x1) / scale, (py + y1) / scale)))

    nets = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.S | re.M)
    design["nets"] = {}
    if nets:
        design["wires"] = re.findall(r"(?:ROUTED|NEW)\s+(\w+)", nets.group(1))
        for item in nets.group(1).split(";"):
            head = re.match(r"\s*-\s+(\S+)(.*)", item, re.S)
            if head:
                design["nets"][head.group(1).replace("\\", "")] = [
                    (inst.replace("\\", ""), pin.replace("\\", ""))
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2).split("+")[0])]
    return design


def chain_settings(config, fault):
    """Clock of each own chain, as the flow stitches it."""
    chains = {}
    for entry in config.get("SCAN_CHAIN_CLOCKS", "").split():
        chain, _, clock = entry.partition(":")
        if not chain.isdigit() or not clock:
            fault(f"SCAN_CHAIN_CLOCKS entry {entry} is not CHAIN:CLOCK")
            continue
        chains[int(chain)] = clock
    if chains != OWN_CHAIN_CLOCKS:
        wanted = " ".join(f"{chain}:{clock}" for chain, clock in OWN_CHAIN_CLOCKS.items())
        fault(f"SCAN_CHAIN_CLOCKS is '{config.get('SCAN_CHAIN_CLOCKS', '')}', not '{wanted}'")
    return chains


def check_scan(design, config, fault, note):
    components = {name: master for name, master, *_rest in design["components"]}
    nets = design["nets"]
    pin_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
    scan_flops = {name for name, master in components.items() if master.startswith("sg13g2_sdf")}
    plain = sorted(name for name, master in components.items() if master.startswith("sg13g2_df"))

    def sinks(net):
        """Loads that the net reaches through buffers and inverter pairs, with their parity."""
        queue, seen, found = [(net, 0)], set(), []
        while queue:
            net, parity = queue.pop(0)
            for inst, pin in nets.get(net, []):
                if inst != "PIN" and pin == "A" and inst not in seen:
                    for pattern, (output, inverts) in BUFFERS.items():
                        if pattern.match(components.get(inst, "")):
                            seen.add(inst)
                            queue.append((pin_net.get((inst, output)), parity ^ inverts))
                            break
                    else:
                        found.append((inst, pin, parity))
                else:
                    found.append((inst, pin, parity))
        return found

    def clock_port(inst):
        """Clock port behind a flop, through buffers, inverters and clock gates."""
        pin = "CLK"
        for _depth in range(64):
            terms = nets.get(pin_net.get((inst, pin)), [])
            ports = [name for owner, name in terms if owner == "PIN"]
            if ports:
                return ports[0]
            drivers = [owner for owner, name in terms if owner != "PIN" and name in DRIVER_PINS]
            if len(drivers) != 1:
                return None
            inst = drivers[0]
            pin = next((name for name in CLOCK_INPUTS if (inst, name) in pin_net), None)
            if pin is None:
                return None
        return None

    # Chains through the partitions
    partitions = sorted(name for name, master in components.items() if master == PARTITION)
    through = 0
    for index, partition in enumerate(partitions):
        for bit in range(PARTITION_CHAINS):
            chain = index * PARTITION_CHAINS + bit
            entry = pin_net.get(("PIN", f"scan_in[{chain}]"))
            leaving = pin_net.get((partition, f"scan_out[{bit}]"))
            if (partition, f"scan_in[{bit}]", 0) not in sinks(entry):
                fault(f"scan_in[{chain}] does not reach {partition}/scan_in[{bit}]")
            elif ("PIN", f"scan_out[{chain}]", 0) not in sinks(leaving):
                fault(f"{partition}/scan_out[{bit}] does not reach scan_out[{chain}]")
            else:
                through += 1
    note(f"{through} scan chains run through the partitions")

    # Own chains: each of one clock, never ending on a synchronizer's first stage
    chain_clocks = chain_settings(config, fault)
    chained = set()
    lengths = {}
    for chain, expected in sorted(chain_clocks.items()):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        members = []
        while True:
            stops = [(inst, pin) for inst, pin, parity in sinks(net) if parity == 0 and
                     ((inst in scan_flops and pin == "SCD") or (inst, pin) == ("PIN", f"scan_out[{chain}]"))]
            if len(stops) != 1:
                fault(f"scan chain {chain} {'breaks' if not stops else 'forks'} after {len(members)} flops")
                break
            inst = stops[0][0]
            if inst == "PIN":
                break
            if inst in chained:
                fault(f"scan chain {chain} meets flop {inst} a second time")
                break
            chained.add(inst)
            members.append(inst)
            net = pin_net.get((inst, "Q"))
        clocks = {}
        for inst in members:
            clocks.setdefault(clock_port(inst), []).append(inst)
        lengths[chain] = len(members)
        if len(clocks) > 1:
            fault(f"scan chain {chain} mixes clocks: " +
                  ", ".join(f"{len(flops)} flops on {clock}" for clock, flops in sorted(clocks.items(), key=str)))
        elif members and expected not in clocks:
            fault(f"scan chain {chain} shifts on {next(iter(clocks))}, and the settings give it {expected}")
        if members and FIRST_STAGE.search(members[-1]):
            fault(f"scan chain {chain} ends on the synchronizer stage {members[-1]}")
        note(f"scan chain {chain}: {len(members)} flops on {'/'.join(str(c) for c in clocks) or 'no clock'}")

    # Every own flop in a chain, and chains of one clock nearly equal
    unchained = sorted(scan_flops - chained)
    if unchained:
        fault(f"{len(unchained)} scan flops are in no chain, such as {unchained[0]}")
    if plain:
        fault(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    for clock in sorted(set(chain_clocks.values())):
        counts = [lengths.get(chain, 0) for chain, owner in chain_clocks.items() if owner == clock]
        if min(counts) == 0:
            fault(f"a scan chain on {clock} holds no flops")
        elif max(counts) - min(counts) > max(2, max(counts) // 20):
            fault(f"scan chains on {clock} are unbalanced: {counts}")
    note(f"{len(chained)} of {len(scan_flops)} own scan flops chained, {len(plain)} plain flops")


def check(def_path, config_path, lef_paths, signoff_path):
    faults = []
    notes = []
    design = read_def(def_path)
    sizes = lef_sizes(lef_paths)
    config = settings(config_path)
    die = design["die"]

    def fault(message):
        faults.append(message)
        print(f"floorplan check: FAULT {message}")

    def note(message):
        notes.append(message)
        print(f"floorplan check: {message}")

    for master in (PARTITION, REFERENCE):
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")

    # Partition orientations and places
    partitions = sorted((c for c in design["components"] if c[1] == PARTITION), key=lambda c: c[0])
    if len(partitions) != 4:
        raise CheckError(f"found {len(partitions)} partitions, not 4")
    boxes = {}
    for (name, master, x, y, orient), (place, expected) in zip(partitions, PARTITION_PLACES):
        boxes[place] = box_of(x, y, orient, sizes[PARTITION])
        if orient != expected:
            fault(f"{name} ({place}) is placed {orient}, not {expected}")
        else:
            note(f"{name} ({place}) at ({x:.2f}, {y:.2f}) {orient}")
    north_west, north_east = boxes["north-west"], boxes["north-east"]
    middle_east, south_west = boxes["middle east"], boxes["south-west"]
    if not (north_west[0] < north_east[0] and north_west[1] > middle_east[1] > south_west[1]
            and abs(north_west[0] - south_west[0]) < 1.0 and abs(north_east[0] - middle_east[0]) < 1.0):
        fault("the partitions do not form the L: north-west, north-east, middle east and south-west")

    # Channels between facing partitions
    channels = {
        "north-west to north-east": north_east[0] - north_west[2],
        "north-east to middle east": north_east[1] - middle_east[3],
    }
    for label, width in channels.items():
        if width > CHANNEL_MAX or width < 0:
            fault(f"channel {label} is {width:.2f} um, not within 0 to {CHANNEL_MAX} um")
        else:
            note(f"channel {label} {width:.2f} um")

    # Reference macros: mirrored at most
    for name, master, x, y, orient in design["components"]:
        if master in (REFERENCE, PARTITION) and orient not in MIRRORS:
            fault(f"{name} is rotated ({orient})")

    # The notch: a placement blockage at the south-east corner, with routing blockages on every layer
    corner = [b for b in design["placement_blockages"]
              if abs(b[2] - die[2]) < 0.01 and abs(b[1] - die[1]) < 0.01]
    if not corner:
        raise CheckError("no placement blockage at the die's south-east corner")
    notch = max(corner, key=lambda b: (b[2] - b[0]) * (b[3] - b[1]))
    note(f"notch ({notch[0]:.2f}, {notch[1]:.2f}) - ({notch[2]:.2f}, {notch[3]:.2f})")
    if notch[2] - notch[0] < 0.9 * sizes[PARTITION][0] or notch[3] - notch[1] < 0.9 * sizes[PARTITION][1]:
        fault("the notch is smaller than a partition cell")
    for layer in ROUTING_LAYERS:
        if not any(l == layer and b[0] <= notch[0] + 0.01 and b[1] <= notch[1] + 0.01
                   and b[2] >= notch[2] - 0.01 and b[3] >= notch[3] - 0.01
                   for l, b in design["routing_blockages"]):
            fault(f"no routing blockage over the notch on {layer}")
    rows_in_notch = [r for r in design["rows"] if overlaps(r, notch)]
    if rows_in_notch:
        fault(f"{len(rows_in_notch)} rows reach into the notch")
    cells_in_notch = []
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        if overlaps(box_of(x, y, orient, sizes[master]), notch):
            cells_in_notch.append(name)
    if cells_in_notch:
        fault(f"{len(cells_in_notch)} cells in the notch, such as {cells_in_notch[0]}")
    else:
        note(f"notch free of cells and rows ({len(design['components'])} components, {len(design['rows'])} rows)")
    if middle_east[1] <= notch[3] or south_west[2] >= notch[0]:
        fault("a partition reaches the notch edge, with no routing margin")

    # Partition pin windows: each faces the top core, or a channel or margin next to it
    partition_pins = lef_pins(lef_paths, PARTITION)
    core_box = (south_west[0], middle_east[1], south_west[2], middle_east[3])
    west_facing = 0
    for (name, master, x, y, orient), (place, expected) in zip(partitions, PARTITION_PLACES):
        worst = 0.0
        facing = 0
        for pin, rect in partition_pins:
            box = placed_rect(rect, x, y, orient, sizes[PARTITION])
            reach = distance(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), core_box)
            worst = max(worst, reach)
            if reach > PIN_REACH:
                fault(f"pin {pin} of {name} is {reach:.1f} um from the top core")
            if abs(box[0] - x) < 0.01 and place in ("north-west", "south-west"):
                facing += 1
        west_facing = max(west_facing, facing)
        note(f"{name}: {len(partition_pins)} pins, farthest {worst:.1f} um from the top core")

    # West margin: room for the nets of the pins that face it
    margin = min(north_west[0], south_west[0]) - die[0]
    needed = EDGE_CLEARANCE + west_facing / VERTICAL_TRACKS_PER_UM
    if margin < needed:
        fault(f"the west margin is {margin:.2f} um, and the {west_facing} partition pins that face it need {needed:.2f} um")
    else:
        note(f"west margin {margin:.2f} um for {west_facing} partition pins that face it, {needed:.2f} um needed")

    # Line pins near the corner X of the top core
    corner_x = (south_west[2], middle_east[1])
    pins = {}
    for name, layer, box in design["pins"]:
        pins.setdefault(name, []).append((layer, box))
    for line in range(4):
        names = [n for n in pins if n.startswith(f"dm{line}_")]
        if not names:
            fault(f"no pins of line {line}")
            continue
        worst = 0.0
        for name in names:
            for layer, box in pins[name]:
                if line < 2:
                    on_edge = abs(box[1] - notch[3]) <= EDGE_TOLERANCE and notch[0] <= box[0] <= notch[2]
                    edge = "north"
                else:
                    on_edge = abs(box[2] - notch[0]) <= EDGE_TOLERANCE and notch[1] <= box[1] <= notch[3]
                    edge = "west"
                reach = distance(corner_x, box)
                worst = max(worst, reach)
                if not on_edge:
                    fault(f"{name} is not on the notch's {edge} edge")
                if reach > PIN_REACH:
                    fault(f"{name} is {reach:.1f} um from X")
        note(f"line {line}: {len(names)} pins on the notch's {'north' if line < 2 else 'west'} edge, farthest {worst:.1f} um from X")

    # APB and framer pins on the west edge
    west = [n for n in pins if n.startswith("apb_") or n.startswith("fr_")]
    if not west:
        fault("no APB or framer pins")
    for name in west:
        for layer, box in pins[name]:
            if abs(box[0] - die[0]) > 0.01:
                fault(f"{name} is not on the west edge")
    note(f"{len(west)} APB and framer pins on the west edge")

    # Supply taps: only on the north edge, on TopMetal2, evenly spaced
    for net in ("VDD", "VSS"):
        taps = pins.get(net, [])
        centres = []
        for layer, box in taps:
            if layer != TAP_LAYER or abs(box[3] - die[3]) > 0.01:
                fault(f"{net} tap at ({box[0]:.1f}, {box[1]:.1f}) on {layer} is not a {TAP_LAYER} tap on the north edge")
            centres.append((box[0] + box[2]) / 2)
        if len(taps) != TAPS_PER_NET:
            fault(f"{net} has {len(taps)} taps, not {TAPS_PER_NET}")
        centres.sort()
        steps = [b - a for a, b in zip(centres, centres[1:])]
        if steps and max(steps) - min(steps) > 0.05 * (die[2] - die[0]) / TAPS_PER_NET:
            fault(f"{net} taps are not evenly spaced: {', '.join(f'{s:.0f}' for s in steps)} um")
        note(f"{net} taps at x = {', '.join(f'{c:.0f}' for c in centres)} um")

    # Sign-off feeds the grid at the taps
    sources = tomllib.loads(Path(signoff_path).read_text()).get("power", {}).get("sources", {})
    for net in ("VDD", "VSS"):
        taps = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for layer, b in pins.get(net, [])]
        listed = [(x, y) for layer, x, y in sources.get(net, []) if layer == TAP_LAYER]
        missing = [t for t in taps if not any(abs(t[0] - x) < 1.0 and abs(t[1] - y) < 1.0 for x, y in listed)]
        if missing or len(listed) != len(taps):
            fault(f"power.sources.{net} in {signoff_path} does not list the {len(taps)} taps of the DEF")
        else:
            note(f"power.sources.{net} lists the {len(taps)} taps")

    # Signal routing layers
    top = config.get("MAX_ROUTING_LAYER")
    if top != SIGNAL_TOP:
        fault(f"MAX_ROUTING_LAYER is {top}, not {SIGNAL_TOP}")
    limit = ROUTING_LAYERS.index(SIGNAL_TOP)
    above = [l for l in design["wires"] if l in ROUTING_LAYERS and ROUTING_LAYERS.index(l) > limit]
    if above:
        fault(f"{len(above)} signal wires above {SIGNAL_TOP}")
    for name, entries in pins.items():
        for layer, box in entries:
            if name not in ("VDD", "VSS") and layer in ROUTING_LAYERS and ROUTING_LAYERS.index(layer) > limit:
                fault(f"signal pin {name} on {layer}")
    note(f"signal routing up to {top}, {len(design['wires'])} routed segments read")

    # Scan chains
    check_scan(design, config, fault, note)
    return faults


def main():
    parser = argparse.ArgumentParser(description="Hold the placed top level to its floorplan")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="flow settings")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the sizes of the placed masters")
    parser.add_argument("--signoff", required=True, help="sign-off configuration, for its power sources")
    args = parser.parse_args()
    try:
        faults = check(args.def_file, args.config, args.lef, args.signoff)
    except (CheckError, OSError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"floorplan check: FAIL, the check could not run: {error}")
        return 1
    if faults:
        print(f"floorplan check: FAIL, {len(faults)} faults")
        return 1
    print("floorplan check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
