#!/usr/bin/env python3
# Grid report record

import argparse
import csv
import json
import sys
import textwrap
import time
from collections import defaultdict
from pathlib import Path

ENABLES = ("MEN", "WEN", "REN")


class RecordError(Exception):
    pass


def table(headers, rows):
    """A reStructuredText simple table."""
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(headers[index]), *(len(row[index]) for row in rows)) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, width=96, break_on_hyphens=False) + [""]


def read_accesses(path):
    """Clock edges of each memory port by enable state, for the window and the whole run."""
    counts = defaultdict(dict)
    spans = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("# span ns:"):
            for item in line.split(":", 1)[1].split(","):
                name, value = item.split()
                spans[name] = float(value)
            continue
        if not line or line.startswith("#"):
            continue
        words = line.split()
        counts[(words[0], words[1])][words[2]] = [int(word) for word in words[3:11]]
    if set(spans) != {"window", "run"} or not counts:
        raise RecordError(f"{path} gives no spans or no memory ports")
    return counts, spans


def enable_shares(states):
    """Share of clock edges with MEN, with REN, with WEN, and with MEN and REN together."""
    edges = sum(states) or 1
    share = {pin: sum(count for state, count in enumerate(states) if state >> (2 - bit) & 1) / edges
             for bit, pin in enumerate(ENABLES)}
    share["MEN and REN"] = sum(count for state, count in enumerate(states) if state & 0b101 == 0b101) / edges
    share["MEN and WEN"] = sum(count for state, count in enumerate(states) if state & 0b110 == 0b110) / edges
    return share


def read_energies(path):
    energies = {}
    for line in Path(path).read_text().splitlines():
        if line and not line.startswith("#"):
            cell, port, corner, state, joules = line.split()
            energies[(cell, port, corner, int(state))] = float(joules)
    return energies


def read_signoff(folder):
    report = json.loads((Path(folder) / "report.json").read_text())
    figures = report.get("figures", {})
    instances = {}
    with open(Path(folder) / "power" / "instances.tsv", newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            instances[row["instance"]] = row
    for key in ("power_mw", "macro_power_mw", "workload_ns", "ir_drop_mv", "ir_drop_pct"):
        if key not in figures:
            raise RecordError(f"{folder}/report.json gives no {key}")
    date = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime((Path(folder) / "report.json").stat().st_mtime))
    return {"verdict": report.get("verdict", "unknown"), "figures": figures, "instances": instances, "date": date}


def mw(value):
    return f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description="Write the grid report's record")
    parser.add_argument("--report", required=True, help="grid.json of the grid report")
    parser.add_argument("--accesses", required=True, help="memory accesses of the workload run")
    parser.add_argument("--energies", required=True, help="access energies of the memories")
    parser.add_argument("--signoff", action="append", required=True, help="DESIGN=FOLDER of a sign-off run")
    parser.add_argument("--command", required=True, help="command that writes this record")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        data = json.loads(Path(args.report).read_text())
        counts, spans = read_accesses(args.accesses)
        energies = read_energies(args.energies)
        signoff = {}
        for item in args.signoff:
            name, _, folder = item.partition("=")
            signoff[name] = read_signoff(folder)
        if set(signoff) != {"rsd_line", "rsd_top"}:
            raise RecordError("--signoff needs rsd_line and rsd_top")
        text = write(data, counts, spans, energies, signoff, args.command)
    except (RecordError, OSError, ValueError, KeyError) as error:
        print(f"record: FAIL, {error}")
        return 1
    Path(args.out).write_text("\n".join(text) + "\n")
    print(f"record: wrote {args.out}, report {data['status']}")
    return 0


def layout(items):
    """Database and date from a level's method line."""
    for item in items:
        if item.startswith("design "):
            return item.split(",")[0][len("design "):]
    return "an unrecorded database"


