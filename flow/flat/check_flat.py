"""Flat timing summary and verdict."""

import argparse
import re
import sys
from pathlib import Path

NUMBERS = [
    "partitions", "unannotated_nets", "unannotated_constant_nets", "unloaded_drivers",
    "partially_annotated_nets", "check_setup_problems", "async_inputs_bounded",
    "setup_wns_ns", "setup_tns_ns", "setup_failing", "hold_wns_ns", "hold_tns_ns", "hold_failing",
    "top_registers", "partition_registers",
    "boundary_into_max_ns", "boundary_into_max_skew_ns", "boundary_into_min_ns", "boundary_into_min_skew_ns",
    "boundary_out_max_ns", "boundary_out_max_skew_ns", "boundary_out_min_ns", "boundary_out_min_skew_ns",
    "latency_top_min_ns", "latency_top_mean_ns", "latency_top_max_ns",
    "latency_line_min_ns", "latency_line_mean_ns", "latency_line_max_ns", "latency_line_minus_top_ns",
]
PATHS = ["boundary_into_max_path", "boundary_into_min_path", "boundary_out_max_path", "boundary_out_min_path"]

# Reader messages about a SPEF that does not match the netlist
SPEF_FAULT = re.compile(r"^\[(WARNING|ERROR) STA-\d+\].*\.spef\b")


def read_session(folder):
    """Figures of one session, and the faults found in reading them."""
    faults = []
    figures_file = folder / "figures.txt"
    log_file = folder / "session.log"
    if not figures_file.is_file():
        return None, [f"no figures in {figures_file}"]
    figures = {}
    for line in figures_file.read_text().splitlines():
        name, _, value = line.partition(" ")
        if not name or not value:
            faults.append(f"unparsed line in {figures_file}: {line!r}")
            continue
        figures[name] = value
    if figures.get("complete") != "1":
        tail = log_file.read_text().splitlines()[-5:] if log_file.is_file() else ["no session log"]
        faults.append(f"session stopped early ({' | '.join(tail)})")
    for name in NUMBERS:
        if name not in figures:
            if figures.get("complete") == "1":
                faults.append(f"figure {name} missing")
            continue
        try:
            figures[name] = float(figures[name])
        except ValueError:
            faults.append(f"figure {name} is not a number: {figures[name]!r}")
            del figures[name]
    if log_file.is_file():
        spef_lines = [line for line in log_file.read_text().splitlines() if SPEF_FAULT.match(line)]
        figures["spef_messages"] = len(spef_lines)
        if spef_lines:
            faults.append(f"{len(spef_lines)} SPEF reader messages, first: {spef_lines[0]}")
    else:
        faults.append(f"no session log {log_file}")
    return figures, faults


def judge(figures):
    """Faults of the timing itself."""
    faults = []
    checks = [
        ("setup_wns_ns", lambda v: v < 0, "setup WNS {:.3f} ns is negative, {} endpoints fail", "setup_failing"),
        ("hold_wns_ns", lambda v: v < 0, "hold WNS {:.3f} ns is negative, {} endpoints fail", "hold_failing"),
    ]
    for name, failing, text, count in checks:
        if name in figures and failing(figures[name]):
            faults.append(text.format(figures[name], int(figures.get(count, -1))))
    if figures.get("unannotated_nets", 0) > 0:
        faults.append(f"{int(figures['unannotated_nets'])} nets have no parasitics")
    if figures.get("partially_annotated_nets", 0) > 0:
        faults.append(f"{int(figures['partially_annotated_nets'])} nets have parasitics in part")
    if figures.get("check_setup_problems", 0) > 0:
        faults.append(f"check_setup finds {int(figures['check_setup_problems'])} problems")
    return faults


