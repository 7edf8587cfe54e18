#!/usr/bin/env python3
"""Power change between two layouts, per class and mechanism"""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from recovery import power_class, read_kinds, read_macros  # noqa: E402

LEVELS = (("partition", "line"), ("top", "top"))
CLASSES = ("clock network", "register", "logic", "hold and delay", "macro")
TOLERANCE_W = 1e-9
BUFFER_KINDS = ("setup repair", "capacitance, slew and fanout", "port", "hold ECO")


def fail(message):
    sys.exit(f"power attribution: {message}")


def read_instances(path):
    """Internal, switching, leakage and total power of each instance, in W"""
    power = {}
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) == 5 and re.match(r"^-?[0-9.]+e[-+][0-9]+$", words[3]):
                    power[words[4].replace("\\", "")] = tuple(float(word) for word in words[:4])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not power:
        fail(f"{path} holds no instance powers")
    return power


def read_pairs(path, columns):
    rows = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != columns:
                fail(f"unparsed line in {path}: {line.rstrip()}")
            rows[words[0].replace("\\", "")] = words[1:]
    return rows


class Layout:
    def __init__(self, folder, supply):
        self.folder = folder
        self.cells = {name: words[0] for name, words in read_pairs(f"{folder}/cells.txt", 2).items()}
        self.registers, self.clock = read_kinds(f"{folder}/kinds.txt")
        self.power = read_instances(f"{folder}/instances_typ.rpt")
        macros = read_macros(f"{folder}/macros_typ.txt")
        self.kind = {}
        for name, cell in self.cells.items():
            if cell == "rsd_line":
                continue
            if name not in self.power:
                fail(f"{name} has no power in {folder}")
            is_macro = cell.startswith("RM_IHPSG13")
            self.kind[name] = power_class(name, cell, self.registers, self.clock, is_macro)
            if is_macro:
                counted = macros[name][1]
                if counted is None:
                    fail(f"no counted accesses for {name} in {folder}")
                internal, switching, leakage, total = self.power[name]
                self.power[name] = (internal + counted - total, switching, leakage, counted)

        # Switching power of each instance's output wires, at the activity of each pin, and its loads
        self.wire = collections.Counter()
        self.loads = collections.defaultdict(set)
        for pin, (density, wire_pf, loads) in read_pairs(f"{folder}/outputs.txt", 4).items():
            instance = pin.rsplit("/", 1)[0]
            self.wire[instance] += 0.5 * supply ** 2 * float(density) * float(wire_pf) * 1e-12
            if loads != "-":
                self.loads[instance] |= {load.replace("\\", "") for load in loads.split(",")}
        over = [name for name in self.kind if self.wire[name] > self.power[name][1] * 1.001 + 1e-12]
        if over:
            fail(f"{len(over)} instances in {folder} draw more on their wires than their switching power, "
                 f"first {over[0]}")

        # Repair buffers that each cell drives, directly or through other such buffers
        self.buffers = {name for name, kind in self.kind.items()
                        if kind == "logic" and logic_kind(name) in BUFFER_KINDS
                        and self.cells[name].startswith(("sg13g2_buf", "sg13g2_inv"))}
        self.behind = {}
        for name in self.cells:
            if name in self.buffers:
                continue
            found = set()
            queue = [load for load in self.loads[name] if load in self.buffers]
            while queue:
                buffer = queue.pop()
                if buffer not in found:
                    found.add(buffer)
                    queue.extend(load for load in self.loads[buffer] if load in self.buffers)
            self.behind[name] = found

    def behind_wire(self, names):
        """Wire power of the buffer nets behind these cells"""
        return sum(self.wire[buffer] for name in names for buffer in self.behind.get(name, ()))

    def of(self, kind):
        return {name for name, value in self.kind.items() if value == kind}


def total(layout, names, column=3):
    return sum(layout.power[name][column] for name in names)


# Logic cells by the step that put them in
def logic_kind(name):
    base = name.rsplit(".", 1)[-1]
    if base.startswith(("rebuffer", "split", "clone")):
        return "setup repair"
    if base.startswith("remap"):
        return "setup repair remap"
    if base.startswith(("max_cap", "load_slew", "fanout", "max_length", "wire")):
        return "capacitance, slew and fanout"
    if base.startswith(("input", "output")):
        return "port"
    if base.startswith("eco_hold"):
        return "hold ECO"
    return "synthesis"


def mechanism(rows, label, watts, detail=""):
    rows.append({"mechanism": label, "mw": watts * 1e3, "detail": detail})


