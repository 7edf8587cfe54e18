#!/usr/bin/env python3
# Static drop and current density of the supply grid

import argparse
import csv
import functools
import heapq
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy

NETS = ("VDD", "VSS")
CORNERS = ("typ", "fast")
CUT_OF = {
    ("Metal1", "Metal2"): "Via1",
    ("Metal2", "Metal3"): "Via2",
    ("Metal3", "Metal4"): "Via3",
    ("Metal4", "Metal5"): "Via4",
    ("Metal5", "TopMetal1"): "TopVia1",
    ("TopMetal1", "TopMetal2"): "TopVia2",
}
NODE = re.compile(r"^(ITermNode|Node)_([A-Za-z0-9]+)_(-?\d+)_(-?\d+)$")
TOLERANCE = 0.01
VIA_REACH = 2.0
BUCKET = 50.0
DBU = 1000.0


class GridError(Exception):
    pass


# Inputs

@functools.lru_cache(maxsize=None)
def node_place(name):
    found = NODE.match(name)
    if not found:
        return None
    return found.group(2), int(found.group(3)) / DBU, int(found.group(4)) / DBU


class Deck:
    """A supply network as the layout tool writes it: resistors, loads and sources."""

    def __init__(self, path, scale=1.0):
        self.path = Path(path)
        self.resistors = []
        self.loads = []
        self.sources = []
        for number, line in enumerate(self.path.read_text().splitlines(), 1):
            if not line or line[0] in "*.":
                continue
            words = line.split()
            kind = words[0][0]
            if kind == "R" and len(words) == 4 and words[3].startswith("R="):
                self.resistors.append((words[1], words[2], float(words[3][2:])))
            elif kind == "I" and len(words) == 5 and words[3] == "DC":
                self.loads.append((words[1], words[2], float(words[4]) * scale))
            elif kind == "V" and len(words) == 5 and words[3] == "DC":
                self.sources.append((words[1], float(words[4])))
            else:
                raise GridError(f"{path}:{number}: unparsed line {line[:80]}")
        if not self.resistors or not self.sources:
            raise GridError(f"{path} holds no network or no source")


class Box:
    __slots__ = ("net", "layer", "x0", "y0", "x1", "y1", "cuts", "name")

    def __init__(self, net, layer, x0, y0, x1, y1, cuts=0, name=""):
        self.net, self.layer, self.cuts, self.name = net, layer, cuts, name
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    def holds(self, x, y, margin=TOLERANCE):
        return self.x0 - margin <= x <= self.x1 + margin and self.y0 - margin <= y <= self.y1 + margin

    def distance(self, x, y):
        return math.hypot(max(self.x0 - x, 0.0, x - self.x1), max(self.y0 - y, 0.0, y - self.y1))

    def label(self):
        return f"({self.x0:.2f}, {self.y0:.2f}, {self.x1:.2f}, {self.y1:.2f})"


class Index:
    """Boxes by net, layer and a coarse grid of buckets."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, box):
        for i in range(int((box.x0 - TOLERANCE) // BUCKET), int((box.x1 + TOLERANCE) // BUCKET) + 1):
            for j in range(int((box.y0 - TOLERANCE) // BUCKET), int((box.y1 + TOLERANCE) // BUCKET) + 1):
                self.buckets[(box.net, box.layer, i, j)].append(box)

    def find(self, net, layer, x, y):
        return [box for box in self.buckets.get((net, layer, int(x // BUCKET), int(y // BUCKET)), ())
                if box.holds(x, y)]

    def near(self, net, layer, x, y, reach):
        """Boxes within reach of a point, nearest first."""
        found = {}
        for i in range(int((x - reach) // BUCKET), int((x + reach) // BUCKET) + 1):
            for j in range(int((y - reach) // BUCKET), int((y + reach) // BUCKET) + 1):
                for box in self.buckets.get((net, layer, i, j), ()):
                    if box.holds(x, y, reach):
                        found[id(box)] = box
        return sorted(found.values(), key=lambda box: box.distance(x, y))


def transform(orient, bbox, x, y):
    """Master coordinates to the parent's, for the orientations that the floorplans use."""
    x0, y0, x1, y1 = bbox
    if orient in ("R0", "N"):
        return x0 + x, y0 + y
    if orient in ("MX", "FS"):
        return x0 + x, y1 - y
    if orient in ("MY", "FN"):
        return x1 - x, y0 + y
    if orient in ("R180", "S"):
        return x1 - x, y1 - y
    raise GridError(f"orientation {orient} is not handled")


def inverse(orient, bbox, x, y):
    x0, y0, x1, y1 = bbox
    if orient in ("R0", "N"):
        return x - x0, y - y0
    if orient in ("MX", "FS"):
        return x - x0, y1 - y
    if orient in ("MY", "FN"):
        return x1 - x, y - y0
    if orient in ("R180", "S"):
        return x1 - x, y1 - y
    raise GridError(f"orientation {orient} is not handled")


class Shapes:
    """The grid's wires and vias, and the supply pins of macros and blocks, of one level."""

    def __init__(self, path):
        self.wires = Index()
        self.vias = Index()
        self.plates = Index()
        self.pins = Index()
        self.instances = {}
        self.die = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "die":
                    self.die = tuple(map(float, words[1:5]))
                elif words[0] == "wire":
                    self.wires.add(Box(words[1], words[2], *map(float, words[3:7])))
                elif words[0] == "via":
                    net, cut, cuts = words[1], words[2], int(words[3])
                    self.vias.add(Box(net, cut, *map(float, words[-4:]), cuts=cuts))
                    for layer in words[4:-4]:
                        self.plates.add(Box(net, layer, *map(float, words[-4:])))
                elif words[0] == "instance":
                    self.instances[words[1]] = (words[2], words[3], tuple(map(float, words[4:8])))
                elif words[0] == "pin":
                    _, orient, bbox = self.instances[words[1]]
                    ax, ay = transform(orient, bbox, float(words[4]), float(words[5]))
                    bx, by = transform(orient, bbox, float(words[6]), float(words[7]))
                    self.pins.add(Box(words[2], words[3], min(ax, bx), min(ay, by), max(ax, bx), max(ay, by),
                                      name=words[1]))
                else:
                    raise ValueError
            except (ValueError, IndexError, KeyError):
                raise GridError(f"{path}:{number}: unparsed line {line[:80]}")
        if self.die is None:
            raise GridError(f"{path} gives no die")