def cell(figures, name, width=8, digits=3):
    value = figures.get(name)
    if value is None:
        return "-".rjust(width)
    if isinstance(value, float) and name.endswith("_ns"):
        return f"{value:.{digits}f}".rjust(width)
    return f"{int(value)}".rjust(width)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, type=Path)
    parser.add_argument("--inputs", default="", help="line naming the inputs, for the summary")
    parser.add_argument("sessions", nargs="+", type=Path, help="session folders, named MODE_CORNER")
    args = parser.parse_args()

    rows = []
    all_faults = []
    for folder in args.sessions:
        print(f"flat: reading {folder}")
        label = folder.name.replace("_", "/", 1)
        figures, faults = read_session(folder)
        if figures is not None:
            faults += judge(figures)
        rows.append((label, figures or {}))
        all_faults += [f"FAULT {label}: {fault}" for fault in faults]

    head = (f"{'mode/corner':<12}{'WNS':>8}{'TNS':>11}{'fail':>6}{'hold':>9}{'hTNS':>11}{'fail':>6}"
            f"{'in':>8}{'in hold':>8}{'out':>8}{'out hold':>9}{'skew':>8}{'no RC':>6}{'setup':>6}")
    lines = ["Flat timing of rsd_top with its partitions (ns)", args.inputs, "", head]
    for label, figures in rows:
        lines.append(
            f"{label:<12}{cell(figures, 'setup_wns_ns')}{cell(figures, 'setup_tns_ns', 11)}"
            f"{cell(figures, 'setup_failing', 6)}{cell(figures, 'hold_wns_ns', 9)}{cell(figures, 'hold_tns_ns', 11)}"
            f"{cell(figures, 'hold_failing', 6)}{cell(figures, 'boundary_into_max_ns')}"
            f"{cell(figures, 'boundary_into_min_ns')}{cell(figures, 'boundary_out_max_ns')}"
            f"{cell(figures, 'boundary_out_min_ns', 9)}{cell(figures, 'latency_line_minus_top_ns')}"
            f"{cell(figures, 'unannotated_nets', 6)}{cell(figures, 'check_setup_problems', 6)}")
    lines += [
        "",
        "WNS, TNS and fail: setup over every path; hold, hTNS and fail: the same for hold.",
        "in: worst setup slack from a top register to a partition's register, memory or clock gate;",
        "out: the same from a partition's register into the top; in hold and out hold: the same for hold.",
        "skew: mean clock latency of the partitions' registers less the top's.",
        "no RC: loaded nets without parasitics. setup: check_setup problems.",
        "",
        "Worst paths across the boundary (slack, capture less launch clock latency, path):",
    ]
    for label, figures in rows:
        for direction in ("into", "out"):
            for side, name in (("max", "setup"), ("min", "hold")):
                key = f"boundary_{direction}_{side}"
                if f"{key}_path" in figures:
                    lines.append(f"  {label} {direction} {name}: {cell(figures, key + '_ns', 0)} skew "
                                 f"{cell(figures, key + '_skew_ns', 0)}  {figures[key + '_path']}")
    lines.append("")
    lines.append("Clock latency of clk at the registers, min/mean/max (top | partitions):")
    for label, figures in rows:
        top = "/".join(cell(figures, f"latency_top_{which}_ns", 0) for which in ("min", "mean", "max"))
        line = "/".join(cell(figures, f"latency_line_{which}_ns", 0) for which in ("min", "mean", "max"))
        lines.append(f"  {label}: {top} | {line}")
    lines.append("")
    lines.append("Drivers without parasitics (loaded nets, tie cells, no load) and partly annotated nets:")
    for label, figures in rows:
        counts = ", ".join(cell(figures, name, 0) for name in (
            "unannotated_nets", "unannotated_constant_nets", "unloaded_drivers", "partially_annotated_nets"))
        lines.append(f"  {label}: {counts}")
    lines.append("")
    lines += all_faults or ["PASS: every mode and corner meets setup and hold, fully annotated and constrained"]
    text = "\n".join(lines) + "\n"
    args.summary.parent.mkdir(parents=True, exist_ok=True)
    args.summary.write_text(text)
    print(text, end="")
    return 1 if all_faults else 0


if __name__ == "__main__":
    sys.exit(main())
