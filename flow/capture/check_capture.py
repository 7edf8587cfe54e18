#!/usr/bin/env python3
# SRAM capture register check

import argparse
import re
import sys
from pathlib import Path

MACRO = re.compile(r"^RM_IHPSG13_")
OUTPUT_PIN = re.compile(r"^[AB]_DOUT\[\d+\]$")
REGISTER = re.compile(r"^sg13g2_(s?dfr|sdf|dfb|dll|dlh)")
# Cells that only pass the read data on; any of them on the way to the register is a fault
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb)")
REPAIR_KINDS = [
    (re.compile(r"^max_cap"), "maximum-capacitance buffer"),
    (re.compile(r"^max_slew|^slew"), "slew buffer"),
    (re.compile(r"^max_fanout|^fanout"), "fanout buffer"),
    (re.compile(r"^rebuffer|^split"), "setup repair buffer"),
    (re.compile(r"^hold|^eco_hold"), "hold buffer"),
]
LOGIC_DEPTH = 3


class CheckError(Exception):
    pass


def section(text, name):
    found = re.search(r"^\s*" + name + r"\s+\d+\s*;(.*?)^\s*END\s+" + name, text, re.S | re.M)
    if not found:
        raise CheckError(f"no {name} section in the DEF")
    return [s.strip() for s in found.group(1).split(";") if s.strip()]


def read_lefs(paths):
    sizes, pins = {}, {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read the LEF {path}: {error}")
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            outputs = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                pin_name, pin_body = pin.groups()
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
                if rect and re.search(r"DIRECTION\s+OUTPUT", pin_body):
                    x0, y0, x1, y1 = map(float, rect.groups())
                    outputs[pin_name] = ((x0 + x1) / 2, (y0 + y1) / 2)
            if outputs:
                pins[name] = outputs
    return sizes, pins


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read the DEF {path}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CheckError("no UNITS line in the DEF")
    dbu = float(units.group(1))

    instances = {}
    for entry in section(text, "COMPONENTS"):
        fields = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not fields:
            raise CheckError(f"unparsed component: {entry[:80]}")
        name, master, rest = fields.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        location = (int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4)) if place else None
        instances[name.replace("\\", "")] = (master, location)

    nets = {}
    for entry in section(text, "NETS"):
        fields = re.match(r"-\s+(\S+)(.*)", entry, re.S)
        if not fields:
            raise CheckError(f"unparsed net: {entry[:80]}")
        name, rest = fields.groups()
        rest = rest.split("+")[0]
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]
    return instances, nets


def pin_location(location, size, pin):
    x, y, orient = location
    width, height = size
    px, py = pin
    if orient == "N":
        return x + px, y + py
    if orient == "FS":
        return x + px, y + height - py
    if orient == "S":
        return x + width - px, y + height - py
    if orient == "FN":
        return x + width - px, y + py
    raise CheckError(f"macro orientation {orient} is not handled")


def repair_kind(name, master):
    for pattern, kind in REPAIR_KINDS:
        if pattern.search(name):
            return kind
    if REPEATER.search(master):
        return f"buffer ({master})"
    return None


def check(def_path, lef_paths, max_distance, report):
    sizes, macro_pins = read_lefs(lef_paths)
    instances, nets = read_def(def_path)
    by_pin = {}
    for net, pins in nets.items():
        for key in pins:
            by_pin[key] = net
    pins_of = {}
    for key in by_pin:
        pins_of.setdefault(key[0], []).append(key)

    macros = sorted(name for name, (master, _) in instances.items() if MACRO.search(master))
    if not macros:
        raise CheckError("no SRAM macro in the DEF")

    faults, rows = [], []
    for macro in macros:
        master, location = instances[macro]
        if master not in macro_pins or master not in sizes:
            raise CheckError(f"no LEF for {master}")
        if location is None:
            raise CheckError(f"{macro} is not placed")
        # An unread port's outputs have a net with no other pin
        outputs = [pin for pin in macro_pins[master] if OUTPUT_PIN.match(pin) and (macro, pin) in by_pin
                   and len(nets[by_pin[(macro, pin)]]) > 1]
        distances = []
        for pin in sorted(outputs, key=lambda p: (p[0], int(re.search(r"\d+", p[2:]).group()))):
            px, py = pin_location(location, sizes[master], macro_pins[master][pin])
            registers, beyond = trace_registers((macro, pin), instances, nets, by_pin, pins_of)
            if beyond or not registers:
                faults.append(f"{macro}/{pin} reaches no register within {LOGIC_DEPTH} cells")
            for register, path in registers:
                for cell in path:
                    kind = repair_kind(cell, instances[cell][0])
                    if kind:
                        faults.append(f"{macro}/{pin}: {kind} {cell} before {register}")
                reg_master, reg_location = instances[register]
                if reg_location is None:
                    raise CheckError(f"{register} is not placed")
                width, height = sizes.get(reg_master, (0.0, 0.0))
                distance = abs(reg_location[0] + width / 2 - px) + abs(reg_location[1] + height / 2 - py)
                distances.append(distance)
                if max_distance is not None and distance > max_distance:
                    faults.append(f"{macro}/{pin}: register {register} lies {distance:.1f} um from the pin "
                                  f"(limit {max_distance:.1f} um)")
        if not distances:
            faults.append(f"{macro} drives no capture register")
            continue
        rows.append((macro, master, len(distances), sum(distances) / len(distances), max(distances)))

    print(f"capture: {def_path}")
    print(f"{'macro':40} {'registers':>9} {'mean um':>8} {'max um':>8}")
    for macro, master, count, mean, worst in rows:
        print(f"{macro:40} {count:9d} {mean:8.1f} {worst:8.1f}")
    for fault in faults[:report]:
        print(f"FAULT {fault}")
    if len(faults) > report:
        print(f"FAULT ... and {len(faults) - report} more")
    return faults


def trace_registers(start, instances, nets, by_pin, pins_of):
    registers, beyond = [], False
    frontier = [(start, [])]
    for depth in range(LOGIC_DEPTH + 1):
        following = []
        for key, path in frontier:
            for inst, pin in nets[by_pin[key]]:
                if (inst, pin) == key or inst == "PIN" or inst not in instances:
                    continue
                master = instances[inst][0]
                if REGISTER.search(master):
                    registers.append((inst, path))
                elif MACRO.search(master):
                    continue
                else:
                    for out in pins_of.get(inst, []):
                        if out[1] in ("X", "Y") and out != (inst, pin):
                            following.append((out, path + [inst]))
        frontier = following
    if frontier:
        beyond = True
    return registers, beyond


def main():
    parser = argparse.ArgumentParser(description="Every SRAM output reaches its capture register directly.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-distance", type=float, default=None, help="um from the pin to the register's centre")
    parser.add_argument("--report", type=int, default=20, help="faults to print")
    args = parser.parse_args()
    try:
        faults = check(args.def_path, args.lef, args.max_distance, args.report)
    except CheckError as error:
        print(f"capture: FAIL, {error}")
        return 1
    if faults:
        print(f"capture: FAIL, {len(faults)} faults")
        return 1
    print("capture: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
