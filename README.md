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

Release 1.5.1 is commit 3f51a38: release 1.5 (9e281e8) with the testbench
counting the decode latency from the codeword's last byte leaving the
deinterleaver, as the requirement does (`runs/release_1_5_1.rst`). Its RTL,
constraints and layout scripts are release 1.5's. From a clean checkout of it,
`make signoff` built both levels to GDS with their fill, ran the sign-off
command on the partition and then on the top, and ran the project's own
scripts and bad inputs; it ended with exit 0, every level and script passed,
in 206 minutes. `signoff run --release` followed at both levels. The
partition is signed off: SIGNOFF PASS from `make signoff` and from
`--release`. The top is not. It passes every check but `drc`, where the kit's
density deck flags the 800 um windows that cross the notch, because it counts
their part outside the L as empty. Those six rules stand in `signoff/pending`
as `tool:` rows, `make density-windows` measures the windows inside the L in
their place, and the top's run in `make signoff` is SIGNOFF OPEN. Its
`--release` run fails on the same `drc` items, since a release run allows no
open row. Every sign-off figure equals the record of release 1.5's layouts in
`runs/signoff.csv` but the decode latency, now 48 cycles. The figures below
come from the runs of release 1.5 (`runs/release_1_5.rst`) unless a row names
another; the latency, grid and shift-power figures come from `make signoff`
of 3f51a38. The commits after 3f51a38 change documents and run records only.

