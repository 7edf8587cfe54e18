#!/usr/bin/env python3
"""Each own check of the line partition passes its good case and fails its bad ones."""

import subprocess
import sys
import tempfile
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
CASES = PROJECT / "tests/cases"
HERE = Path(__file__).resolve().parent

FLOW_GOOD = {
    "--synth-log": "floorplan_flow_synth_good.txt",
    "--floorplan-log": "floorplan_flow_floorplan_good.txt",
    "--pdn-log": "floorplan_flow_pdn_good.txt",
    "--place-log": "floorplan_flow_place_good.txt",
    "--detail-log": "floorplan_flow_detail_good.txt",
}


def flow_case(**bad):
    logs = dict(FLOW_GOOD)
    logs.update({f"--{key.replace('_', '-')}": name for key, name in bad.items()})
    command = [sys.executable, str(HERE / "check_flow.py")]
    for option, name in logs.items():
        command += [option, str(CASES / name)]
    return command


def floorplan_case(def_name, *extra):
    return [sys.executable, str(HERE / "check_floorplan.py"), "--def", str(CASES / def_name), *extra]


def plan_case(report):
    out = Path(tempfile.gettempdir()) / "rsd_line_floorplan_test.tcl"
    return [sys.executable, str(PROJECT / "floorplan/rsd_line.py"), "--synth-report", str(CASES / report),
            "--out", str(out)]


CASES_TO_RUN = [
    ("flow logs without faults", flow_case(), 0, "PASS"),
    ("a constraint that matches nothing", flow_case(synth_log="floorplan_flow_unmatched.txt"), 1,
     "a constraint matches nothing"),
    ("an unconstrained endpoint", flow_case(place_log="floorplan_flow_unconstrained.txt"), 1, "unconstrained endpoints"),
    ("an unconnected supply", flow_case(pdn_log="floorplan_flow_supply.txt"), 1, "Unconnected shape on net VSS"),
    ("an illegal macro", flow_case(floorplan_log="floorplan_flow_illegal_macro.txt"), 1, "illegal macro"),
    ("an illegal placement", flow_case(detail_log="floorplan_flow_illegal_place.txt"), 1, "DPL-0033"),
    ("a missing log", flow_case(detail_log="floorplan_flow_absent.txt"), 1, "cannot read a log"),
    ("the frozen outline at the release 1.5 area", plan_case("floorplan_area_frozen.rpt"), 0,
     "die 1618.56 x 1020.60 um"),
    ("an area above the frozen core's limit", plan_case("floorplan_area_over.rpt"), 1, "above 54%"),
    ("a floorplan that meets its targets", floorplan_case("floorplan_good.def"), 0, "PASS"),
    ("utilization outside its band", floorplan_case("floorplan_utilization.def"), 1, "lies outside 50% to 60%"),
    ("a cell in a macro keep-out", floorplan_case("floorplan_keep_out.def"), 1, "keep-out of u_dil.u_bank0"),
    ("a pin outside the window", floorplan_case("floorplan_pin_window.def"), 1, "outside the window's west segment"),
    ("a pin off the window's edges", floorplan_case("floorplan_pin_edge.def"), 1, "on neither the north nor the west edge"),
    ("a pin on the other edge from its group", floorplan_case("floorplan_pin_side.def"), 1,
     "its group belongs on the north edge"),
    ("a bank that is not mirrored", floorplan_case("floorplan_orientation.def"), 1, "must be mirrored"),
    ("three scan chains", floorplan_case("floorplan_scan.def"), 1, "only 3 of 4 chains"),
    ("signals routed above Metal5", floorplan_case("floorplan_good.def", "--settings", str(CASES / "floorplan_layers.mk")),
     1, "above Metal5"),
]


def main():
    failures = 0
    for title, command, status, says in CASES_TO_RUN:
        run = subprocess.run(command, capture_output=True, text=True, cwd=PROJECT)
        output = run.stdout + run.stderr
        passed = run.returncode == status and says in output
        print(f"test_checks: {'ok  ' if passed else 'FAIL'} {title}: exit {run.returncode}, expected {status} "
              f"with '{says}'")
        if not passed:
            failures += 1
            print(output)
    print(f"test_checks: {len(CASES_TO_RUN) - failures} of {len(CASES_TO_RUN)} cases behave as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
