#!/usr/bin/env python3
# Expected saving of the new clock gates

import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

NEW_GATES = r"^(u_cfg_cg|u_dil\.u_derive_cg|u_decoder\.u_derive_cg|u_mbist_cg)\.u_cell$"
COUNTERS = r"^(settle_count|bist_tail)\["
GATE_CELL = "sg13g2_slgcp_1"
SCAN_FLOP = "sg13g2_sdfrbpq_1"
LEAF_BUFFER = "sg13g2_buf_2"
OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK")

# Pins that must hold still through the window for the gates to stay closed
STATIC_PINS = r"^(cfg_\w+(\[\d+\])?|mbist_en)$"

# The tree builder's leaves take eight sinks at most on this library
LEAF_SINKS = 8


def log(message):
    print(f"gating saving: {message}", flush=True)


def fail(message):
    sys.exit(f"gating saving: FAIL, {message}")


def read_netlist(path):
    text = Path(path).read_text()
    cells = re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if not cells:
        fail(f"no cells read from {path}")
    kind = {}
    pins = {}
    drivers = {}
    sinks = collections.defaultdict(list)
    for cell, name, body in cells:
        name = name.lstrip("\\")
        kind[name] = cell
        pins[name] = {pin: net.lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", body)}
        for pin, net in pins[name].items():
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                sinks[net].append(name)
    return kind, pins, drivers, sinks


def register(name):
    return name.split("$")[0]


def read_liberty(path, cells):
    text = Path(path).read_text()
    pin_cap = {}
    leakage = {}
    for cell in cells:
        found = re.search(rf'^\s*cell\s*\(\s*"?{cell}"?\s*\)', text, re.MULTILINE)
        if found is None:
            fail(f"{cell} is not in {path}")
        following = re.compile(r"^\s*cell\s*\(", re.MULTILINE).search(text, found.end())
        body = text[found.start():following.start() if following else len(text)]
        leakage[cell] = float(re.search(r"cell_leakage_power\s*:\s*([0-9.eE+-]+)", body).group(1)) * 1e-12
        for pin in re.finditer(r"pin \(\"?(\w+)\"?\)\s*\{", body):
            found = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", body[pin.end():pin.end() + 1500])
            if found:
                pin_cap[(cell, pin.group(1))] = float(found.group(1))
    return pin_cap, leakage


def read_spef_wires(path):
    names = {}
    wires = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                _, net, cap = line.split()[:3]
                wires[names.get(net, net)] = float(cap)
            elif re.match(r"^\*\d+ \S+", line):
                number, name = line.split()[:2]
                names[number] = name.replace("\\", "")
    if not wires:
        fail(f"no nets read from {path}")
    return wires


def read_grid_power(path):
    # Report lines are internal, switching, leakage and total in W, then the instance
    rows = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and re.match(r"^-?[0-9.]+e[+-]\d+$", fields[0]):
            rows[fields[4].replace("\\", "")] = tuple(float(value) for value in fields[:4])
    if not rows:
        fail(f"no instance read from {path}")
    return rows


def read_signoff_power(path):
    rows = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance":
            continue
        if len(fields) != 6:
            fail(f"unparsed line in {path}: {line.strip()}")
        rows[fields[0].replace("\\", "")] = tuple(float(value) for value in fields[2:6])
    return rows


def read_activity(path):
    activity = {}
    window = None
    for line in open(path):
        if line.startswith("#"):
            window = line[2:].strip()
            continue
        fields = line.split()
        if len(fields) != 3:
            fail(f"unparsed line in {path}: {line.strip()}")
        activity[fields[0]] = (float(fields[1]), float(fields[2]))
    return window, activity


def main():
    parser = argparse.ArgumentParser(description="List the expected power saving of the new clock gates")
    parser.add_argument("--netlist", required=True, help="this revision's synthesized partition")
    parser.add_argument("--layout", required=True, help="the earlier routed partition netlist")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--power", required=True, help="the grid session's instance report, typical corner")
    parser.add_argument("--signoff-power", required=True, help="sign-off's instance table of the same layout")
    parser.add_argument("--activity", nargs="+", required=True, help="window activity of each line")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--clock", required=True, help="the clock port's name in the activity files")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # Confirm that the configuration holds through every line's window
    density = None
    for path in args.activity:
        window, activity = read_activity(path)
        if args.clock not in activity:
            fail(f"{path} gives no activity for {args.clock}")
        density = activity[args.clock][0] * 1e9
        static = [name for name in activity if re.match(STATIC_PINS, name)]
        if len(static) != 44:
            fail(f"{path} gives {len(static)} configuration and BIST pins, 44 expected")
        moving = [name for name in static if activity[name][0] != 0.0]
        if moving:
            fail(f"{', '.join(moving)} change inside the window of {path}, so the gates would open")
        log(f"{len(static)} configuration and BIST pins hold still in {Path(path).name} ({window})")

    # Find the flops behind the new gates and the logic that drives their enables
    kind, pins, drivers, _ = read_netlist(args.netlist)
    gates = sorted(name for name in kind if re.match(NEW_GATES, name))
    if len(gates) != 4:
        fail(f"{len(gates)} new clock gates in {args.netlist}, 4 expected")
    gated_nets = {pins[gate]["GCLK"]: gate for gate in gates}
    gated = {register(name): gated_nets[pins[name]["CLK"]] for name in kind
             if "CLK" in pins[name] and pins[name]["CLK"] in gated_nets}
    counters = sorted(name for name in kind if re.match(COUNTERS, name) and "CLK" in pins[name])
    if any(pins[name]["CLK"] in gated_nets for name in counters):
        fail("a counter flop sits behind a new gate")
    cone = []
    seen = set()
    stack = [pins[gate]["GATE"] for gate in gates] + [pins[name]["D"] for name in counters]
    while stack:
        driver = drivers.get(stack.pop())
        if driver is None or driver in seen or "CLK" in pins[driver]:
            continue
        seen.add(driver)
        cone.append(kind[driver])
        stack += [net for pin, net in pins[driver].items() if pin not in OUTPUTS]
    behind = collections.Counter(gated.values())
    groups = ", ".join(f"{gate[:-len('.u_cell')]} {count}" for gate, count in sorted(behind.items()))
    log(f"{len(gated)} flops behind {len(gates)} new gates ({groups}), "
        f"{len(counters)} counter flops, {len(cone)} enable and counter cells")

    # Find the same flops in the earlier layout, with the leaves that clock them
    layout_kind, layout_pins, layout_drivers, layout_sinks = read_netlist(args.layout)
    flops = {name for name in layout_kind if "CLK" in layout_pins[name] and register(name) in gated}
    missing = set(gated) - {register(name) for name in flops}
    if missing:
        fail(f"{len(missing)} gated flops are not in {args.layout}, such as {sorted(missing)[0]}")
    leaves = sorted({layout_pins[name]["CLK"] for name in flops})
    wires = read_spef_wires(args.spef)
    cells = set(layout_kind[name] for name in flops) | {layout_kind[layout_drivers[net]] for net in leaves}
    cells |= {GATE_CELL, SCAN_FLOP, LEAF_BUFFER} | set(cone)
    pin_cap, leakage = read_liberty(args.liberty, sorted(cells))
    volts = args.supply

    def switching(farads):
        return 0.5 * farads * volts * volts * density

    def sink_cap(name):
        cell = layout_kind[name]
        pin = "CLK" if "CLK" in layout_pins[name] else "A"
        return pin_cap[(cell, pin)] * 1e-12

    # Count each item with both instance tables
    items = {}
    for source, rows in (("grid", read_grid_power(args.power)), ("signoff", read_signoff_power(args.signoff_power))):
        def row(name):
            if name not in rows:
                fail(f"{name} has no power in the {source} table")
            return rows[name]

        saved = collections.OrderedDict()
        flop_power = [row(name)[0] for name in flops]
        saved["flop clock pins"] = (len(flops), sum(flop_power))

        # Leaves that clock only gated flops go whole, with their input pin and share of the parent net
        only = [net for net in leaves if all(sink in flops for sink in layout_sinks[net])]
        shared = [net for net in leaves if net not in only]
        whole = sum(sum(row(layout_drivers[net])[:3]) for net in only)
        parent = 0.0
        for net in only:
            leaf = layout_drivers[net]
            upper = layout_pins[leaf]["A"]
            parent += sink_cap(leaf) + wires.get(upper, 0.0) * 1e-12 / len(layout_sinks[upper])
        saved["leaves with gated flops only"] = (len(only), whole)
        saved["their input pins and parent wire"] = (len(only), switching(parent))

        # Shared leaves lose the gated flops' pins and their share of the wire, by sink count
        share = 0.0
        for net in shared:
            sinks = layout_sinks[net]
            gated_sinks = [sink for sink in sinks if sink in flops]
            wire = wires[net] * 1e-12
            load = sum(sink_cap(sink) for sink in gated_sinks) + wire * len(gated_sinks) / len(sinks)
            share += row(layout_drivers[net])[1] * load / (sum(sink_cap(sink) for sink in sinks) + wire)
        saved["shared leaves, gated flops' pins and wire"] = (len(shared), share)

        # Take a closed gate's own power from the gates whose enable holds low in the window
        window, activity = read_activity(args.activity[0])
        idle = [name for name in rows if layout_kind.get(name, "").startswith("sg13g2_slgcp")
                and activity.get(f"{name}.GATE", (1.0, 1.0)) == (0.0, 0.0)]
        if not idle:
            fail(f"no clock gate in {args.layout} is closed through the window of {args.activity[0]}")
        closed = sum(row(name)[0] for name in idle) / len(idle)
        wire_per_sink = sum(wires[net] for net in leaves) * 1e-12 / sum(len(layout_sinks[net]) for net in leaves)

        added = collections.OrderedDict()
        added["clock gates, enables idle"] = (len(gates), len(gates) * (closed + leakage[GATE_CELL]))
        added["their clock pins on the free-running leaves"] = (
            len(gates), len(gates) * switching(pin_cap[(GATE_CELL, "CLK")] * 1e-12 + wire_per_sink))
        added["counter flops on the free-running clock"] = (
            len(counters), len(counters) * (sum(flop_power) / len(flop_power) + leakage[SCAN_FLOP]
                                            + switching(pin_cap[(SCAN_FLOP, "CLK")] * 1e-12 + wire_per_sink)))
        added["comparator and counter logic, leakage"] = (len(cone), sum(leakage[cell] for cell in cone))
        buffers = sum(math.ceil(count / LEAF_SINKS) for count in behind.values())
        added["gated clock nets while closed, leaf leakage"] = (buffers, buffers * leakage[LEAF_BUFFER])

        total = sum(watts for _, watts in saved.values()) - sum(watts for _, watts in added.values())
        items[source] = {"saved": saved, "added": added, "partition_w": total, "chip_w": total * args.partitions,
                         "idle_gates": sorted(idle), "flop_mean_w": sum(flop_power) / len(flop_power)}
        log(f"{source}: {1e3 * sum(w for _, w in saved.values()):.4f} mW saved, "
            f"{1e3 * sum(w for _, w in added.values()):.4f} mW added, {1e3 * total:.4f} mW a partition, "
            f"{1e3 * total * args.partitions:.4f} mW for {args.partitions} partitions")

    # Write the table
    lines = [f"{'item':48s} {'count':>6s} {'grid, uW':>10s} {'sign-off, uW':>13s}"]
    for part, sign in (("saved", 1), ("added", -1)):
        for item, (count, watts) in items["grid"][part].items():
            other = items["signoff"][part][item][1]
            lines.append(f"{item:48s} {count:6d} {sign * 1e6 * watts:+10.3f} {sign * 1e6 * other:+13.3f}")
    lines.append(f"{'partition':48s} {'':6s} {1e6 * items['grid']['partition_w']:+10.3f} "
                 f"{1e6 * items['signoff']['partition_w']:+13.3f}")
    lines.append(f"{'chip':48s} {args.partitions:6d} {1e6 * items['grid']['chip_w']:+10.3f} "
                 f"{1e6 * items['signoff']['chip_w']:+13.3f}")
    (args.out / "saving.txt").write_text("\n".join(lines) + "\n")
    (args.out / "saving.json").write_text(json.dumps(items, indent=1) + "\n")
    print("\n".join(lines))
    log(f"written to {args.out}")


if __name__ == "__main__":
    main()