Release 1.5 gates the clocks of the partition's configuration registers, the
constants derived from them and the BIST controller (127 of 2,815 flops left
on the free-running clock after synthesis, 288 before), keeps the partition's
frozen outline in its floorplan, and lays both levels out again. The top's
global route came out at 107% of what detailed routing can fill at the same
channel mouth where release 1.4 reached 100%, with one Metal4 gcell edge one
track over (`runs/top_congestion_1_5.rst`). Release 1.4 laid the top out so
that its capture channels take one more gcell row and the configuration
registers of the east partitions stand beside the top macro; release 1.3 made
the last hold repair of each level an ECO on sign-off's parasitics, fenced the
SRAM capture registers at the macro pins, aimed the clock trees' leaves at a
0.2 ns slew, put an antenna diode at every input of the top, gave every pin of
the partition's abstract its antenna totals, and kept global Activ clear of
its minimum.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner | 8.695 ns (115 MHz), 0.26 ns uncertainty, 5% OCV | partition WNS +1.326 ns, top +1.315 ns (top timed on the partition's views; an SRAM read straight into its register at both), TNS 0, every mode; flat +1.313 ns | sign-off `slack`, `make flat-timing` |
| Hold at fast corner | >= 0 with 50 ps uncertainty | partition +0.032 ns, top +0.036 ns, flat +0.031 ns, in every mode; capture's reset removal +0.042 ns (partition) and +0.198 ns (top) | sign-off `slack`, `make flat-timing` |
| Hold repair | release 1.3: the top's hold cells at most half of release 1.2's, its ECO at most 100 | top 441 cells (1.2: 1,936), of which the ECO after routing added 3; partition 239 (1.4: 165, 1.2: 245), of which 42 before the configuration registers, now clocked through their gate (`runs/release_1_5.rst`) | layout logs, `final/hold_cells.txt` (`runs/hold_eco.rst`) |
| SRAM read paths | release 1.3: no buffer between a macro's read pin and its capture register | every read pin drives its register directly, within 150 um, at both levels | `make capture-check` (`runs/capture_fences.rst`) |
| Peak workload power | release 1.3: no rise, savings as listed, within a tenth | 188.98 mW at typical (1.2: 196.22 mW, 1.4: 190.91 mW) and 237.53 mW at fast (1.2: 246.42 mW) by the grid report's count, a fall of 7.24 mW against 7.01 mW listed (4.77 mW in release 1.3 and 2.24 mW for the clock gates of release 1.5), 1.03 times; but the gates saved 1.19 mW of their 2.24, and the top's own logic fell 0.73 mW unlisted; sign-off's `power` 11.06 mW a partition, 56.74 mW the top with its partitions | `make grid`, sign-off `power`, `make recovery-power` (`runs/release_1_5.rst`, `runs/clock_gating_groups.rst`) |
| APB clock | 50 MHz, asynchronous | met in every mode and corner at the top | sign-off `slack` |
| Scan shift | 25 MHz | met at both levels and flat (top +3.246 ns, flat +3.246 ns at slow) | sign-off `slack`, `make flat-timing` |
| Scan capture | 25 MHz, one clock pulsed a capture, setup at slow and hold at fast | met at both levels and flat, setup / hold: partition +30.688 / +0.032 ns, top +3.246 / +0.036 ns, flat +3.246 / +0.031 ns | sign-off `slack`, `make flat-timing` (`runs/capture_timing.rst`) |
| Power in scan shift | at most the grid's load, 296.9 mW (1.25 x peak, fast corner) | 169.8 mW at fast, 57% of the load; the top's own logic 50.1 mW; grid solved at shift power, worst total drop 0.744% (VSS) | `make shift-power` (`runs/shift_power.rst`) |
| Port budgets | demapper 3.1 ns, framer 4.7 ns, APB 9 ns | sign-off `sdc`, `constrained` and `clocks` pass at both levels | sign-off |
| Views against sign-off | hand-off target: no port group more than 0.05 ns optimistic | at most +0.006 ns setup and +0.004 ns hold (top `func`, `shift` and `capture`), partition `func` +0.013 / +0.004 ns; every bad input fails | `make views-readback`, `make views-check-tests` |
| Burst rate | 100% of one byte per clock | 100% in the peak workload; 100% at the gap rule's minimum and with verdicts in their deadline cycles | testbench `workload`, unit tests `pairs`, `deadline` |
| Decode latency | at most 48 cycles, from a codeword's last byte leaving the deinterleaver | 48 in each of the twelve runs (2,498 codewords measured, 316 left out after framer stalls), no margin, as the budget gives at 34 solver multipliers (specification, Decode latency) | testbench, every run; sign-off `bench` of 3f51a38 |
| Partition cells | planned 18,000, limit 36,000 | 20,706 synthesized (2,815 registers, 127 on the free-running clock) | sign-off `size`, `make line-ungated-flops` |
| Top cells | planned 11,000 own logic, limit 22,000 | 16,396 synthesized (6,495 registers) | sign-off `size` |
| Outline | die at most 1,652,000 um2 (partition), 10,707,000 um2 (top) | 1,651,902 and 10,706,806 um2; the partition's floorplan keeps the frozen outline and stops above 54% of its core (53.0%) | sign-off `goals`, `make line-check-tests` |
| Channels between partitions | at most 40 um | 39.84 and 39.90 um | `make top-floorplan-check` |
| Routing | no overflow, no violation | 0 detailed-route violations at both levels; the top's global route ends with one Metal4 gcell edge one track over and its tightest area at 107% of what detailed routing can fill (release 1.4: none over, 100%; open); the partition's global route with no edge over and its tightest area at 92% (release 1.4: one edge one track over, 89%) | flow logs (`runs/top_congestion_1_5.rst`) |
| DRC and LVS | clean, no waiver | partition: 0 DRC items with the main and extra rules, LVS clean; top: LVS clean, 0 DRC items but 34 density markers on windows across the notch (six `tool:` rows) | sign-off `drc`, `lvs` |
| Density and fill | the kit's density rules over the L, judged at the top: global 35 to 55% Activ, at least 15% GatPoly, 35 to 60% Metal1 to Metal5, 25 to 70% TopMetal1 and TopMetal2, and 800 um windows | global rules all pass in the top's sign-off (Activ 36.57%, GatPoly 21.63%, Metal1 to Metal5 36.28 to 42.67%, TopMetal1 33.53%, TopMetal2 56.88%); every window inside the L passes the deck; the 12 windows across the notch, flagged by the deck, measure 35.1 to 53.8% inside the L (six `tool:` rows, 34 markers); fill keep-outs pass (651,939 shapes on nine layers); global Activ 36.57% by the own check (at least 35.2%) | sign-off `drc` with density, `make density-windows`, `make fill-check`, `make activ-density` (`runs/fill_density.rst`) |
| Timing with the fill | setup and hold stay closed | worst setup at slow from +1.313 to +1.268 ns flat and from +1.339 to +1.295 ns in the partition; worst hold at fast from +0.031 to +0.029 ns flat and to +0.033 ns in the partition | `make fill-timing` |
| Kit's antenna deck | 0 markers at both levels; antenna areas on every pin of both LEFs; release 1.3: every top input at most 90% of its ratio | 0 markers in 31 rules, filled partition 631.9 s, top with the partitions merged 1,380.6 s; a diode at each of the top's 183 inputs (highest ratio 1,724.3 of 18,000); the LEFs match the routed DEF; the strips of both bad inputs fail the deck, the top's since its pin is taken from each layout's DEF (commit 7478358; the strip of `make signoff` passed) | `make antenna-deck`, `make antenna-ports`, `make views-lef`, `make antenna-check-tests` (`runs/antenna_deck.rst`, `runs/release_1_5.rst`) |
| Static IR drop | 2% per rail at 1.25 x peak power (0.75% partition, 1.25% top at that power) | worst total 1.194% (VSS, taps to `u_line3`'s cells, region of the tap at x = 1,164 um), VDD 1.104%; partition at most 0.205% of its 0.75% (fed at the top's TopVia2), top 1.015% of its 1.25% (VSS, its own cells and macros), at 1.25 x the fast corner's 237.5 mW; each tap's current and drop in the record | `make grid` in `make signoff` of 3f51a38, release 1.5 layouts (`runs/grid_report.rst`) |
| Current density | under 70% of the DC limit | at most 47.4% of the 70% limit (a Metal1 rail of a partition's VDD) | `make grid` in `make signoff` of 3f51a38 (`runs/grid_report.rst`) |
| TopMetal2 spacing | 5 um beside lines over 5 um wide and 50 um long | no violation on the routed top | `make top-tm2-final` |
| Scan | every chain shifts, no chain on a synchronizer's first stage | 4 chains in the partition, 20 at the chip, all shift a pattern unchanged | `make gate` |
| Control outputs after reset | never unknown | 33 known in all 400 cycles (without delays) | `make gate-xstate` |
| Memory BIST | all 20 macros | all 20 pass on the routed netlists, `mbist_done` at edge 5,132; with one read bit stuck in a macro of each kind, `mbist_fail` set at its stated edge on RTL and both netlists | `make gate-mbist`, testbench `mbist_faults` |
| Gate simulation with delays | BIST, scan shift and capture on the routed chip with the SDF of each corner | all six runs pass at both corners with no timing check fired: BIST, the 20 chains unchanged in shift, 64,304 captured bits equal to the run without delays (release 1.4 counted 864 and 41,034 violations at the fast corner apart, all at a scan flop's D pin in shift) | `make gate` (`runs/release_1_5.rst`) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels with no exclusion; the partition's bench plants a faulty macro as the top's does (`runs/partition_macro_faults.rst`) | sign-off `coverage` |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | partition 30 of 30 and 18 of 20; top 26 of 30 and 17 of 20 | sign-off `mutants` |
| Testbench | every run passes | every run passes at both levels, RTL and netlists | sign-off `bench`, `gatesim` |

Closed: every sign-off check of the partition, and every check of the top
but the density windows across the notch; timing in every mode and corner at
both levels and flat, scan capture included; the hold repair, SRAM read path
and antenna goals of release 1.3; detailed routing, DRC and LVS; fill, the
kit's antenna deck and the fill's timing; the grid at 1.25 times the new peak
workload and at the shift power; scan and BIST on the routed chip without
delays, and BIST, scan shift and capture with the delays of both corners;
coverage, mutants, the frozen outline, and the hand-off views with their
read-back against sign-off; the decode latency, 48 cycles from the
deinterleaver's output, at the bound; and, from release 1.5, the power goal's sum (the
fall from release 1.2 is 1.03 times the listed savings) with 127 partition
flops left on the free-running clock. Open: the six `tool:` rows of
`signoff/pending` (the top's density windows across the notch); the top's
tightest global-route area, 107% with one gcell edge over, which release 1.4
had brought to 100% (`runs/top_congestion_1_5.rst`); the clock gates' saving,
half of what was listed for them; and the other known weaknesses below. The
run table and the records of the runs that decided something are in `runs/`,
release 1.5.1 in `runs/release_1_5_1.rst`, release 1.5 in
`runs/release_1_5.rst`, release 1.4 in `runs/release_1_4.rst`, release
1.3 in `runs/release_1_3.rst`, the worst paths in `runs/worst_paths.rst`.

## Hand-off views

`make views` (part of `make`) writes into `build/views`: the GDS of
`rsd_line` and of `rsd_top` with the four partitions merged in, the LEF
abstracts of both levels (the top's taps as TopMetal2 pins, the notch free of
obstructions), Liberty of the partition and of the top in `func`, `shift` and
`capture` mode at the slow, typical and fast corners, the netlists with scan,
the SPEF of each level at each corner (extracted and scaled as sign-off does)
and the chip's boundary constraints for `func`, `shift`, `capture` and `bist`.
`make views-readback` times the top's and the partition's LEF and Liberty in a
wrapper and compares each port group with sign-off
(`runs/views_readback.rst`). `doc/integration.rst` is written for the chip
team.

## Known weaknesses

These were found by reasoning, by probes in simulation, by the own scripts or
by the sign-off tool, and are not fixed:

* The peak workload's power is 7.24 mW below release 1.2's, 1.03 times the
  7.01 mW listed, but not item by item. The clock gates of release 1.5 saved
  0.29 mW a partition against 0.56 mW listed: their flops' clock pins gave
  what was listed, the rebuilt clock tree gave back 40 of the 178 uW listed
  for its leaves, and the other registers and the logic drew 75 and 54 uW
  more, for causes not established (`runs/clock_gating_groups.rst`). The
  top's own logic fell by 0.73 mW at its new layout, which was not listed,
  after release 1.4 had risen by 0.63 mW there (`runs/release_1_5.rst`).
* The simulator's timing-check report names no data pin. Where a
  violation's limit fits a scan flop's D pin and another pin, the gate-level
  check places it by a second run of the bench that prints the pins' edges
  (`tests/gate/README.rst`).
* The clock trees' leaves aim at 0.2 ns, and sign-off's `clocks` check holds
  clock-pin slew to 150 ps at the typical corner: the top reads 126.3 ps and
  the partition 105.3 ps.
* Four mutants of the top survive, within the bar (`runs/release_1_1.rst`).
  Two change no output with `test_mode` low, which `make mutant-proofs`
  proves at module scope, but do with it high, when every clock gate is open.
  `test_mode` is not held at 0 for sign-off, since that would take the clock
  gates' test enables and the reset bypasses out of the equivalence checks.
  Two are lost resets that no legal reset shows at a port.
* Full rate rests on demapper rules that the interface document states and the
  specification derives: symbols of 2 to E bytes, and a gap rule on every two
  consecutive gaps. A one-byte symbol while the input is held can lose the
  verdict of the symbol two after it, and gaps below the rule can fill the
  symbol table.
* The equivalence job turns the tool's control rule off, so pulses on clocks
  and resets are not checked by that step.
* The partition is 14% and the top's own logic 49% over their planned cell
  counts, within the limits (size table per module in the specification).
* The top's global route ends with one Metal4 gcell edge one track over and
  its tightest area at 107% of what detailed routing can fill, at the west
  mouth of the lower capture channel (561.6, 1,267.2) um, where release 1.4
  reached 100% with no margin. Both capture channels end at the west, where
  the detectors are, and carry the read and write data of two macros each;
  the new layout added timing repair buffers in the channel and address nets
  through the mouth. Five trial layouts that differ only in placement gave
  105 to 117% there (`runs/top_congestion_1_5.rst`). Detailed routing ends
  with no violation. The partition's global route ends with no edge over in
  release 1.5 (release 1.4: one, cleared by detailed routing).
* The partition's hold cells rose from 165 to 239 with the clock gates: 42
  sit before the configuration registers' inputs, whose clock now comes
  through `u_cfg_cg`, and 131 before the banks' write data (98 before).
* The hold ECO's margin is 0.02 ns, with 5 ps of padding, on the parasitics
  that sign-off extracts. Fill moved single endpoints by 1 ps in its trials.
  The flow's repair at global route keeps -0.01 ns and repairs outright
  misses only, so hold in the final layout rests on the ECO
  (`runs/hold_eco.rst`).
* The top's signal wire grew from 2.18 to 2.40 m with the capture fences,
  since the placer now puts the detectors west of the macro column and the
  register file east of it. The APB read paths from `apb_paddr` to
  `u_regs.prdata` cross the column (worst +1.944 ns at slow, against a
  period of 20 ns).
* 127 of the partition's 2,815 flops take the free-running clock after
  synthesis (288 of 2,810 before release 1.5). The comparison of the gated
  partition with the one before the gates in `make gating-proof` gives no
  answer within its hour; the gates' invariants are proved and sign-off's
  equivalence, bench, coverage and mutants pass (`runs/clock_gating_groups.rst`).
* Three bad inputs of the own checks depend on the layout: the gate check's
  late clock buffer, the antenna deck's strip pin and the views' flat hold at
  `fr_ready` are now taken from each layout's SDF, DEF and flat timing, since
  values chosen on one layout made the checks test nothing on the next
  (design review H29, H32 and H33). Other bad inputs may hold such values still;
  they were not searched for.
* The top level's drop at 1.25 times the peak is 1.02% against its 1.25% share
  (VSS, the top's own cells), with the memories' power taken from their
  counted accesses and all power at the fast corner drawn at 1.2 V.
* The Liberty views' output arcs read up to 0.10 ns pessimistic against
  sign-off, because sign-off's clock reconvergence credit at an output cannot
  be carried in one arc (`runs/views_readback.rst`). No BIST mode view is
  written.
* Scan capture is timed at 25 MHz, one clock domain a pulse. At-speed capture
  needs an on-chip clock controller that the block does not have, and no
  stuck-at coverage was measured, since no ATPG tool is installed.
* The top's sign-off times the partitions by a view written with `test_mode`
  at 0. Test-mode paths across the partition boundary rest on flat timing's
  `shift` and capture figures.
* The capture constraints take off the bound and the waived hold that the
  shared port constraints give the resets, with `unset_path_exceptions` from
  each reset port, and time the resets as inputs. An exception on the resets
  written in another form would stay in capture. A capture file without the
  resets' input delays fails flat timing (`make flat-check-tests`).
* Sign-off fails a crossing entry that matches nothing. An entry for the
  register file's crossings in `shift` failed the first capture run, since
  sign-off does not search a mode that only shifts chains for them, so the
  reason why `shift` has no live path between the clocks is a comment beside
  the capture entry of the top's configuration, not an entry.
* The router's antenna repair stops just under the ratio of 200 that is also
  the kit deck's tight limit. Of the partition's 67 inputs without a diode, 13
  are over 180 and `in_data[6]` is at 198.5. Inside the chip every one of them
  sits on a net that carries the top's diode at the partition edge, and every
  input of the top has a diode at its pin (`runs/antenna_deck.rst`).
* The kit's 512x64 SRAM layout holds 795 Metal1 pin shapes off the 5 nm grid.
  Sign-off takes the kit's macros as black boxes, so this shows only when the
  top is checked with a partition's GDS inside it (`runs/first_pass.rst`).
* Global Activ is 36.57% over the L against the 35% minimum, since the Activ
  fill reaches up to the cells' own shapes at the kit's spacings
  (`runs/fill_density.rst`). `make activ-density` fails below 35.2%.
* The kit's density deck places its 800 um windows on the bounding box of the
  outline on 189/0 and counts the part of a window outside the L as empty, so
  it flags the 12 windows that cross the notch (34 markers under AFil.g2 and
  M1Fil.h to M5Fil.h in release 1.5), which stay open as `tool:` rows. `make
  density-windows` measures those windows inside the L. The global figures
  and every window inside the L pass the deck itself.
* The top's sign-off `drc` took 3,448 s in `make signoff` with density and
  the extra rules, and the partition's 1,129 s with the extra rules (release 1.5).
* The filled GDS files carry KLayout's write date, so a rerun of a fill stage
  gives a file with other bytes. Sign-off's top run looks for a passing run of
  the partition on the same file, so rerun the partition's drc and lvs after
  `make line-fill`.
* The extraction with fill models the fill as grounded, an upper bound on
  floating fill, and leaves out the top's TopMetal1 and TopMetal2 fill over
  the partitions' own wires.
* The gate-level runs with delays keep the kit's notifiers at rest and count
  apart a setup or hold violation at a scan flop's D pin while `scan_en` is
  high, since the flop then takes its scan input. At the slow corner in shift,
  the D pin of `u_regs.apply_capture[0][42]`, fed from `u_regs.apply_data` in
  the `pclk` domain, misses its setup limit by 0.071 ns wherever its data
  changes, 18 times in the shift run and 839 times in the capture run of
  release 1.2. With
  the notifiers acting, the kit's flip-flop model would turn this register
  unknown and break chain 17 (`runs/gate_timed.rst`).
* The timing checks do not catch a late clock buffer. With
  `clkbuf_leaf_85_clk` at 3 ns, the flops behind it take their data well
  before their late edge and so take the next cycle's data. Only the capture
  test's compare with the run without delays caught it.
* The wires into the top's 125 output ports (at most 0.27 ns at slow) are not
  simulated, since the simulator applies them only with an option that left 3
  of them out without a reason. The macros' Liberty has no arc from the BIST
  clocks to the read data, and the access time of each port's functional clock
  stands in for it. The SDF holds no 5% derates for on-chip variation, which
  sign-off and flat timing apply. The four-state reset check runs without
  delays only.
* The chains hold the BIST controller's enable `u_mbist.out_en`, so each load
  switches the macros between their BIST and functional clock pins, which
  reach them from different leaves. The capture test masks the 1,424 unloaded
  bits of registers that take the macros' read data, and the memory contents
  after a load are not checked.
* In the shift power, the macros' Liberty charges the access energy of the
  functional port and of the BIST port on their own clock pins, though a macro
  performs only the accesses of the port that `A_BIST_EN` selects. The macros'
  103.3 mW (release 1.3) is high by up to about half of the 29.7 mW (release
  1.2) that both ports'
  accesses come to, which the comparison keeps as margin. The shift run has no
  delays and so no glitch power, and the capture cycle's peak current is not
  analysed (`runs/shift_power.rst`).
* The grid report uses the flow's single extraction, not a minimum and maximum
  RC.
* The sign-off of both levels simulates the SRAMs with the testbench's own
  models, which wrap the kit's behavioural cores with a fault overlay, the
  partition's since its faulty-macro run (`runs/partition_macro_faults.rst`).
  `make ci-sram-models` compares them with the kit's models over 6,000 random
  cycles on every port.
* The top's twelve testbench runs take about 36 s together, close to the 40 s
  that the sign-off tool asks for; `transfer_reset` alone takes 10 to 13 s
  with the machine's load.
* The SDC sets no clock-path slew limit, so the project has no clock-slew
  script. Sign-off's `clocks` check holds clock-pin slew to 150 ps at the
  typical corner.

## Building

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, Python 3 with pytest, and the
sign-off command `signoff`, which is the project's sign-off. The synthesis,
layout, simulation and equivalence tools, their versions and the step each
one runs are listed in `tools/README.rst`.

Make `build/` a link to a folder outside the checkout, then run:

| Command | What it does |
|---|---|
| `make` | every result from the committed files: both levels to GDS, the partition's views, checks, pictures and the hand-off views |
| `make ci` | the test command: model tests, unit testbenches, the testbench's SRAM models against the kit's, sign-off `lock,design,bench,coverage,mutants` at both levels, the partition to GDS with flow checks, equivalence and early sign-off, the top through placement on the routed partition's views with its checks and early sign-off, and each own check on its bad inputs |
| `make line-route`, `make top-route` | either level to GDS (`build/rsd_line/final`, `build/rsd_top/final`) |
| `make signoff` | both levels to GDS, the sign-off command on the partition and then on the top, the own scripts (with the views, their read-back and the worst-path table) and their bad inputs; fails if any of them fails |
| `make gate` | scan shift through every chain, the four-state reset check and memory BIST on the routed netlists without delays, then memory BIST, scan shift and a scan capture test on the routed chip with the delays of the slow and fast corners |
| `make flat-sdf` | the SDF of the slow and fast corners from the flat analysis, each level on its sign-off parasitics |
| `make shift-power` | the block's power in scan shift from a gate-level run with random loads, against the grid's load, and the grid solved at that power |
| `make density` | the kit's density deck and a window report of each layer, on the filled GDS of both levels |
| `make line-fill`, `make top-fill` | the partition's fill, and the top's with the partitions' fill copied in and the L on 189/0, each in a new GDS beside the routed one |
| `make fill-check` | the fill's keep-outs on the filled top: the notch, the taps, TopMetal2 spacing, no top shape inside a partition |
| `make fill-timing` | both levels extracted with their fill, and flat and partition timing before and after it |
| `make antenna-deck` | the kit's antenna deck on the partition's GDS and on the top's with the partitions merged, side by side |
| `make flat-timing` | the top with its four partitions and their sign-off parasitics, every mode at the slow and fast corners |
| `make grid` | IR drop and current density per tap, strap and via at the peak workload |
| `make clock-gating` | share of the flops behind a clock gate at each level |
| `make views`, `make views-readback` | the hand-off views in `build/views`, and the views of both levels timed in a wrapper against sign-off |
| `make worst-paths` | the worst setup and hold endpoints of both levels' sign-off runs |
| `make capture-check` | every SRAM read pin drives its capture register directly, within 150 um, at both levels |
| `make antenna-ports`, `make activ-density` | the antenna ratio of every input of the top against 90% of its limit, and global Activ of the filled top against 35.2% |
| `make recovery` | power per class and unit at the peak workload, cells and area per class, and the hold repairs' endpoints, of the current build |
| `make power-attribution ATTRIBUTION_BEFORE=FOLDER` | the peak workload's power change from an earlier build to the current one, per class and mechanism |
| `make module-sizes` | cells and registers per module, synthesized with the hierarchy kept |
| `make mutant-proofs` | proofs at module scope that the top's mutants 2 and 14 change no output with `test_mode` low |
| `make gating-proof` | proofs that the partition's configuration, derived-constant and BIST clock gates change no port: the gates' invariants from reset, and the partition against the one before the gates (25 to 45 minutes) |
| `make line-ungated-flops` | the partition's flops that no clock gate drives, by register, after synthesis |
| `make gating-saving GATING_SAVING_BEFORE=FOLDER` | the expected power saving of the configuration, derived-constant and BIST clock gates at the peak workload, item by item, from an earlier routed build |

Every layout step runs on four threads (`THREADS`), and the results above
come from that setting.
Stages are redone when the content of their inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`common`, `line`, `top`) |
| `tb/` | top-level testbench (twelve runs) |
| `tests/gate/` | gate-level scan, four-state, BIST and capture checks, without and with delays |
| `tests/` | unit testbenches and test inputs (`tests/cases`) |
| `model/` | bit-exact Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `floorplan/`, `flow/` | floorplan generators, layout hooks, views, flat timing, grid report and check scripts |
| `signoff/`, `design.json`, `designs/` | sign-off configurations |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool commands, synthesis and equivalence scripts |