def read_limits(lef):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width, or per cut."""
    limits = {}
    layer = None
    for line in Path(lef).read_text().splitlines():
        found = re.match(r"^\s*LAYER\s+(\S+)\s*$", line)
        if found:
            layer = found.group(1)
            continue
        if re.match(r"^\s*END\s+", line):
            layer = None
            continue
        found = re.match(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
        if found and layer:
            limits[layer] = float(found.group(1))
    for layer in ("Metal1", "Metal5", "TopMetal1", "TopMetal2", "TopVia1", "TopVia2"):
        if layer not in limits:
            raise GridError(f"{lef} gives no DCCURRENTDENSITY for {layer}")
    return limits


# Solution

def solve(spice, title, resistors, loads, sources, work):
    """Solves the network in the circuit simulator; returns node voltages and source currents."""
    work.mkdir(parents=True, exist_ok=True)
    deck = work / f"{title}.sp"
    raw = work / f"{title}.raw"
    with open(deck, "w") as stream:
        stream.write(f"* {title}\n")
        for index, (a, b, value) in enumerate(resistors):
            stream.write(f"R{index} {a} {b} {value:.9g}\n")
        for index, (a, b, value) in enumerate(loads):
            stream.write(f"I{index} {a} {b} DC {value:.9g}\n")
        for index, (node, value) in enumerate(sources):
            stream.write(f"V{index} {node} 0 DC {value:.9g}\n")
        stream.write(".options klu\n.control\nop\nwrite " + str(raw) + "\n.endc\n.end\n")
    raw.unlink(missing_ok=True)
    run = subprocess.run(spice + ["-b", str(deck)], capture_output=True, text=True,
                         env=dict(os.environ, OMP_NUM_THREADS="1"))
    (work / f"{title}.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not raw.exists():
        raise GridError(f"the circuit simulator failed on {deck} (see {title}.log)")
    names, values = read_raw(raw)

    # Keep only the log of a run that solved, since the deck and solution run to tens of megabytes
    deck.unlink()
    raw.unlink()
    voltages = {}
    currents = {}
    for name, value in zip(names, values):
        if name.startswith("v(") and name.endswith(")"):
            voltages[name[2:-1]] = value
        elif name.startswith("i(") and name.endswith(")"):
            currents[name[2:-1]] = value
        elif name.endswith("#branch"):
            currents[name[:-7]] = value
        else:
            voltages[name] = value
    return voltages, [currents[f"v{index}"] for index in range(len(sources))]


def read_raw(path):
    data = Path(path).read_bytes()
    head, marker, body = data.partition(b"Binary:\n")
    if not marker:
        raise GridError(f"{path} is not a binary raw file")
    lines = head.decode(errors="replace").splitlines()
    count = None
    names = []
    for index, line in enumerate(lines):
        if line.startswith("No. Variables:"):
            count = int(line.split(":")[1])
        if line.startswith("Variables:"):
            for entry in lines[index + 1:index + 1 + count]:
                names.append(entry.split()[1].lower())
    if count is None or len(names) != count:
        raise GridError(f"{path} has no variable list")
    values = numpy.frombuffer(body[:8 * count], dtype=numpy.float64)
    if len(values) != count:
        raise GridError(f"{path} is cut short")
    return names, values


class Result:
    """Drops, currents and densities of one rail in one solution."""

    def __init__(self, level, net, supply, limits, shapes):
        self.level, self.net, self.supply, self.limits, self.shapes = level, net, supply, limits, shapes
        self.voltage = {}
        self.strap = {}
        self.via = {}

    def drop(self, node):
        value = self.voltage[node.lower()]
        return self.supply - value if self.net == "VDD" else value

    def measure(self, resistors, region=None):
        """Current in each resistor, gathered by the strap or via that it belongs to, and by tap region."""
        unmatched = []
        for a, b, ohms in resistors:
            if a.startswith("ITermNode") or b.startswith("ITermNode"):
                continue
            place_a, place_b = node_place(a), node_place(b)
            if place_a is None or place_b is None:
                unmatched.append(f"a node named {a if place_a is None else b}")
                continue
            amps = abs(self.voltage[a.lower()] - self.voltage[b.lower()]) / ohms
            layer_a, xa, ya = place_a
            layer_b, xb, yb = place_b
            if layer_a == layer_b:
                along_x = abs(xb - xa) >= abs(yb - ya)
                ends = [self.shapes.wires.find(self.net, layer_a, x, y) for x, y in ((xa, ya), (xb, yb))]
                covered = [bool(boxes) or bool(self.shapes.plates.find(self.net, layer_a, x, y)) or
                           bool(self.shapes.pins.find(self.net, layer_a, x, y))
                           for boxes, (x, y) in zip(ends, ((xa, ya), (xb, yb)))]
                if not all(covered):
                    unmatched.append(f"{layer_a} ({xa:.2f}, {ya:.2f}) to ({xb:.2f}, {yb:.2f})")
                    continue

                # Pin metal of macros and the metal plates of vias carry no strap current of their own
                ends = [boxes for boxes in ends if boxes]
                if not ends:
                    continue

                # A piece that crosses from one shape into another takes the narrower of the two
                choices = []
                for boxes in ends:
                    aligned = [box for box in boxes if ((box.x1 - box.x0) >= (box.y1 - box.y0)) == along_x] or boxes
                    choices.append(max(aligned, key=lambda item: (item.y1 - item.y0) if along_x else (item.x1 - item.x0)))
                box = min(choices, key=lambda item: (item.y1 - item.y0) if along_x else (item.x1 - item.x0))
                width = (box.y1 - box.y0) if along_x else (box.x1 - box.x0)
                entry = self.strap.setdefault(id(box), {"box": box, "width": width, "amps": 0.0, "regions": {}})
                entry["amps"] = max(entry["amps"], amps)
            else:
                cut = CUT_OF.get((layer_a, layer_b)) or CUT_OF.get((layer_b, layer_a))
                if cut is None:
                    unmatched.append(f"{layer_a} to {layer_b} at ({xa:.2f}, {ya:.2f})")
                    continue
                # The tool may put a via's node on the nearest node of its layers, just outside its cuts
                boxes = self.shapes.vias.near(self.net, cut, (xa + xb) / 2, (ya + yb) / 2, VIA_REACH)
                if not boxes:
                    unmatched.append(f"{cut} at ({xa:.2f}, {ya:.2f})")
                    continue
                box = min(boxes, key=lambda item: (item.distance(xa, ya) + item.distance(xb, yb), -item.cuts))
                entry = self.via.setdefault(id(box), {"box": box, "pieces": 0, "amps": 0.0, "total": 0.0,
                                                      "regions": {}})
                entry["pieces"] += 1
                entry["amps"] = max(entry["amps"], amps)
                entry["total"] += amps
            if region is not None:
                tap = region.get(a.lower(), region.get(b.lower()))
                entry["regions"][tap] = max(entry["regions"].get(tap, 0.0), amps)
        if unmatched:
            raise GridError(f"{self.level} {self.net}: {len(unmatched)} resistors match no strap or via of the "
                            f"grid, first {unmatched[0]}")
        for entry in self.strap.values():
            entry["density"] = entry["amps"] * 1e3 / entry["width"]
            entry["limit"] = 0.7 * self.limits[entry["box"].layer]
            entry["ratio"] = entry["density"] / entry["limit"]
        for entry in self.via.values():
            # A via array is solved in pieces, each of which takes an even share of its cuts.
            entry["per_cut"] = entry["amps"] * 1e3 * entry["pieces"] / max(entry["box"].cuts, 1)
            entry["limit"] = 0.7 * self.limits[entry["box"].layer]
            entry["ratio"] = entry["per_cut"] / entry["limit"]

    def layers(self):
        return {entry["box"].layer for entry in list(self.strap.values()) + list(self.via.values())}

    def worst_in_region(self, tap):
        """The strap and the via of highest density against its limit among the pieces of one tap region."""
        worst = {}
        for kind, entries in (("strap", self.strap.values()), ("via", self.via.values())):
            for entry in entries:
                amps = entry["regions"].get(tap)
                if amps is None:
                    continue
                if kind == "strap":
                    value = amps * 1e3 / entry["width"]
                else:
                    value = amps * 1e3 * entry["pieces"] / max(entry["box"].cuts, 1)
                if kind not in worst or value / entry["limit"] > worst[kind]["value"] / worst[kind]["limit"]:
                    worst[kind] = {"value": value, "limit": entry["limit"], "layer": entry["box"].layer,
                                   "box": entry["box"]}
        return worst

    def worst_straps(self):
        best = {}
        for entry in self.strap.values():
            layer = entry["box"].layer
            if layer not in best or entry["density"] / entry["limit"] > best[layer]["density"] / best[layer]["limit"]:
                best[layer] = entry
        return best

    def worst_vias(self):
        best = {}
        for entry in self.via.values():
            layer = entry["box"].layer
            if layer not in best or entry["per_cut"] > best[layer]["per_cut"]:
                best[layer] = entry
        return best


# Memory access energy

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;"{}\n]*)\s*;?|'
                           r'(\w+)\s*\(([^)]*)\)\s*;|(\})', re.S)
ENABLES = ("MEN", "WEN", "REN")


def liberty_energies(path):
    """Energy of one edge of each memory clock pin, by the state of its port's enables, in joules.

    The state counts MEN, WEN and REN as bits 2, 1 and 0, as the activity script writes them."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*(\w+)\s*\)", text)
    volts = re.search(r'voltage_unit\s*:\s*"?([0-9.]+)\s*(m?V)', text)
    if not unit or not volts:
        raise GridError(f"{path} gives no capacitance or voltage unit")
    farads = float(unit.group(1)) * {"ff": 1e-15, "pf": 1e-12}[unit.group(2).lower()]
    joules = farads * (float(volts.group(1)) * (1e-3 if volts.group(2) == "mV" else 1.0)) ** 2

    energies = {}
    stack = []
    group = {}
    for found in LIBERTY_TOKEN.finditer(text):
        if found.group(1):
            stack.append((found.group(1), found.group(2).strip().strip('"')))
            if found.group(1) == "internal_power":
                group = {"when": None, "rise": 0.0, "fall": 0.0}
            continue
        if found.group(7):
            if not stack:
                raise GridError(f"{path}: unbalanced braces")
            kind, name = stack.pop()
            pin = stack[-1] if stack else None
            if kind == "internal_power" and pin and pin[0] == "pin" and pin[1].endswith("_CLK"):
                cell = next(item[1] for item in stack if item[0] == "cell")
                energies.setdefault((cell, pin[1][:-4]), []).append(group)
            continue
        if found.group(3) == "when" and stack and stack[-1][0] == "internal_power":
            group["when"] = found.group(4).strip('"')
        elif found.group(5) == "values" and len(stack) >= 2 and stack[-2][0] == "internal_power":
            if stack[-1][1] != "scalar":
                raise GridError(f"{path}: a memory clock pin has a power table, not a scalar")
            group[stack[-1][0].split("_")[0]] = float(found.group(6).strip().strip('"'))
    if stack:
        raise GridError(f"{path}: unbalanced braces")

    table = {}
    for (cell, port), groups in energies.items():
        states = []
        for state in range(8):
            levels = {f"{port}_{pin}": bool(state >> (2 - bit) & 1) for bit, pin in enumerate(ENABLES)}
            matched = [item for item in groups if item["when"] and when(item["when"], levels, path)]
            if len(matched) > 1:
                raise GridError(f"{path}: {cell} {port}_CLK has {len(matched)} internal powers for one state")
            if not matched:
                matched = [item for item in groups if not item["when"]]
            states.append(sum(item["rise"] + item["fall"] for item in matched[:1]) * joules)
        table[(cell, port)] = states
    if not table:
        raise GridError(f"{path} has no memory clock pin with internal power")
    return table


