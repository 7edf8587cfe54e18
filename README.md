# Bowhead-RSD

Bowhead-RSD is the erasure-aided Reed-Solomon decoder of a four-line
VDSL2/ADSL2+ receiver, built in IHP SG13G2 for a 115 MHz core clock. Each line
has its own hardened partition, `rsd_line`, placed four times (`u_line0` to
`u_line3`). The top level, `rsd_top`, holds the impulse-noise detectors, the
APB register file with its error statistics and the merge of the four decoded
streams onto the framer's 64-bit stream. A partition deinterleaves its line's
bytes on two 512x64 SRAM banks, resolves each byte's erasure from the
detector's symbol verdict as it leaves, and decodes up to 16 parity bytes of
errors and erasures with a modified Berlekamp-Massey solver, Chien search and
Forney correction.

![Top level, placed](runs/rsd_top_placed.png)

The design is specified in `doc/specification.rst` (plan, floorplan and
clocking), `doc/interface.rst` (ports and registers) and
`doc/design_review.rst` (review findings and the tests that cover them).

## Status

The RTL, the reference model, the testbench and both levels through placement
and global routing are in place (the trial-netlist milestone). Clock trees,
detailed routing, GDS, hand-off views from a routed partition and the full
sign-off run are not done yet, so **the design is not signed off**. The
figures below come from the CI run (`make ci`) on commit cddf90d, which took
13.9 minutes on this machine, unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner | 8.695 ns (115 MHz), 0.26 ns uncertainty, 5% OCV | partition placed WNS +0.57 ns, top placed WNS +1.10 ns, TNS 0 at both (placement parasitics, ideal clocks, scan flops at both levels) | `make line-place`, `make top-place` |
| Hold at fast corner | >= 0 with 50 ps uncertainty | not run (no clock tree); top at -0.68 ns with ideal clocks before repair | `runs/rsd_top_place.rst` |
| APB clock | 50 MHz, asynchronous | worst pclk path +4.53 ns placed | `runs/rsd_top_place.rst` (c7f5610) |
| Scan shift | 25 MHz | SDC in place, timing not run | |
| Port budgets | demapper 3.1 ns, framer 4.7 ns, APB 9 ns | in the SDCs; early sign-off `sdc` and `constrained` pass at both levels | `make line-early top-early` |
| Burst rate | 100% of one byte per clock | 100% | testbench `workload` |
| Decode latency | at most 48 cycles | 47 (34 solver multipliers) | testbench, every run |
| Partition cells | planned 18,000, limit 36,000 | 20,618 synthesized | `make line-synth` |
| Top cells | planned 11,000 own logic, limit 22,000 | 16,433 synthesized, 20,923 placed with scan and its enable tree | `make top-synth top-place` |
| Channels between partitions | at most 40 um | 39.84 and 39.90 um | `make top-floorplan-check` |
| Top global routing | no overflow | 1 track on Metal4 by `u_line2` (0 before the top's scan flops, 1,123 with the first pin window) | `make top-grt` |
| Static IR drop | 2% at 1.25 x peak power (0.6% partition, 1.0% top at workload power) | estimates only: partition 0.24%, top about 0.6% | `runs/rsd_line_placement.rst`, `runs/rsd_top_grid.rst` |
| Current density | under 70% of the DC limit | not measured | |
| TopMetal2 spacing | 5 um beside lines over 5 um wide and 50 um long | no violation in the placed grid | `make top-tm2-check` |
| Equivalence, placed partition against RTL | proved | proved in 4 s | `make line-equiv` |
| Testbench | every run passes | every run passes at both levels | sign-off `bench` |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | partition passes both; top 25 of 30 (pending) and control passed | sign-off `mutants` |

Open items stand in `signoff/pending` with their figures. The run table and
the records of the runs that decided something are in `runs/`.

## Known weaknesses

These were found by reasoning, by probes in simulation or by the sign-off
tool, and are not fixed:

* A verdict that arrives in its deadline cycle, for a symbol exactly E bytes
  long, holds the input for about two cycles per symbol (seen with I = D = 1
  and S = E = 16), which breaks one byte per clock for such a demapper.
* The partition keeps early verdicts for the next two symbols only. A third
  (possible only with one-byte symbols during an input hold) is ignored, and
  that symbol is taken as clean and counted as a missing verdict.
* The demapper's gap rule, ceil(S/16) + 4 idle cycles after a symbol of S
  bytes, does not cover the design's worst-case need of ceil(Smax/16) + 1
  after every symbol when lengths vary strongly and verdicts come late. Full
  rate then rests on the symbol table's spare entries (3 of 14 used in the
  peak workload).
* ``out_ready`` is not registered at the partition's pin.
* The top's global route keeps 1 track of overflow since its scan flops were
  added, and its scan chains have not been shifted through in simulation.
* Five mutants of the top survive (`signoff/pending`): two change no port, two
  show only with resets shorter than the minimum, and one needs a failing
  macro.
* The equivalence job turns the tool's control rule off, so pulses on clocks
  and resets are not checked by that step.
* The partition is 15% and the top's own logic 49% over their planned cell
  counts, within the limits.
* The partition's abstract and timing views come from a placed, not a routed,
  partition, so every top figure that crosses a partition is an estimate.
* The mutant check's netlist once failed in simulation because Verilator reads
  a part-select with a negative start unshifted; the detector's RTL was
  rewritten to an equal form (`runs/mutants_baseline.rst`).

## Building

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, Python 3 with pytest, and the
sign-off command `signoff`, which is the project's sign-off. The synthesis,
layout, simulation and equivalence tools, their versions and the step each
one runs are listed in `tools/README.rst`.

Make `build/` a link to a folder outside the checkout, then run:

| Command | What it does |
|---|---|
| `make` | every result from the committed files: both levels through placement, views, checks and pictures |
| `make ci` | the test command: model tests, unit testbenches, sign-off `lock,design,bench,mutants` at both levels, the partition through placement with flow checks, equivalence and early sign-off, the top through placement with its checks and early sign-off, and each own check on its bad inputs |
| `make line-equiv` | equivalence of the placed partition with the RTL |
| `make top-grt` | global routing of the top |

Stages are redone when the content of their inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`common`, `line`, `top`) |
| `tb/` | top-level testbench (twelve runs) |
| `tests/` | unit testbenches and test inputs (`tests/cases`) |
| `model/` | bit-exact Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `floorplan/`, `flow/` | floorplan generators, grid, placement and check scripts |
| `signoff/`, `design.json`, `designs/` | sign-off configurations |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool commands, synthesis and equivalence scripts |