def write(data, counts, spans, energies, signoff, command):
    load = data["load"]
    corner = data["corner"]
    totals = data["totals_mw"]
    limits = data["limits"]
    supply = data["supply"]
    parts = {part["name"]: part for part in data["parts"]}
    other = "typ" if corner == "fast" else "fast"
    names = {"typ": "typical", "fast": "fast"}
    text = ["Power grid at 1.25 times the peak workload", "=" * 42, ""]
    text += paragraph(f"Generated by ``{command}`` from the last report of ``make grid``. Change "
                      "``flow/grid/record.py`` rather than this file.")

    # Layouts and outcome
    line_layout = layout(data["method"]["u_line0"])
    top_layout = layout(data["method"]["top"])
    state = {True: "routed", False: "placed"}
    text += paragraph(
        f"The report solves the {state['6_final' in line_layout]} partition ({line_layout}) four times, once "
        f"with each line's own activity, and the {state['6_final' in top_layout]} top ({top_layout}) fed at "
        "its ten taps, each partition drawing its current where the top's TopVia2 land on its straps. "
        f"Every drop, current and density below is solved with each load current at {load:g} times its "
        f"workload figure, at the {names[corner]} corner, where the peak workload draws more: {load:g} x "
        f"{totals[corner]:.1f} mW = {load * totals[corner]:.1f} mW, drawn from the {supply:.1f} V rail. "
        f"The report says {data['status']}, with {len(data['faults'])} of {data['figures']} figures over "
        "their limits or missing.")

    # Power
    text += ["Workload power", "-" * 14, ""]
    text += paragraph(
        "The workload is the testbench's peak run (all four lines bursting, 64-byte codewords with 16 parity "
        "bytes, every other symbol erased), taken over the window of "
        f"{spans['window']:.0f} ns that the testbench marks with its workload_from_ns and workload_to_ns "
        "figures.")
    rows = [[name, mw(part["typ_mw"]), mw(part["fast_mw"]), mw(part[f"{corner}_mw"] * load)]
            for name, part in parts.items()]
    rows.append(["total", mw(totals["typ"]), mw(totals["fast"]), mw(totals[corner] * load)])
    text += table(["Part", "Typical, mW", "Fast, mW", f"{names[corner].capitalize()} x {load:g}, mW"], rows)
    text.append("")
    text += paragraph(
        f"The {names[corner]} corner draws {100 * (totals[corner] / totals[other] - 1):.0f}% more than the "
        f"{names[other]} one, so the grid takes it. The fast Liberty is characterized at 1.32 V, and its "
        "power is drawn from the nominal 1.2 V, which gives a tenth more current than the corner's own "
        "supply would. Taken at 1.32 V, every drop as a share of the supply would be 1.21 times smaller.")

    # Rails
    text += ["Drop per rail", "-" * 13, ""]
    worst = {level: max(rail[level]["pct"] for rail in data["rails"].values() if level in rail)
             for level in ("partition", "top", "total")}
    within = all(worst[level] <= limits[level] for level in worst)
    text += paragraph(
        f"Limits at {load:g} times the workload power: {limits['partition']:g}% inside a partition, "
        f"{limits['top']:g}% from the taps to the partition pins and the top's cells, "
        f"{limits['total']:g}% in total, of {supply:.1f} V. The specification gives the partition and top "
        f"shares at the workload power, {limits['partition'] / load:g}% and {limits['top'] / load:g}%, which "
        f"add up to the total of {limits['total']:g}% divided by {load:g}. At {load:g} times the power they "
        f"become the {limits['partition']:g}% and {limits['top']:g}% "
        f"checked here. The worst drops ({worst['partition']:.3f}% and {worst['top']:.3f}%) "
        f"{'pass' if within else 'fail'}.")
    rows = []
    for net, rail in data["rails"].items():
        cells = [net]
        for level in ("partition", "top", "total"):
            item = rail.get(level)
            if item is None:
                cells.append("not solved")
                continue
            status = "over" if item["pct"] > limits[level] else "within"
            cells.append(f"{item['mv']:.2f} mV, {item['pct']:.3f}% ({status})")
        rows.append(cells)
    text += table(["Rail", "Partition", "Top", "Total"], rows)
    text.append("")
    places = [f"{rail['partition']['where']} on {net}" for net, rail in data["rails"].items() if "partition" in rail]
    tops = [f"the {rail['top']['where']} on {net}" for net, rail in data["rails"].items() if "top" in rail]
    text += paragraph(f"The worst partition drop is in {' and '.join(places)}, and the worst top drop is at "
                      f"{' and '.join(tops)}.")

    # Taps
    text += ["Taps", "-" * 4, ""]
    text += paragraph(
        "A tap's region is every node of the top's network that reaches this tap through less resistance, "
        "summed along the grid, than any other tap. The drop of a region is the worst drop of the top's "
        "cells and partition landing points in it, against the top's limit. Its total is the larger of that "
        "and, for each partition landed on in the region, the drop at its worst landing point there plus the "
        "worst drop inside the partition, against the total limit. The strap and via columns give the "
        "region's worst piece at the top level as a share of 70% of the layer's DC limit. Currents are at "
        "the load, with the workload's in parentheses, and Lines names the partitions landed on in the "
        "region.")
    rows = []
    sums = defaultdict(float)
    for tap in data["taps"]:
        sums[tap["net"]] += tap["ma"]
    for tap in data["taps"]:
        worst = tap["worst"]
        rows.append([tap["net"], f"{tap['x']:.0f}", f"{tap['ma']:.1f} ({tap['ma_workload']:.1f})",
                     f"{100 * tap['ma'] / sums[tap['net']]:.0f}%",
                     f"{tap['top_mv']:.2f} ({tap['top_pct']:.3f}%)",
                     f"{tap['total_mv']:.2f} ({tap['total_pct']:.3f}%)",
                     f"{worst['strap']['layer']} {worst['strap']['ratio']:.2f}" if "strap" in worst else "none",
                     f"{worst['via']['layer']} {worst['via']['ratio']:.2f}" if "via" in worst else "none",
                     ", ".join(name.replace("u_line", "") for name in tap["blocks"]) or "none"])
    text += table(["Net", "x, um", "mA", "Share", "Region drop, mV", "Total, mV", "Strap", "Via", "Lines"], rows)
    text.append("")
    text += paragraph(f"The taps carry {sums['VDD']:.1f} mA on VDD and {sums['VSS']:.1f} mA on VSS at the load.")

    # Layers
    text += ["Current density per layer", "-" * 25, ""]
    text += paragraph(
        "The worst strap or via of each layer at either level, in mA per um of width for wires and per cut "
        "for vias, against 70% of the DCCURRENTDENSITY of the technology LEF, and the ratio of the two. "
        "Metal2 to Metal4 carry no straps, only the plates of the via stacks, which are counted with their "
        "vias.")
    best = {}
    for item in data["layers"]:
        key = (item["layer"], item["net"])
        if key not in best or item["ratio"] > best[key]["ratio"]:
            best[key] = item
    order = ["Metal1", "Via1", "Via2", "Via3", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
    rows = []
    for layer in order:
        cells = [layer]
        for net in ("VDD", "VSS"):
            item = best.get((layer, net))
            cells.append(f"{item['value']:.3f} of {item['limit']:.2f}, {item['ratio']:.2f} ({item['level']})"
                         if item else "missing")
        rows.append(cells)
    text += table(["Layer", "VDD", "VSS"], rows)
    text.append("")

    # Sign-off's power
    line, top = signoff["rsd_line"], signoff["rsd_top"]
    text += ["The report's power and sign-off's", "-" * 33, ""]
    text += paragraph(
        "Every figure above rests on the grid report's own power. Sign-off's power and ir checks, and the "
        "drops they give, rest on sign-off's power (build/signoff/rsd_line/power and "
        "build/signoff/rsd_top/power), at the typical corner and the workload power itself, and those drops "
        "are judged against its limits of 0.6% for the partition and 1.0% for the top.")
    dates = [item.split(" of ", 1)[1] for item in (line_layout, top_layout) if " of " in item]
    older = ", before the layouts that the report read were written" \
        if dates and max(line["date"], top["date"]) < min(dates) else ""
    report_line = parts["u_line0"]
    rows = [
        ["partition, u_line0", mw(line["figures"]["power_mw"]), mw(report_line["typ_mw"]),
         mw(report_line["fast_mw"]), f"{line['figures']['ir_drop_mv']:.2f} mV"],
        ["top, all levels", mw(top["figures"]["power_mw"]), mw(totals["typ"]), mw(totals["fast"]),
         f"{top['figures']['ir_drop_mv']:.2f} mV"],
    ]
    text += table(["Level", "Sign-off, mW", "Report, typical", "Report, fast", "Sign-off's drop"], rows)
    text.append("")
    line_memories = sum(item["used"] for item in data["memories"]
                        if item["corner"] == "typ" and item["level"] == "u_line0") * 1e3
    text += paragraph(
        f"Sign-off's last runs said {line['verdict']} for the partition ({line['date']}) and "
        f"{top['verdict']} for the top ({top['date']}){older}. At the "
        f"same corner sign-off's power is {totals['typ'] / top['figures']['power_mw']:.1f} times below the "
        f"report's in all, and {line_memories / line['figures']['macro_power_mw']:.1f} times below it in a "
        f"partition's memories ({line['figures']['macro_power_mw']:.2f} against {line_memories:.2f} mW), "
        "which carry most of the difference.")

    # Memories, power by each method
    memories = [item for item in data["memories"] if item["corner"] == "typ"
                and (item["level"] == "u_line0" or item["name"] == "u_detect0.u_ref.u_macro")]
    rows = []
    for item in memories:
        found = (line if item["level"] == "u_line0" else top)["instances"].get(item["name"])
        if found is None:
            raise RecordError(f"sign-off's power has no instance {item['name']}")
        item["signoff"] = float(found["total_w"])
        rows.append([item["instance"], mw(item["signoff"] * 1e3), mw(item["engine"] * 1e3),
                     mw(item["window"] * 1e3), mw(item["run"] * 1e3)])
    text += table(["Memory, typical corner", "Sign-off", "Engine, window", "Accesses, window", "Accesses, run"],
                  rows)
    text.append("")
    text += paragraph(
        "The columns are in mW at the workload power. Sign-off and the layout tool's timing engine, in the "
        "report, evaluate the Liberty's internal power tables on the pins' activity. The access columns "
        "count each clock edge of each port by the state of its enables and take the Liberty's energy for "
        "that state. The table below gives, for each port and span, the share of clock edges with each "
        "enable high, the product of the memory enable's share and that of the port's access (read or "
        "write), and the share of edges that do access.")

    # Enables, to show where the factors come from
    rows = []
    shares = {}
    for item in memories:
        scope = "rsd_tb.dut." + (item["instance"] if item["level"] == "u_line0" else item["name"])
        for (path, port), spans_of in sorted(counts.items()):
            if path != scope or "BIST" in port:
                continue
            for span in ("window", "run"):
                share = enable_shares(spans_of[span])
                access = "REN" if share["REN"] >= share["WEN"] else "WEN"
                shares[(item["name"], port, span)] = share
                rows.append([f"{item['instance']} {port}", span, f"{share['MEN']:.3f}", f"{share['REN']:.3f}",
                             f"{share['WEN']:.3f}", f"{share['MEN'] * share[access]:.3f}",
                             f"{share['MEN and ' + access]:.3f}"])
    text += table(["Port", "Span", "MEN", "REN", "WEN", "Product", "Access"], rows)
    text.append("")

    tag = next(item for item in memories if item["name"].startswith("u_tag"))
    detector = next(item for item in memories if item["name"].startswith("u_detect"))
    run_share = shares[(tag["name"], "A", "run")]
    read = energies[("RM_IHPSG13_1P_512x64_c2_bm_bist", "A", "typ", 5)] * 1e12
    written = energies[("RM_IHPSG13_1P_512x64_c2_bm_bist", "A", "typ", 6)] * 1e12
    text += paragraph(
        "Both use the kit's typical Liberty (sign-off's copy differs in one timing_type line), so the energy "
        f"of an access is the same, {read:.1f} pJ a read and {written:.1f} pJ a write on the 512x64 clock "
        "pin. Two things differ, and the tag store shows both:")
    text += textwrap.wrap(
        f"Sign-off averages the activity over the whole run, {line['figures']['workload_ns']:.0f} ns from "
        "reset, since signoff/rsd_line.toml and signoff/rsd_top.toml set no power.from_ns and power.to_ns. "
        f"The report takes the window of {spans['window']:.0f} ns in which input and output both run. The "
        "deinterleaver delivers nothing until it holds (D - 1)(I - 1) + E = 2,912 bytes, so the tag store, "
        "the codeword buffer and the decoder idle for much of the run. The tag store's counted accesses "
        f"give {tag['window'] * 1e3:.2f} mW in the window and {tag['run'] * 1e3:.2f} mW over the run, a "
        f"factor of {tag['window'] / tag['run']:.1f}.",
        width=96, initial_indent="* ", subsequent_indent="  ")
    text += textwrap.wrap(
        "The Liberty puts the access energy on the clock pin under conditions such as A_MEN & !A_WEN & "
        "A_REN, and both timing engines weight it by the product of the enables' duties, as if they were "
        "independent. In the window both enables are high in nearly every cycle, so the product is close "
        f"to the truth ({tag['engine'] * 1e3:.2f} against {tag['window'] * 1e3:.2f} mW). Over the whole "
        f"run MEN is high in {100 * run_share['MEN']:.0f}% of the cycles and REN in "
        f"{100 * run_share['REN']:.0f}%, nearly always together, so the product "
        f"({run_share['MEN'] * run_share['REN']:.3f}) is {run_share['MEN and REN'] / (run_share['MEN'] * run_share['REN']):.1f} "
        f"times below the share of cycles that read ({run_share['MEN and REN']:.3f}), and sign-off's "
        f"{tag['signoff'] * 1e3:.2f} mW is {tag['run'] / tag['signoff']:.1f} times below the "
        f"{tag['run'] * 1e3:.2f} mW that the same accesses take.",
        width=96, initial_indent="* ", subsequent_indent="  ")
    text.append("")
    text += paragraph(
        f"The two factors give the tag store's {tag['window'] / tag['signoff']:.1f} between the report and "
        "sign-off. The report therefore gives each memory the higher of the timing engine's power and that "
        "of its counted accesses in the window. The detector's reference memories at the top access in few "
        "cycles, with reads and writes apart, so the product of the duties falls short even in the window, "
        f"and their counted accesses come to {detector['window'] / detector['engine']:.1f} times the timing "
        f"engine's figure ({detector['window'] * 1e3:.2f} against {detector['engine'] * 1e3:.2f} mW). They "
        "write most in the first part of the run, which is why sign-off, averaging over it, gives them more "
        "than the report's timing engine does.")

    # Faults and what is left out
    text += ["Faults and what was not checked", "-" * 31, ""]
    if data["faults"]:
        text += ["The report fails on these figures:", "", "::", ""]
        text += [f"   {fault}" for fault in data["faults"]]
    else:
        text.append("Every figure is within its limit.")
    text.append("")
    text += paragraph(
        "Not checked: dynamic drop; the macros' own pin metal and internal grid; the power at the slow corner "
        "(1.08 V, 125 C), which the report does not take; the address and data pin energy of a memory whose "
        "counted accesses exceed the timing engine's figure; and sign-off's drop at the report's power, since "
        "sign-off takes its own.")
    return text[:-1]


if __name__ == "__main__":
    sys.exit(main())