def when(expression, levels, path):
    words = re.findall(r"\w+|[!&|()]", expression)
    python = []
    for word in words:
        if word in levels:
            python.append(str(levels[word]))
        elif word in "!&|()":
            python.append({"!": "not", "&": "and", "|": "or"}.get(word, word))
        else:
            raise GridError(f"{path}: the condition {expression} names {word}, which is no enable of its port")
    return eval(" ".join(python), {"__builtins__": {}})


def write_energies(items, out):
    with open(out, "w") as stream:
        stream.write("# cell port corner state joules, state = MEN WEN REN as bits 2 to 0\n")
        for item in items:
            corner, _, path = item.partition("=")
            if corner not in CORNERS or not path:
                raise GridError(f"--liberty {item} is not CORNER=FILE with a corner of {', '.join(CORNERS)}")
            for (cell, port), states in sorted(liberty_energies(path).items()):
                for state, joules in enumerate(states):
                    stream.write(f"{cell} {port} {corner} {state} {joules:.6g}\n")
                print(f"ir: {cell} {port}_CLK at {corner}: read {states[5] * 1e12:.2f} pJ, "
                      f"write {states[6] * 1e12:.2f} pJ")


# Levels

def load_nodes(loads):
    return {a if a != "0" else b for a, b, _ in loads}


def where(node):
    place = node_place(node)
    if place is None:
        return node
    return f"({place[1]:.2f}, {place[2]:.2f}) {place[0]}"


def worst(result, nodes):
    node = max(nodes, key=result.drop)
    return result.drop(node), node


POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro")


def read_power(path, group="Total"):
    """Power in watts of one group of the layout tool's JSON power report."""
    try:
        return float(json.loads(Path(path).read_text())[group]["total"])
    except (KeyError, TypeError, json.JSONDecodeError):
        raise GridError(f"{path} gives no {group.lower()} power")


def read_memories(folder, corner):
    """Macros and blocks of one level: the timing engine's power, the power of the counted accesses and the power
    that the grid takes."""
    path = Path(folder) / f"macros_{corner}.txt"
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            name, cell, engine, window, run, used = words
            rows.append({"name": name, "cell": cell, "engine": float(engine),
                         "window": None if window == "-" else float(window),
                         "run": None if run == "-" else float(run), "used": float(used)})
        except ValueError:
            raise GridError(f"{path}:{number}: unparsed line {line[:80]}")
    return rows


def level_power(folder, corner, group="Total"):
    """Power of one level at the workload: the timing engine's, with each memory at the power the grid takes."""
    watts = read_power(Path(folder) / f"power_{corner}.json", group)
    if group in ("Total", "Macro"):
        watts += sum(row["used"] - row["engine"] for row in read_memories(folder, corner))
    return watts