def level_attribution(level, before, after, inputs):
    clock_slew = read_instances(f"{after.folder}/instances_clock_slew_typ.rpt")
    input_slews = read_instances(f"{after.folder}/instances_input_slews_typ.rpt")
    for name, values in after.power.items():
        if after.kind.get(name) == "macro":
            continue
        for other in (clock_slew, input_slews):
            if name not in other or abs(other[name][1] - values[1]) > TOLERANCE_W or \
                    abs(other[name][2] - values[2]) > TOLERANCE_W:
                fail(f"{level}: switching or leakage of {name} moved with the slews alone")

    classes = {kind: {"before": total(before, before.of(kind)) * 1e3, "after": total(after, after.of(kind)) * 1e3}
               for kind in CLASSES}
    for values in classes.values():
        values["change"] = values["after"] - values["before"]
    rows = collections.defaultdict(list)
    internal = lambda table, names: sum(table[name][0] for name in names)
    change = lambda names_before, names_after, column=3: \
        total(after, names_after, column) - total(before, names_before, column)
    wire = lambda layout, names: sum(layout.wire[name] for name in names)

    # Registers: every one is in both layouts
    registers = after.of("register")
    if registers != before.of("register"):
        fail(f"{level}: {len(registers ^ before.of('register'))} registers are in one layout only")
    resized = {name for name in registers if before.cells[name] != after.cells[name]}
    same = registers - resized
    mechanism(rows["register"], "internal, clock pin slew", internal(after.power, same) - internal(clock_slew, same))
    mechanism(rows["register"], "internal, other input slews", internal(clock_slew, same) - internal(input_slews, same))
    mechanism(rows["register"], "internal, output load", internal(input_slews, same) - internal(before.power, same))
    mechanism(rows["register"], "leakage", change(same, same, 2))
    changes = collections.Counter(f"{before.cells[name]} to {after.cells[name]}" for name in resized)
    mechanism(rows["register"], "resized registers: internal and leakage",
              change(resized, resized, 0) + change(resized, resized, 2),
              f"{len(resized)} cells: " + ", ".join(f"{count} {cells}" for cells, count in changes.most_common(2)))
    tree = (wire(after, registers) + after.behind_wire(registers)) - \
        (wire(before, registers) + before.behind_wire(registers))
    handed = after.behind_wire(registers) - before.behind_wire(registers)
    mechanism(rows["register"], "switching, wire of the output nets and the buffer nets behind them", tree)
    mechanism(rows["register"], "switching, wire handed to the buffers behind them", -handed)
    mechanism(rows["register"], "switching, pins driven",
              change(registers, registers, 1) - (wire(after, registers) - wire(before, registers)))

    # Logic: the repair buffers of each step and the gates without their wire, then all of the wire
    logic_before, logic_after = before.of("logic"), after.of("logic")
    gates_before, gates_after = logic_before - before.buffers, logic_after - after.buffers
    cost = lambda names_before, names_after: \
        change(names_before, names_after) - (wire(after, names_after) - wire(before, names_before))
    for kind in BUFFER_KINDS:
        names_before = {name for name in before.buffers if logic_kind(name) == kind}
        names_after = {name for name in after.buffers if logic_kind(name) == kind}
        mechanism(rows["logic"], f"{kind} buffers: internal, leakage, pins driven", cost(names_before, names_after),
                  f"{len(names_before)} to {len(names_after)} cells")
    if inputs == "registers":
        # Renumbered by synthesis, so taken as a whole, with the clock pin slew's share apart
        share = internal(after.power, gates_after) - internal(clock_slew, gates_after)
        mechanism(rows["logic"], "gates: internal, register clock pin slew", share)
        mechanism(rows["logic"], "gates: internal, leakage, pins driven, other", cost(gates_before, gates_after) - share,
                  f"{len(gates_before)} to {len(gates_after)} cells")
    else:
        both = gates_before & gates_after
        kept = {name for name in both if before.cells[name] == after.cells[name]}
        sized = both - kept
        mechanism(rows["logic"], "gates: internal, register clock pin slew",
                  internal(after.power, kept) - internal(clock_slew, kept))
        mechanism(rows["logic"], "gates: internal, other input slews",
                  internal(clock_slew, kept) - internal(input_slews, kept))
        mechanism(rows["logic"], "gates: internal, output load", internal(input_slews, kept) - internal(before.power, kept))
        mechanism(rows["logic"], "gates: leakage, pins driven", cost(kept, kept) - change(kept, kept, 0),
                  f"{len(kept)} cells")
        mechanism(rows["logic"], "gates: resized, internal, leakage, pins driven", cost(sized, sized),
                  f"{len(sized)} cells")
        counts = lambda names: ", ".join(f"{count} {kind}" for kind, count in
                                         collections.Counter(logic_kind(name) for name in names).most_common())
        mechanism(rows["logic"], "gates in one layout only: internal, leakage, pins driven",
                  cost(gates_before - both, gates_after - both),
                  f"removed {counts(gates_before - both)}, added {counts(gates_after - both)}")

    # Wire of each net, with the buffer nets given to the cell that drives the buffers
    mechanism(rows["logic"], "switching, wire of the gates' nets and the buffer nets behind them",
              (wire(after, gates_after) + after.behind_wire(gates_after)) -
              (wire(before, gates_before) + before.behind_wire(gates_before)))
    mechanism(rows["logic"], "switching, wire of the buffer nets behind registers", handed)
    roots = lambda layout, kinds: {name for name in layout.behind if layout.kind.get(name, "partition") in kinds}
    behind = lambda kinds: after.behind_wire(roots(after, kinds)) - before.behind_wire(roots(before, kinds))
    mechanism(rows["logic"], "switching, wire of the buffer nets behind macros and partitions",
              behind(("macro", "partition")))
    mechanism(rows["logic"], "switching, wire of the buffer nets behind clock and hold cells",
              behind(("clock network", "hold and delay")))
    mechanism(rows["logic"], "switching, wire of the buffer nets behind input ports",
              (wire(after, after.buffers) - after.behind_wire(after.behind)) -
              (wire(before, before.buffers) - before.behind_wire(before.behind)))

    # Clock network and hold cells as a whole, with the clock gates apart
    for kind in ("clock network", "hold and delay"):
        names_before, names_after = before.of(kind), after.of(kind)
        if kind == "clock network":
            gates_before = {name for name in names_before if "lgcp" in before.cells[name]}
            gates_after = {name for name in names_after if "lgcp" in after.cells[name]}
            mechanism(rows[kind], "clock gates", change(gates_before, gates_after),
                      f"{len(gates_before)} to {len(gates_after)} cells")
            names_before, names_after = names_before - gates_before, names_after - gates_after
            label = "tree buffers"
        else:
            label = "hold and delay cells"
        mechanism(rows[kind], f"{label}: internal and leakage", change(names_before, names_after, 0) +
                  change(names_before, names_after, 2), f"{len(names_before)} to {len(names_after)} cells")
        mechanism(rows[kind], f"{label}: switching, wire", wire(after, names_after) - wire(before, names_before))
        mechanism(rows[kind], f"{label}: switching, pins driven", change(names_before, names_after, 1) -
                  (wire(after, names_after) - wire(before, names_before)))
    mechanism(rows["macro"], "counted accesses", change(before.of("macro"), after.of("macro")))

    # The mechanisms must add up to each class's change
    for kind in CLASSES:
        parts = sum(row["mw"] for row in rows[kind])
        if abs(parts - classes[kind]["change"]) > TOLERANCE_W * 1e3:
            fail(f"{level} {kind}: mechanisms add up to {parts:.6f} mW, the class changed by "
                 f"{classes[kind]['change']:.6f} mW")
        print(f"power attribution: {level} {kind} {classes[kind]['before']:.3f} to {classes[kind]['after']:.3f} mW, "
              f"change {classes[kind]['change']:+.4f} mW in {len(rows[kind])} mechanisms")
    return {"classes": classes, "mechanisms": rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="folder with line/ and top/ of the earlier layouts")
    parser.add_argument("--after", required=True, help="folder with line/ and top/ of the later layouts")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--top-inputs", default="registers", choices=("registers", "all"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    result = {}
    for level, folder in LEVELS:
        print(f"power attribution: reading {level}")
        before = Layout(f"{args.before}/{folder}", args.supply)
        after = Layout(f"{args.after}/{folder}", args.supply)
        result[level] = level_attribution(level, before, after, args.top_inputs if level == "top" else "all")

    # Chip figures: each partition as the one measured
    chip = collections.Counter()
    rows = []
    for level, _ in LEVELS:
        weight = args.partitions if level == "partition" else 1
        for kind in CLASSES:
            chip[kind] += weight * result[level]["classes"][kind]["change"]
            for row in result[level]["mechanisms"][kind]:
                rows.append({"level": level, "class": kind, "mechanism": row["mechanism"],
                             "chip_mw": weight * row["mw"], "detail": row["detail"]})
    result["chip"] = {"classes": dict(chip), "total": sum(chip.values()),
                      "largest": sorted((row for row in rows if row["class"] in ("register", "logic")),
                                        key=lambda row: -abs(row["chip_mw"]))[:10], "rows": rows}
    print("power attribution: chip change per class, mW: " +
          ", ".join(f"{kind} {chip[kind]:+.3f}" for kind in CLASSES) + f", total {sum(chip.values()):+.3f}")
    for row in result["chip"]["largest"]:
        print(f"power attribution: {row['chip_mw']:+.4f} mW {row['level']} {row['class']}, {row['mechanism']}"
              + (f" ({row['detail']})" if row["detail"] else ""))
    with open(args.out, "w") as stream:
        json.dump(result, stream, indent=1)
    print(f"power attribution: wrote {args.out}")


if __name__ == "__main__":
    main()
