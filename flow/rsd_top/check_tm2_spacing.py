#!/usr/bin/env python3
# TopMetal2 wide-line spacing check

import argparse
import re
import sys
from pathlib import Path

LAYER = "TopMetal2"
WIDE = 5.0
RUN = 50.0
SPACE = 5.0
DEFAULT_WIDTH = 2.0

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class CheckError(Exception):
    pass


def statements(text, section):
    found = re.search(r"^\s*" + section + r"\s+\d+\s*;(.*?)^\s*END\s+" + section, text, re.S | re.M)
    if not found:
        return []
    body = found.group(1)
    return [s.strip() for s in body.split(";") if s.strip()]


def via_plates(text, units):
    """Top-layer plates of the design's own vias, centred on the via origin."""
    plates = {}
    for item in statements(text, "VIAS"):
        name = item.split()[1]
        if "VIARULE" in item:
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", item)
            if not layers:
                raise CheckError(f"via {name}: no LAYERS")
            if layers.group(3) != LAYER:
                continue
            numbers = {}
            for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                value = re.search(r"\+\s*" + key + r"((?:\s+-?\d+)+)", item)
                numbers[key] = [int(v) for v in value.group(1).split()] if value else None
            for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
                if numbers[key] is None:
                    raise CheckError(f"via {name}: no {key}")
            if "PATTERN" in item:
                raise CheckError(f"via {name}: a cut PATTERN is not read by this check")
            rows, columns = numbers["ROWCOL"]
            width = columns * numbers["CUTSIZE"][0] + (columns - 1) * numbers["CUTSPACING"][0] + 2 * numbers["ENCLOSURE"][2]
            height = rows * numbers["CUTSIZE"][1] + (rows - 1) * numbers["CUTSPACING"][1] + 2 * numbers["ENCLOSURE"][3]
            dx = dy = 0
            if numbers["ORIGIN"]:
                dx, dy = numbers["ORIGIN"]
            if numbers["OFFSET"]:
                dx += numbers["OFFSET"][2]
                dy += numbers["OFFSET"][3]
            plates[name] = [(dx - width / 2, dy - height / 2, dx + width / 2, dy + height / 2)]
        else:
            boxes = []
            for layer, x0, y0, x1, y1 in re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                if layer == LAYER:
                    boxes.append((int(x0), int(y0), int(x1), int(y1)))
            if "POLYGON" in item and LAYER in item:
                raise CheckError(f"via {name}: a POLYGON on {LAYER} is not read by this check")
            if boxes:
                plates[name] = boxes
    return plates


def wires(text, section, plates, special):
    shapes = []
    for item in statements(text, section):
        net = item.split()[1]
        parts = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NOSHIELD)\s|\bNEW\s", item)
        for part in parts[1:]:
            words = part.split()
            if not words:
                continue
            on_layer = words[0] == LAYER
            if on_layer and ("RECT" in words[:4] or "POLYGON" in words[:4]):
                rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", part)
                if not rect:
                    raise CheckError(f"net {net}: an unread shape on {LAYER}: {part[:80]}")
                shapes.append((net, tuple(int(v) for v in rect.groups())))
                continue
            width_text = words[1] if len(words) > 1 and re.fullmatch(r"\d+", words[1]) else None
            width = int(width_text) if width_text is not None and special else None
            points = []
            last = None
            for x, y in POINT.findall(part):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
            after = part[part.rfind(")") + 1:].split() if points else []
            if width is None:
                width = DEFAULT_WIDTH
            half = width / 2
            extension = 0 if special else half
            for (x0, y0), (x1, y1) in zip(points, points[1:]) if on_layer else []:
                if x0 != x1 and y0 != y1:
                    raise CheckError(f"net {net}: a diagonal segment on {LAYER}")
                if y0 == y1:
                    shapes.append((net, (min(x0, x1) - extension, y0 - half, max(x0, x1) + extension, y0 + half)))
                else:
                    shapes.append((net, (x0 - half, min(y0, y1) - extension, x0 + half, max(y0, y1) + extension)))
            if after and after[0] in plates and last is not None:
                for x0, y0, x1, y1 in plates[after[0]]:
                    shapes.append((net, (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1)))
    return shapes


def pins(text):
    shapes = []
    for item in statements(text, "PINS"):
        net_match = re.search(r"\+\s*NET\s+(\S+)", item)
        net = net_match.group(1) if net_match else item.split()[1]
        ports = re.split(r"\+\s*PORT\b", item)
        for port in ports:
            layers = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\S+\s+\d+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            where = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            for layer, x0, y0, x1, y1 in layers:
                if layer != LAYER:
                    continue
                if not where:
                    raise CheckError(f"pin {net}: a {LAYER} shape without a place")
                if where.group(3) not in ("N", "S", "FN", "FS"):
                    raise CheckError(f"pin {net}: orientation {where.group(3)} is not read by this check")
                px, py = int(where.group(1)), int(where.group(2))
                x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
                if where.group(3) in ("S", "FS"):
                    y0, y1 = -y1, -y0
                if where.group(3) in ("S", "FN"):
                    x0, x1 = -x1, -x0
                shapes.append((net, (px + x0, py + y0, px + x1, py + y1)))
    return shapes


def check(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CheckError("no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    plates = via_plates(text, scale)
    shapes = wires(text, "SPECIALNETS", plates, True) + wires(text, "NETS", plates, False) + pins(text)
    shapes = sorted(set((net, tuple(v / scale for v in box)) for net, box in shapes))
    if not shapes:
        raise CheckError(f"no {LAYER} shape in {path}")
    print(f"tm2: {len(shapes)} {LAYER} shapes in {path}")

    faults = []
    wide = 0
    for i, (net_a, a) in enumerate(shapes):
        width_a = min(a[2] - a[0], a[3] - a[1])
        wide += width_a > WIDE
        for net_b, b in shapes[i + 1:]:
            width_b = min(b[2] - b[0], b[3] - b[1])
            if max(width_a, width_b) <= WIDE:
                continue
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_x <= 0 and gap_y <= 0:
                if net_a != net_b:
                    faults.append(f"short: {net_a} {a} touches {net_b} {b}")
                continue
            if gap_x > 0 and gap_y > 0:
                continue
            gap = gap_x if gap_x > 0 else gap_y
            run = (min(a[3], b[3]) - max(a[1], b[1])) if gap_x > 0 else (min(a[2], b[2]) - max(a[0], b[0]))
            if run > RUN and gap < SPACE:
                faults.append(f"TM2.bR: {net_a} {a} and {net_b} {b} are {gap:.3f} um apart over {run:.1f} um")
    print(f"tm2: {wide} shapes wider than {WIDE} um")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check the spacing of wide TopMetal2 lines in a DEF")
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        faults = check(args.def_file)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"tm2: FAIL, the check could not run: {error}")
        return 1
    for fault in faults:
        print(f"tm2: {fault}")
    if faults:
        print(f"tm2: FAIL, {len(faults)} faults")
        return 1
    print("tm2: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
