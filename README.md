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

![Top level, routed](runs/rsd_top_routed.png)

The design is specified in `doc/specification.rst` (plan, floorplan and
clocking), `doc/interface.rst` (ports and registers) and
`doc/design_review.rst` (review findings and the tests that cover them).

## Status

Both levels are routed to GDS and have been through the whole sign-off run, and
the RTL is frozen (`runs/rtl_freeze.rst`). The partition is signed off
(SIGNOFF PASS). The top's whole run ends SIGNOFF OPEN: every check passes but
the mutants, of which five survive against four allowed (`signoff/pending`), so
**the design is not signed off**. The figures below come
from the layouts built from commit d07dfb0 and the sign-off runs on them
(`runs/first_pass.rst`), unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner | 8.695 ns (115 MHz), 0.26 ns uncertainty, 5% OCV | sign-off: partition WNS +1.097 ns, top +0.386 ns (top timed on the partition's views), TNS 0 at both, every mode; flat +0.750 ns | sign-off `slack`, `make flat-timing` |
| Hold at fast corner | >= 0 with 50 ps uncertainty | sign-off: partition +0.047 ns, top +0.088 ns at the fast corner; flat +0.061 ns | sign-off `slack`, `make flat-timing` |
| APB clock | 50 MHz, asynchronous | met in every mode and corner (sign-off `slack` at the top) | sign-off `slack` |
| Scan shift | 25 MHz | met at both levels and flat (flat WNS +2.72 ns at slow) | sign-off `slack`, `make flat-timing` |
| Port budgets | demapper 3.1 ns, framer 4.7 ns, APB 9 ns | sign-off `sdc`, `constrained` and `clocks` pass at both levels | sign-off |
| Burst rate | 100% of one byte per clock | 100% | testbench `workload` |
| Decode latency | at most 48 cycles | 47 | testbench, every run |
| Partition cells | planned 18,000, limit 36,000 | 20,614 synthesized | sign-off `size` |
| Top cells | planned 11,000 own logic, limit 22,000 | 16,428 synthesized (6,495 registers); 94,599 cells over all levels | `make top-synth`, sign-off `levels` |
| Channels between partitions | at most 40 um | 39.84 and 39.90 um | `make top-floorplan-check` |
| Routing | no overflow, no violation | 0 overflow and 0 violations at both levels | flow logs |
| DRC and LVS | clean, no waiver | 0 DRC items and LVS clean at both levels (density not checked, no metal fill) | sign-off `drc`, `lvs` |
| Static IR drop | 2% at 1.25 x peak power (0.6% partition, 1.0% top at workload power) | worst total 0.74% (VSS, taps to `u_line3`'s cells); partition 0.095%, top 0.67% | `make grid` |
| Current density | under 70% of the DC limit | at most 23.2% of the 70% limit (Metal1 rail) | `make grid` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide and 50 um long | no violation on the routed top | `make top-tm2-final` |
| Scan | every chain shifts, no chain on a synchronizer's first stage | 4 chains in the partition, 20 at the chip, all shift a pattern unchanged | `make gate` |
| Control outputs after reset | never unknown | 33 known in all 400 cycles | `make gate-xstate` |
| Memory BIST | all 20 macros | all 20 pass on the routed netlists | `make gate-mbist` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (one exclusion) | sign-off `coverage` |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | partition 29 of 30 and 18 of 20; top 25 of 30 (pending) and 17 of 20 | sign-off `mutants` |
| Testbench | every run passes | every run passes at both levels, RTL and netlists | sign-off `bench`, `gatesim` |

Open items stand in `signoff/pending` with their figures. The run table and
the records of the runs that decided something are in `runs/`.

## Known weaknesses

These were found by reasoning, by probes in simulation, by the own scripts or
by the sign-off tool, and are not fixed:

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
* Five mutants of the top survive (`signoff/pending`): two change no port, two
  show only with resets shorter than the minimum, and one needs a failing
  macro.
* The equivalence job turns the tool's control rule off, so pulses on clocks
  and resets are not checked by that step.
* The partition is 15% and the top's own logic 49% over their planned cell
  counts, within the limits.
* The top's global route closes with little room: the tightest gcell is at
  108%, and small changes of the partition's views moved the overflow between
  0 and 127 tracks before the reference macros were moved
  (`runs/first_pass.rst`).
* The flow's global-route check cannot see the partition's gates, so the
  partition abstract carries the pins' antenna areas, added by the abstract
  script, and the top places a diode at every partition edge net. The kit's
  stricter antenna deck has not been run on the top's GDS.
* The kit's 512x64 SRAM layout holds 795 Metal1 pin shapes off the 5 nm grid.
  Sign-off takes the kit's macros as black boxes, so this shows only when the
  top is checked with a partition's GDS inside it (`runs/first_pass.rst`).
* No metal fill is inserted, and sign-off's DRC notes that density was not
  checked.
* The gate-level checks run without cell delays and cover scan shift, not
  capture. Flat timing and the grid report use the flow's one extraction,
  not a minimum and maximum RC.
* The SDC sets no clock-path slew limit, so the project has no clock-slew
  script. Sign-off's `clocks` check holds clock-pin slew to 150 ps at the
  typical corner.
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
| `make` | every result from the committed files: both levels to GDS, the partition's views, checks and pictures |
| `make ci` | the test command: model tests, unit testbenches, sign-off `lock,design,bench,coverage,mutants` at both levels, the partition to GDS with flow checks, equivalence and early sign-off, the top through placement on the routed partition's views with its checks and early sign-off, and each own check on its bad inputs |
| `make line-route`, `make top-route` | either level to GDS (`build/rsd_line/final`, `build/rsd_top/final`) |
| `make signoff` | both levels to GDS, the sign-off command on the partition and then on the top, the own scripts and their bad inputs; fails if any of them fails |
| `make gate` | scan shift through every chain, the four-state reset check and memory BIST on the routed netlists |
| `make flat-timing` | the top with its four partitions and their parasitics, every mode at the slow and fast corners |
| `make grid` | IR drop and current density per tap, strap and via at the peak workload |
| `make clock-gating` | share of the flops behind a clock gate at each level |

Every layout step runs on four threads (`THREADS`), and the results above
come from that setting.
Stages are redone when the content of their inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`common`, `line`, `top`) |
| `tb/` | top-level testbench (twelve runs) |
| `tests/gate/` | gate-level scan, four-state and BIST checks |
| `tests/` | unit testbenches and test inputs (`tests/cases`) |
| `model/` | bit-exact Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `floorplan/`, `flow/` | floorplan generators, layout hooks, views, flat timing, grid report and check scripts |
| `signoff/`, `design.json`, `designs/` | sign-off configurations |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool commands, synthesis and equivalence scripts |