class Line:
    """One placed partition: its own run, solved at every pin and at the top's landing points."""

    def __init__(self, name, folder, options):
        self.name, self.folder, self.options = name, Path(folder), options
        self.shapes = Shapes(self.folder / "shapes.txt")
        self.decks = {net: Deck(self.folder / f"{net}_{options.corner}.sp", options.load) for net in NETS}
        self.power = level_power(self.folder, options.corner) * options.load
        self.pins = {}
        self.fed = {}
        self.landing = {}

    def solve_pins(self):
        for net in NETS:
            deck = self.decks[net]
            check_power(f"{self.name} {net}", deck.loads, self.power, self.options.supply)
            result = Result(f"{self.name} pins", net, self.options.supply, self.options.limits, self.shapes)
            result.voltage, _ = solve(self.options.spice, f"{self.name}_{net}_pins", deck.resistors, deck.loads,
                                      deck.sources, self.options.work)
            result.worst, result.worst_node = worst(result, load_nodes(deck.loads))
            result.measure(deck.resistors)
            self.pins[net] = result
            print(f"ir: {self.name} {net} fed at every pin, worst drop {result.worst * 1e3:.3f} mV")

    def solve_fed(self, feed):
        """Sources on the strap node nearest to each of the top's landing points."""
        for net in NETS:
            deck = self.decks[net]
            columns = defaultdict(set)
            for a, b, _ in deck.resistors:
                for node in (a, b):
                    place = node_place(node)
                    if place and place[0] == "TopMetal1" and node.startswith("Node_"):
                        columns[place[1]].add((place[2], node))
            chosen = {}
            for point, (x, y) in feed.get(net, {}).items():
                if not self.shapes.wires.find(net, "TopMetal1", x, y):
                    raise GridError(f"{self.name} {net}: the top lands at ({x:.2f}, {y:.2f}), on no TopMetal1 "
                                    f"strap of the partition")
                near = [column for column in columns if abs(column - x) <= 1.2]
                if not near:
                    raise GridError(f"{self.name} {net}: no strap node near the landing point ({x:.2f}, {y:.2f})")
                chosen[point] = min((abs(node_y - y), node) for column in near
                                    for node_y, node in columns[column])[1]
            if not chosen:
                raise GridError(f"{self.name} {net}: the top lands on no pin of the partition")
            nodes = sorted(set(chosen.values()))
            level = self.options.supply if net == "VDD" else 0.0
            result = Result(f"{self.name} fed", net, self.options.supply, self.options.limits, self.shapes)
            result.voltage, currents = solve(self.options.spice, f"{self.name}_{net}_fed", deck.resistors,
                                             deck.loads, [(node, level) for node in nodes], self.options.work)
            result.worst, result.worst_node = worst(result, load_nodes(deck.loads))
            result.measure(deck.resistors)
            check_balance(result, deck.loads, currents)
            sharing = defaultdict(list)
            for point, node in chosen.items():
                sharing[node].append(point)
            self.landing[net] = {}
            for node, amps in zip(nodes, currents):
                for point in sharing[node]:
                    self.landing[net][point] = abs(amps) / len(sharing[node])
            self.fed[net] = result
            print(f"ir: {self.name} {net} fed at {len(chosen)} landing points of the top on {len(nodes)} strap "
                  f"nodes, worst drop {result.worst * 1e3:.3f} mV")


def check_power(level, loads, watts, supply):
    """The loads of a network must add up to its level's power at the supply."""
    drawn = sum(value for _, _, value in loads)
    if abs(drawn * supply - watts) > 0.01 * watts:
        raise GridError(f"{level}: the network draws {drawn * 1e3:.3f} mA, but the power is {watts * 1e3:.3f} mW")


def check_balance(result, loads, currents):
    drawn = sum(value for _, _, value in loads)
    supplied = abs(sum(currents))
    if abs(drawn - supplied) > 1e-3 * drawn + 1e-9:
        raise GridError(f"{result.level} {result.net}: the sources give {supplied * 1e3:.4f} mA for "
                        f"{drawn * 1e3:.4f} mA of load")


def regions(resistors, seeds):
    """Each node's tap: the one it reaches through the least resistance along the grid."""
    graph = defaultdict(list)
    for a, b, ohms in resistors:
        a, b = a.lower(), b.lower()
        graph[a].append((b, ohms))
        graph[b].append((a, ohms))
    queue = [(0.0, node, tap) for tap, nodes in seeds.items() for node in nodes]
    heapq.heapify(queue)
    label = {}
    while queue:
        ohms, node, tap = heapq.heappop(queue)
        if node in label:
            continue
        label[node] = tap
        for other, step in graph[node]:
            if other not in label:
                heapq.heappush(queue, (ohms + step, other, tap))
    return label


