# Antenna ratios of the top's input ports

import argparse
import re
import sys

# The kit deck's cumulative metal and via ratio limits, without and with diffusion on the net, and
# the share of them that a port may take, so that the chip's own wire to the port has room
TIGHT_LIMIT = 200.0
DIFFUSION_LIMIT = 20000.0
TIGHT_CUT_LIMIT = 20.0
DIFFUSION_CUT_LIMIT = 500.0
SHARE = 0.9
# The deck counts a net as protected above this much diffusion, in um2
PROTECTED_DIFFUSION = 0.16

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract of the top, with the routed antenna areas")
parser.add_argument("--cell", default="rsd_top")
parser.add_argument("--report", required=True)
args = parser.parse_args()

try:
    with open(args.lef) as stream:
        text = stream.read()
except OSError as error:
    sys.exit(f"FAIL {args.cell}: cannot read {args.lef}: {error}")
macro = re.search(rf"^MACRO {re.escape(args.cell)}\n(.*?)^END {re.escape(args.cell)}", text, re.M | re.S)
if not macro:
    sys.exit(f"FAIL {args.cell}: no macro {args.cell} in {args.lef}")

# Read every input pin's totals and the writer's largest cumulative area ratio
ports = []
faults = []
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", macro.group(1), re.M | re.S):
    if not re.search(r"^\s*DIRECTION INPUT ;", body, re.M) or re.search(r"^\s*USE (POWER|GROUND) ;", body, re.M):
        continue
    gate = [float(value) for value in re.findall(r"^\s*ANTENNAGATEAREA (\S+) ;$", body, re.M)]
    diffusion = [float(value) for value in re.findall(r"^\s*ANTENNADIFFAREA (\S+) ;$", body, re.M)]
    ratios = [float(value) for value in re.findall(r"^\s*ANTENNAMAXAREACAR (\S+) LAYER \S+ ;$", body, re.M)]
    cut_ratios = [float(value) for value in re.findall(r"^\s*ANTENNAMAXCUTCAR (\S+) LAYER \S+ ;$", body, re.M)]
    if not gate:
        faults.append(f"input {name} has no total gate area")
        continue
    if not ratios:
        faults.append(f"input {name} has no cumulative area ratio")
        continue
    protected = sum(diffusion) > PROTECTED_DIFFUSION
    limit = SHARE * (DIFFUSION_LIMIT if protected else TIGHT_LIMIT)
    ratio = max(ratios)
    ports.append((ratio / limit, name, sum(gate), sum(diffusion), ratio, limit, protected))
    if ratio > limit:
        faults.append(f"input {name} at ratio {ratio:.1f}, above {limit:g}"
                      f"{' with its diode' if protected else ' without a diode'}")
    cut_limit = SHARE * (DIFFUSION_CUT_LIMIT if protected else TIGHT_CUT_LIMIT)
    if cut_ratios and max(cut_ratios) > cut_limit:
        faults.append(f"input {name} at via ratio {max(cut_ratios):.2f}, above {cut_limit:g}")
if not ports and not faults:
    faults.append(f"no input pins in {args.lef}")

# Write every port, tightest first
ports.sort(reverse=True)
unprotected = [port for port in ports if not port[6]]
lines = [f"{args.cell}: {len(ports)} input ports, {len(ports) - len(unprotected)} with a diode, "
         f"{len(unprotected)} without, read from {args.lef}",
         f"Limits: {SHARE * TIGHT_LIMIT:g} without diffusion, {SHARE * DIFFUSION_LIMIT:g} with more than "
         f"{PROTECTED_DIFFUSION} um2 of it", ""]
if unprotected:
    lines.append(f"Highest without a diode: {unprotected[0][1]} at {unprotected[0][4]:.1f}")
if ports:
    lines.append(f"Highest with a diode: " + next((f"{port[1]} at {port[4]:.1f}" for port in ports if port[6]), "none"))
lines += ["", f"{'port':<24}{'gate um2':>10}{'diff um2':>10}{'ratio':>10}{'limit':>8}  verdict"]
for share, name, gate, diffusion, ratio, limit, protected in ports:
    lines.append(f"{name:<24}{gate:>10.4f}{diffusion:>10.4f}{ratio:>10.1f}{limit:>8g}  {'FAIL' if ratio > limit else 'pass'}")
with open(args.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(f"antenna: {line}" for line in lines[:5] if line))
for fault in faults:
    print(f"FAIL {args.cell}: {fault}")
if faults:
    sys.exit(f"antenna: {len(faults)} input ports fail in {args.cell}")
print(f"antenna: PASS every input port of {args.cell} within its limit")