class Top:
    """The top's grid from the taps, each partition drawing its current at the landing points."""

    def __init__(self, folder, options, taps):
        self.folder, self.options, self.taps = Path(folder), options, taps
        self.shapes = Shapes(self.folder / "shapes.txt")
        self.power = level_power(self.folder, options.corner) * options.load
        self.decks = {}
        self.feed = defaultdict(dict)
        for net in NETS:
            deck = Deck(self.folder / f"{net}_{options.corner}.sp", options.load)

            # Take the blocks' pin metal out of the network, with the loads that the tool spread on it
            owner = {}
            for a, b, _ in deck.resistors:
                for node in (a, b):
                    place = node_place(node)
                    if node in owner or not place or place[0] != "TopMetal1":
                        continue
                    pins = self.shapes.pins.find(net, "TopMetal1", place[1], place[2])
                    if pins and not self.shapes.wires.find(net, "TopMetal1", place[1], place[2]):
                        owner[node] = pins[0].name
            kept = [(a, b, ohms) for a, b, ohms in deck.resistors if not (a in owner and b in owner)]
            loads = [(a, b, value) for a, b, value in deck.loads if a not in owner and b not in owner]
            for node in {node for a, b, _ in kept for node in (a, b) if node in owner}:
                name = owner[node]
                _, orient, bbox = self.shapes.instances[name]
                _, x, y = node_place(node)
                self.feed[name].setdefault(net, {})[node] = inverse(orient, bbox, x, y)
            check_power(f"top {net}", loads, self.power, options.supply)
            self.decks[net] = (deck, owner, kept, loads)
            print(f"ir: top {net}, {len(owner)} nodes of block pins taken out, "
                  f"{sum(len(item.get(net, {})) for item in self.feed.values())} landing points kept")
        self.results = {}

    def solve(self, lines):
        for net in NETS:
            deck, owner, kept, own_loads = self.decks[net]
            loads = list(own_loads)
            for name, line in lines.items():
                if set(line.landing.get(net, {})) != set(self.feed[name].get(net, {})):
                    raise GridError(f"top {net}: the currents of {name} do not match its landing points")
                for node, amps in line.landing[net].items():
                    loads.append((node, "0", amps) if net == "VDD" else ("0", node, amps))
            missing = set(self.feed) - set(lines)
            if missing:
                raise GridError(f"top: no partition run for {', '.join(sorted(missing))}")
            result = Result("top", net, self.options.supply, self.options.limits, self.shapes)
            result.voltage, currents = solve(self.options.spice, f"top_{net}", kept, loads, deck.sources,
                                             self.options.work)
            check_balance(result, loads, currents)
            own = load_nodes(own_loads)
            result.worst, result.worst_node = worst(result, own)
            result.blocks = {name: worst(result, line.landing[net]) for name, line in lines.items()}
            result.problems = []
            result.taps = self.gather_taps(net, deck.sources, currents, result)
            seeds = {index: tap["nodes"] for index, tap in enumerate(result.taps) if tap["nodes"]}
            label = regions(kept, seeds)
            result.measure(kept, label)
            self.tap_regions(result, label, own, lines)
            self.results[net] = result
            print(f"ir: top {net}, worst drop {result.worst * 1e3:.3f} mV at the top's cells, "
                  f"{max(value for value, _ in result.blocks.values()) * 1e3:.3f} mV at the partition pins")

    def gather_taps(self, net, sources, currents, result):
        """Source currents by tap, each source node on the tap square that holds it."""
        half = self.options.tap_size / 2
        taps = [{"net": net, "x": x, "y": y, "amps": 0.0, "nodes": [], "width": None}
                for _, x, y in self.taps[net]]
        if len(taps) != self.options.tap_count:
            result.problems.append(("taps", f"{len(taps)} in the sign-off configuration, "
                                            f"{self.options.tap_count} required"))
        for (node, _), amps in zip(sources, currents):
            _, x, y = node_place(node)
            holding = [tap for tap in taps
                       if abs(tap["x"] - x) <= half + TOLERANCE and abs(tap["y"] - y) <= half + TOLERANCE]
            if not holding:
                result.problems.append(("taps", f"the network's source at ({x:.2f}, {y:.2f}) lies on no tap "
                                                f"of the configuration"))
                continue
            holding[0]["amps"] += abs(amps)
            holding[0]["nodes"].append(node.lower())
        for tap in taps:
            place = f"({tap['x']:.1f}, {tap['y']:.1f})"
            boxes = self.shapes.wires.find(net, "TopMetal2", tap["x"], tap["y"])
            if not boxes:
                result.problems.append(("tap", f"{place} is on no TopMetal2 of the net"))
            else:
                tap["width"] = min(box.x1 - box.x0 for box in boxes)
            if not tap["nodes"]:
                result.problems.append(("tap", f"{place} meets no wire of the grid"))
            elif tap["amps"] <= 0.0:
                result.problems.append(("tap", f"{place} carries no current"))
        return taps

    def tap_regions(self, result, label, own, lines):
        """Worst drop and current density of the part of the grid nearest to each tap by resistance."""
        landing = {node.lower(): name for name, line in lines.items() for node in line.landing[result.net]}
        for index, tap in enumerate(result.taps):
            nodes = [node for node in own if label.get(node.lower()) == index]
            nodes += [node for node in landing if label.get(node) == index]
            tap["top_drop"], tap["top_node"] = worst(result, nodes) if nodes else (0.0, None)
            totals = [(result.drop(node) + lines[landing[node]].fed[result.net].worst, landing[node])
                      for node in landing if label.get(node) == index]
            tap["total_drop"], tap["total_block"] = max(totals + [(tap["top_drop"], None)],
                                                        key=lambda item: item[0])
            tap["blocks"] = sorted({landing[node] for node in landing if label.get(node) == index})
            tap["worst"] = result.worst_in_region(index)
            tap["limit"] = 0.7 * self.options.limits["TopMetal2"]
            tap["density"] = tap["amps"] * 1e3 / tap["width"] if tap["width"] else 0.0


def read_taps(path):
    config = tomllib.loads(Path(path).read_text())
    sources = config.get("power", {}).get("sources", {})
    taps = {}
    for net in NETS:
        if not sources.get(net):
            raise GridError(f"{path} gives no power.sources.{net}")
        taps[net] = [(layer, float(x), float(y)) for layer, x, y in sources[net]]
    return taps


def write_sources(taps, size, supply, folder):
    """Source files of the layout tool, one a net: x, y, size and volts of each tap."""
    for net in NETS:
        volts = supply if net == "VDD" else 0.0
        lines = [f"{x:.3f},{y:.3f},{size:.3f},{volts:.3f}" for _, x, y in taps[net]]
        (Path(folder) / f"{net}.vsrc").write_text("\n".join(lines) + "\n")


# Report

class Options:
    pass


METHOD = [
    "Power is taken from the testbench's workload run at the typical and the fast corner, and the grid is",
    "solved at the corner of the higher total, with every load current at the stated multiple of its",
    "workload figure. Both corners draw their current from the nominal supply, so the fast corner's",
    "current is its power over 1.2 V, a tenth above what its own 1.32 V would give. The workload's",
    "activity is set on the register outputs, macro pins and clock gate pins whose names the netlist",
    "keeps, and the timing engine carries it through the logic. Each memory takes the higher of the",
    "timing engine's power and the Liberty energy of the accesses that the run made, counted at each",
    "clock edge by the enables' state. Wire and via resistances are the technology LEF's.",
    "Each partition is solved twice: fed at every TopMetal1 supply pin, and fed only at the points where",
    "the top's TopVia2 land on its straps. The top is fed at the taps of the sign-off configuration and",
    "draws each partition's current at those landing points, split as the partition's own solution",
    "splits it. A partition's total is the worst drop at its landing points plus the worst drop inside it.",
    "A wire's density is its current over the width of the narrower shape that it runs in. A via array is",
    "solved in pieces, each of which takes an even share of its cuts.",
    "A tap's region is every node of the top's network that reaches this tap through less resistance",
    "than any other tap. Its drop is the worst of the top's cells and partition landing points in the",
    "region. Its total is the larger of that and, for each partition landed on in the region, the drop",
    "at its worst landing point there plus the worst drop inside the partition. Its",
    "current density is the worst of the strap and via pieces of the region at the top level.",
]


def read_method(folder):
    path = Path(folder) / "method.txt"
    if not path.exists():
        return ["no record of its power run"]
    return [line for line in path.read_text().splitlines() if line]


def percent(volts, supply):
    return 100.0 * volts / supply


def report(args):
    options = Options()
    options.supply = args.supply
    options.limits = read_limits(args.lef)
    options.spice = args.spice.split()
    options.work = Path(args.out) / "solve"
    options.load = args.load
    options.tap_size = args.tap_size
    options.tap_count = args.taps
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    folders = {}
    for item in args.line:
        name, _, folder = item.partition("=")
        if not folder:
            raise GridError(f"--line {item} names no folder")
        folders[name] = Path(folder)
    if args.top:
        folders["top own"] = Path(args.top)

    # Choose the corner at which the workload draws most
    workload = {corner: {name: level_power(folder, corner) for name, folder in folders.items()} for corner in CORNERS}
    totals = {corner: sum(parts.values()) for corner, parts in workload.items()}
    options.corner = max(CORNERS, key=lambda corner: totals[corner])
    print(f"ir: workload power {', '.join(f'{corner} {totals[corner] * 1e3:.3f} mW' for corner in CORNERS)}; "
          f"the grid takes the {options.corner} corner at {options.load:g} times")

    lines = {name: Line(name, folder, options) for name, folder in folders.items() if name != "top own"}

    # Solve the partitions side by side, each run waiting mostly on the circuit simulator
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        list(pool.map(lambda line: line.solve_pins(), lines.values()))
        top = None
        if args.top:
            top = Top(args.top, options, read_taps(args.signoff))
            for name in lines:
                if name not in top.feed:
                    raise GridError(f"the top has no block {name}")
            list(pool.map(lambda line: line.solve_fed(top.feed[line.name]), lines.values()))
            top.solve(lines)

    rows = []
    faults = []
    listed = set()

    def row(level, net, kind, place, value, limit, unit, note=""):
        ratio = value / limit if limit else 0.0
        status = "FAIL" if value > limit else "pass"
        rows.append({"level": level, "net": net, "item": kind, "place": place, "value": f"{value:.6g}",
                     "limit": f"{limit:.6g}", "unit": unit, "ratio": f"{ratio:.3f}", "status": status,
                     "note": note})
        if status == "FAIL":
            faults.append(f"{level} {net} {kind} {place}: {value:.4g} {unit} over {limit:.4g}")

    def absent(level, net, kind, note):
        rows.append({"level": level, "net": net, "item": kind, "place": "", "value": "", "limit": "", "unit": "",
                     "ratio": "", "status": "FAIL", "note": note})
        faults.append(f"{level} {net} {kind}: {note}")

    supply = options.supply
    corner = options.corner
    load = options.load
    data = {"load": load, "corner": corner, "supply": supply, "totals_mw": {c: totals[c] * 1e3 for c in CORNERS},
            "limits": {"partition": args.line_limit, "top": args.top_limit, "total": args.total_limit,
                       "density": 0.7}}
    text = []
    text.append(f"Power grid at {load:g} times the peak workload")
    text.append("")
    text.append(f"Supply {supply:.2f} V. Loads: {load:g} x the workload's power at the {corner} corner, "
                f"{load:g} x {totals[corner] * 1e3:.3f} mW = {load * totals[corner] * 1e3:.3f} mW.")
    text.append(f"Limits at that load: drop {args.line_limit:g}% in a partition, {args.top_limit:g}% at the top, "
                f"{args.total_limit:g}% in total per rail; current density 70% of the technology LEF's "
                f"DCCURRENTDENSITY.")
    text.append("")
    text.append("Method")
    data["method"] = {name: read_method(line.folder) for name, line in lines.items()}
    if top:
        data["method"]["top"] = read_method(top.folder)
    method = [f"  {name}: {'; '.join(items)}" for name, items in data["method"].items()]
    text.extend(method)
    text.extend("  " + item for item in METHOD)
    text.append("")

    # Power by corner, and at the load
    text.append("Workload power by corner, mW")
    text.append(f"  {'part':<12} {'typ':>9} {'fast':>9}")
    for name in folders:
        text.append(f"  {name:<12} {workload['typ'][name] * 1e3:9.3f} {workload['fast'][name] * 1e3:9.3f}")
    text.append(f"  {'total':<12} {totals['typ'] * 1e3:9.3f} {totals['fast'] * 1e3:9.3f}")
    text.append(f"  The {corner} corner draws more, and the grid below takes it.")
    text.append("")
    text.append(f"Power at the {corner} corner, mW: the workload and {load:g} times it, with the groups at {load:g} x")
    text.append(f"  {'part':<12} {'workload':>9} {f'x {load:g}':>9}" +
                "".join(f" {group.lower():>13}" for group in POWER_GROUPS))
    data["parts"] = []
    for name, folder in folders.items():
        groups = [level_power(folder, corner, group) * load for group in POWER_GROUPS]
        watts = workload[corner][name]
        text.append(f"  {name:<12} {watts * 1e3:9.3f} {watts * load * 1e3:9.3f}" +
                    "".join(f" {value * 1e3:13.3f}" for value in groups))
        data["parts"].append({"name": name, "workload_mw": watts * 1e3, "load_mw": watts * load * 1e3,
                              "typ_mw": workload["typ"][name] * 1e3, "fast_mw": workload["fast"][name] * 1e3})
    text.append(f"  {'total':<12} {totals[corner] * 1e3:9.3f} {totals[corner] * load * 1e3:9.3f}")
    text.append("")

    # Memories
    text.append("Memories at the workload (not multiplied), mW: timing engine, counted accesses in the workload")
    text.append("window and over the whole run, and the power the grid takes")
    text.append(f"  {'instance':<44} {'corner':<6} {'engine':>8} {'window':>8} {'run':>8} {'taken':>8}")
    data["memories"] = []
    for name, folder in folders.items():
        for memory_corner in CORNERS:
            for memory in read_memories(folder, memory_corner):
                if memory["window"] is None:
                    continue
                instance = memory["name"] if name == "top own" else f"{name}.{memory['name']}"
                text.append(f"  {instance:<44} {memory_corner:<6} {memory['engine'] * 1e3:8.3f} "
                            f"{memory['window'] * 1e3:8.3f} {memory['run'] * 1e3:8.3f} {memory['used'] * 1e3:8.3f}")
                data["memories"].append(dict(memory, level=name, instance=instance, corner=memory_corner))
    text.append("")

    # Drops
    text.append(f"Worst static drop at {load:g} x the workload")
    text.append(f"  {'level':<34} {'net':<4} {'mV':>8} {'%':>7} {'limit %':>8}  status")
    data["drops"] = []

    def drop_line(level, net, volts, limit, node=None):
        value = percent(volts, supply)
        row(level, net, "drop", where(node) if node else "", value, limit, "%", f"{volts * 1e3:.3f} mV")
        status = "FAIL" if value > limit else "pass"
        text.append(f"  {level:<34} {net:<4} {volts * 1e3:8.3f} {value:7.3f} {limit:8.2f}  {status}")
        data["drops"].append({"level": level, "net": net, "mv": volts * 1e3, "pct": value, "limit": limit})

    rails = {}
    for net in NETS:
        rail = rails[net] = {}
        for name, line in lines.items():
            drop_line(f"{name}, every pin a source", net, line.pins[net].worst, args.line_limit,
                      line.pins[net].worst_node)
            if top:
                drop_line(f"{name}, fed at the top's TopVia2", net, line.fed[net].worst, args.line_limit,
                          line.fed[net].worst_node)
        own_level = {name: (line.fed[net] if top else line.pins[net]) for name, line in lines.items()}
        if own_level:
            name = max(own_level, key=lambda item: own_level[item].worst)
            rail["partition"] = (own_level[name].worst, name)
        if top:
            result = top.results[net]
            drop_line("top, own cells and macros", net, result.worst, args.top_limit, result.worst_node)
            for name in lines:
                volts, node = result.blocks[name]
                drop_line(f"top, {name} pins", net, volts, args.top_limit, node)
            for name, line in lines.items():
                volts = result.blocks[name][0] + line.fed[net].worst
                drop_line(f"total, taps to {name} cells", net, volts, args.total_limit)
            drop_line("total, taps to the top's cells", net, result.worst, args.total_limit)
            tops = [(result.worst, "own cells")] + [(result.blocks[name][0], f"{name} pins") for name in lines]
            rail["top"] = max(tops)
            rail["total"] = max([(result.blocks[name][0] + line.fed[net].worst, f"{name} cells")
                                 for name, line in lines.items()] + [(result.worst, "the top's cells")])
    text.append("")

    # Rails
    text.append(f"Worst drop of each rail at {load:g} x the workload, mV (% of {supply:.2f} V)")
    text.append(f"  {'net':<4} {'partition':>22} {'top':>22} {'total':>22}")
    for net, rail in rails.items():
        cells = []
        for level, limit in (("partition", args.line_limit), ("top", args.top_limit), ("total", args.total_limit)):
            if level in rail:
                volts, _ = rail[level]
                cells.append(f"{volts * 1e3:7.3f} ({percent(volts, supply):5.3f} of {limit:g})")
            else:
                cells.append("not solved")
        text.append(f"  {net:<4} " + " ".join(f"{cell:>22}" for cell in cells))
    data["rails"] = {net: {level: {"mv": volts * 1e3, "pct": percent(volts, supply), "where": place}
                           for level, (volts, place) in rail.items()} for net, rail in rails.items()}
    text.append("")

    # Taps and their regions
    if top:
        text.append(f"Taps at {load:g} x the workload: current, density at the tap, and the worst drop and density "
                    f"of its region")
        text.append(f"  {'net':<4} {'x um':>7} {'mA':>8} {'mA/um':>7} {'limit':>6} {'top mV':>7} {'top %':>6} "
                    f"{'total mV':>9} {'total %':>7}  {'worst strap':<24} {'worst via':<24} partitions")
        data["taps"] = []
        for net in NETS:
            result = top.results[net]
            for kind, problem in result.problems:
                absent("top", net, kind, problem)
            for index, tap in enumerate(result.taps):
                place = f"({tap['x']:.1f}, {tap['y']:.1f})"
                if tap["width"]:
                    row("top", net, "tap", place, tap["density"], tap["limit"], "mA/um",
                        f"{tap['amps'] * 1e3:.3f} mA")
                row("top", net, "tap region drop", place, percent(tap["top_drop"], supply), args.top_limit, "%",
                    f"{tap['top_drop'] * 1e3:.3f} mV")
                row("top", net, "tap region total drop", place, percent(tap["total_drop"], supply),
                    args.total_limit, "%", f"{tap['total_drop'] * 1e3:.3f} mV")
                worst_cells = []
                for kind in ("strap", "via"):
                    item = tap["worst"].get(kind)
                    if item is None:
                        absent("top", net, f"tap region {kind}", f"the region of the tap at {place} has no {kind}")
                        worst_cells.append("none")
                        continue
                    unit = "mA/um" if kind == "strap" else "mA/cut"
                    row("top", net, f"tap region {kind} {item['layer']}", place, item["value"], item["limit"], unit,
                        f"at {item['box'].label()}")
                    worst_cells.append(f"{item['layer']} {item['value'] / item['limit']:.3f}")
                text.append(f"  {net:<4} {tap['x']:7.1f} {tap['amps'] * 1e3:8.3f} {tap['density']:7.4f} "
                            f"{tap['limit']:6.2f} {tap['top_drop'] * 1e3:7.3f} {percent(tap['top_drop'], supply):6.3f} "
                            f"{tap['total_drop'] * 1e3:9.3f} {percent(tap['total_drop'], supply):7.3f}  "
                            f"{worst_cells[0]:<24} {worst_cells[1]:<24} {', '.join(tap['blocks']) or 'none'}")
                data["taps"].append({
                    "net": net, "x": tap["x"], "y": tap["y"], "ma": tap["amps"] * 1e3,
                    "ma_workload": tap["amps"] * 1e3 / load, "density": tap["density"], "limit": tap["limit"],
                    "top_mv": tap["top_drop"] * 1e3, "top_pct": percent(tap["top_drop"], supply),
                    "top_where": where(tap["top_node"]) if tap["top_node"] else "",
                    "total_mv": tap["total_drop"] * 1e3, "total_pct": percent(tap["total_drop"], supply),
                    "blocks": tap["blocks"],
                    "worst": {kind: {"layer": item["layer"], "value": item["value"], "limit": item["limit"],
                                     "ratio": item["value"] / item["limit"]} for kind, item in tap["worst"].items()}})
            text.append(f"  {net:<4} {'sum':>7} {sum(tap['amps'] for tap in result.taps) * 1e3:8.3f}")
        text.append("  The share of a tap is its current over the rail's sum; ratios are against 70% of the limit.")
        text.append("")

    # Straps and vias, the worst of every layer and net at each level
    levels = []
    if top:
        levels.append(("top", {"top": top.results}, args.top_layers))
        levels.append(("partition", {name: line.fed for name, line in lines.items()}, args.line_layers))
    else:
        levels.append(("partition", {name: line.pins for name, line in lines.items()}, args.line_layers))

    # Every layer that the grid uses must carry current at every level and in every partition
    for level, groups, expected in levels:
        for name, group in groups.items():
            for net in NETS:
                for layer in sorted(set(expected) - group[net].layers()):
                    absent(level, net, f"layer {layer}", f"{name} has no {layer} carrying current of the grid")

    text.append(f"Worst strap of each layer at {load:g} x the workload")
    text.append(f"  {'level':<10} {'net':<4} {'layer':<10} {'width um':>9} {'mA':>9} {'mA/um':>8} {'limit':>7}"
                f" {'ratio':>6}  where")
    data["layers"] = []
    for level, groups, _ in levels:
        for net in NETS:
            best = {}
            for group in groups.values():
                for layer, entry in group[net].worst_straps().items():
                    if layer not in best or entry["ratio"] > best[layer][1]["ratio"]:
                        best[layer] = (group[net].level, entry)
            for layer in sorted(best):
                source, entry = best[layer]
                place = f"{source} {entry['box'].label()}"
                listed.add(id(entry))
                row(level, net, f"strap {layer}", place, entry["density"], entry["limit"], "mA/um",
                    f"{entry['amps'] * 1e3:.4f} mA in {entry['width']:.2f} um")
                text.append(f"  {level:<10} {net:<4} {layer:<10} {entry['width']:9.2f} {entry['amps'] * 1e3:9.4f} "
                            f"{entry['density']:8.4f} {entry['limit']:7.2f} {entry['ratio']:6.3f}  {place}")
                data["layers"].append({"level": level, "net": net, "layer": layer, "kind": "strap",
                                       "value": entry["density"], "unit": "mA/um", "limit": entry["limit"],
                                       "ratio": entry["ratio"], "where": place})
    text.append("")
    text.append(f"Worst via of each cut layer at {load:g} x the workload")
    text.append(f"  {'level':<10} {'net':<4} {'layer':<8} {'cuts':>5} {'mA':>9} {'mA/cut':>8} {'limit':>7}"
                f" {'ratio':>6}  where")
    for level, groups, _ in levels:
        for net in NETS:
            best = {}
            for group in groups.values():
                for layer, entry in group[net].worst_vias().items():
                    if layer not in best or entry["per_cut"] > best[layer][1]["per_cut"]:
                        best[layer] = (group[net].level, entry)
            for layer in sorted(best):
                source, entry = best[layer]
                place = f"{source} {entry['box'].label()}"
                listed.add(id(entry))
                row(level, net, f"via {layer}", place, entry["per_cut"], entry["limit"], "mA/cut",
                    f"{entry['total'] * 1e3:.4f} mA in {entry['box'].cuts} cuts, {entry['pieces']} pieces")
                text.append(f"  {level:<10} {net:<4} {layer:<8} {entry['box'].cuts:5d} "
                            f"{entry['total'] * 1e3:9.4f} {entry['per_cut']:8.4f} {entry['limit']:7.3f} "
                            f"{entry['ratio']:6.3f}  {place}")
                data["layers"].append({"level": level, "net": net, "layer": layer, "kind": "via",
                                       "value": entry["per_cut"], "unit": "mA/cut", "limit": entry["limit"],
                                       "ratio": entry["ratio"], "where": place})
    text.append("")

    # Every strap and via over half its limit goes into the table as well
    for level, groups, _ in levels:
        for group in groups.values():
            for net in NETS:
                result = group[net]
                for entry in result.strap.values():
                    if entry["ratio"] > 0.5 and id(entry) not in listed:
                        row(level, net, f"strap {entry['box'].layer}", f"{result.level} {entry['box'].label()}",
                            entry["density"], entry["limit"], "mA/um")
                for entry in result.via.values():
                    if entry["ratio"] > 0.5 and id(entry) not in listed:
                        row(level, net, f"via {entry['box'].layer}", f"{result.level} {entry['box'].label()}",
                            entry["per_cut"], entry["limit"], "mA/cut")

    # Put the headline figures under the title
    measured = [item for item in rows if item["ratio"]]
    drops = [item for item in measured if item["item"] == "drop"]
    densities = [item for item in measured if item["item"] != "drop" and "tap region" not in item["item"]]
    summary = []
    if drops:
        highest = max(drops, key=lambda item: float(item["ratio"]))
        summary.append(f"Largest drop against its limit: {highest['level']}, {highest['net']}, {highest['note']} "
                       f"({float(highest['value']):.3f}% of {float(highest['limit']):g}%).")
    if densities:
        densest = max(densities, key=lambda item: float(item["ratio"]))
        summary.append(f"Highest current density against its limit: {densest['level']} {densest['net']} "
                       f"{densest['item']}, {float(densest['ratio']) * 100:.1f}% of the 70% limit.")
    summary.append(f"{len(faults)} of {len(rows)} figures over their limits or missing." if faults else
                   f"All {len(rows)} figures within their limits.")
    text[1:1] = [""] + summary

    with open(out / "grid.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    if faults:
        text.append(f"FAIL, {len(faults)} faults")
        text.extend(f"  {fault}" for fault in faults)
    else:
        text.append("PASS")
    data["faults"] = faults
    data["figures"] = len(rows)
    data["status"] = "FAIL" if faults else "PASS"
    (out / "grid.json").write_text(json.dumps(data, indent=1) + "\n")
    (out / "grid.rpt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    for fault in faults:
        print(f"grid: FAULT {fault}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Static drop and current density of the supply grid")
    commands = parser.add_subparsers(dest="command", required=True)

    sources = commands.add_parser("sources", help="write the taps as source files of the layout tool")
    sources.add_argument("--signoff", required=True)
    sources.add_argument("--size", type=float, required=True, help="tap size, um")
    sources.add_argument("--supply", type=float, default=1.2)
    sources.add_argument("--out", required=True)

    energies = commands.add_parser("energies", help="write the access energies of the memories' Liberty")
    energies.add_argument("--liberty", action="append", required=True, help="CORNER=FILE of a memory")
    energies.add_argument("--out", required=True)

    blocks = commands.add_parser("blocks", help="write each partition's power at each corner for the top's run")
    blocks.add_argument("--line", action="append", required=True, help="INSTANCE=FOLDER of a partition run")
    blocks.add_argument("--out", required=True)

    check = commands.add_parser("report", help="solve the rails and check them against their limits")
    check.add_argument("--line", action="append", required=True, help="INSTANCE=FOLDER of a partition run")
    check.add_argument("--top", help="folder of the top's run")
    check.add_argument("--signoff", help="sign-off configuration whose power.sources are the taps")
    check.add_argument("--lef", required=True, help="technology LEF, for the current limits")
    check.add_argument("--supply", type=float, default=1.2)
    check.add_argument("--load", type=float, default=1.25, help="factor on the workload's power")
    check.add_argument("--line-limit", type=float, default=0.6, help="partition drop limit, percent")
    check.add_argument("--top-limit", type=float, default=1.0, help="top drop limit, percent")
    check.add_argument("--total-limit", type=float, default=2.0, help="total drop limit, percent")
    check.add_argument("--taps", type=int, default=5, help="taps required on each net")
    check.add_argument("--tap-size", type=float, default=30.0, help="tap size, um")
    check.add_argument("--line-layers", type=lambda text: text.split(","), required=True,
                       help="layers that must carry current in a partition, comma separated")
    check.add_argument("--top-layers", type=lambda text: text.split(","), default=[],
                       help="layers that must carry current at the top, comma separated")
    check.add_argument("--spice", default="ngspice", help="circuit simulator command")
    check.add_argument("--threads", type=int, default=1, help="circuit simulator runs at once")
    check.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.command == "sources":
            Path(args.out).mkdir(parents=True, exist_ok=True)
            write_sources(read_taps(args.signoff), args.size, args.supply, args.out)
            print(f"ir: taps written to {args.out}/VDD.vsrc and VSS.vsrc")
            return 0
        if args.command == "energies":
            write_energies(args.liberty, args.out)
            return 0
        if args.command == "blocks":
            with open(args.out, "w") as stream:
                for item in args.line:
                    name, _, folder = item.partition("=")
                    for corner in CORNERS:
                        watts = level_power(folder, corner)
                        stream.write(f"{name} {corner} {watts:.6g}\n")
                        print(f"ir: {name} {watts * 1e3:.3f} mW at the {corner} corner")
            return 0
        if args.top and not args.signoff:
            raise GridError("--top needs --signoff for the taps")
        if args.top and not args.top_layers:
            raise GridError("--top needs --top-layers")
        return report(args)
    except (GridError, OSError, ValueError, KeyError) as error:
        print(f"grid: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
