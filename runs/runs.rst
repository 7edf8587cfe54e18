Runs
====

Each row is a run that decided something. Rows up to cddf90d come from
placement or global routing with ideal clocks; later rows from routed layouts
with clock trees, timed by the flow or, where the stage says so, by the
sign-off command (n/r: not run). The records beside this file give the paths,
diagnosis and fix of each.

=====  ========================  =======  ============  =======  ========  =========  ========  =====  =============================
Level  Run (record)              Commit   Stage         WNS ns   TNS ns    Hold ns    Overflow  DRC    Area
=====  ========================  =======  ============  =======  ========  =========  ========  =====  =============================
line   solver size               768ccf8  synthesis     -0.298   n/r       n/r        n/r       n/r    22,937 cells at 51 mults
       (solver_mults)
line   solver size               768ccf8  synthesis     -0.013   n/r       n/r        n/r       n/r    20,559 cells at 34 mults
       (solver_mults)
line   first placement           e585ca7  placement     +0.70    0         n/r        n/r       n/r    1,618.56 x 1,020.60 um,
       (rsd_line_placement)                                                                            56.6 % placed
line   corner pin window         c7f5610  placement     +0.53    0         n/r        n/r       n/r    56.7 % placed
       (rsd_line_placement)
top    stand-in partition        e585ca7  global route  +1.380   0         -0.785     1,123     n/r    3,297.04 x 3,257.02 um
       (rsd_top_place)                                                     (ideal)
top    own views, corner window  c7f5610  global route  +1.359   0         -0.77      0         n/r    3,322.00 x 3,223.00 um,
       (rsd_top_place)                                                     (ideal)                     19,565 top cells
line   equivalence fixes         a4f3199  placement     +0.569   0         n/r        n/r       n/r    20,618 cells, 57 % placed
       (rsd_line_placement)
top    on those views            a4f3199  global route  +1.318   0         -0.770     0         n/r    19,584 top cells
       (rsd_top_place)                                                     (ideal)
top    top scan, density 0.55    scratch  global route  +0.877   0         n/r        293       n/r    21,153 top cells
       (rsd_top_place)
top    top scan, density 0.65    cddf90d  global route  +1.102   0         -0.679     1         n/r    20,923 top cells
       (rsd_top_place)                                                     (ideal)
line   first routing             682fb03  routed        +1.04    0         n/r        0         n/r    sign-off: recovery in shift
       (first_pass)                                                                                    -2.20 ns (reset bound)
top    first routing             682fb03  routed        +0.67    0         n/r        108       2,532  TopVia2 cut faults at the
       (first_pass)                                                                                    VSS finger joints
top    channels at 30% density   scratch  global route  n/r      n/r       n/r        5,452     n/r    placer empties the channels
       (first_pass)
top    macro column 50 um west   94cb021  routed        +0.53    0         n/r        0         0      sign-off: 1 antenna, 1 cap
       (first_pass)                                                                                    fault
line   final, sign-off           d07dfb0  sign-off      +1.097   0         +0.047     0         0      SIGNOFF PASS, 20,614 cells
       (first_pass)
top    final, sign-off           d07dfb0  sign-off      +0.386   0         +0.088     0         0      SIGNOFF OPEN (mutants),
       (first_pass)                                                                                    16,428 cells
line   deadline-cycle read       d6776ff  sign-off      +1.131   0         +0.033     0         n/r    physical checks pass,
       (closure)                                                                                       20,552 cells
top    views without wires       d6776ff  sign-off      +0.720   0         -0.006     0         n/r    hold miss at a detector
       (closure)                                                                                       macro's data pin
top    views with wires, hold    6b9567b  sign-off      +1.217   0         +0.117     0         0      SIGNOFF OPEN (mutants),
       ECO (closure)                                                                                   509 hold buffers
top    views on sign-off's       working  sign-off      +0.878   0         +0.106     0         n/r    timing checks only,
       parasitics                tree                                                                  982 hold buffers; flat
       (views_readback)                                                                                +0.877 / +0.033
line   release 1.0               50180a6  sign-off      +1.131   0         +0.033     0         0      SIGNOFF PASS with --release
       (release_1_0)
top    release 1.0               50180a6  sign-off      +1.217   0         +0.117     0         0      --release: FAIL on mutants,
       (release_1_0)                                                                                   25 of 30
line   release 1.1               f4153db  sign-off      +1.131   0         +0.033     0         0      SIGNOFF PASS with --release
       (release_1_1)
top    release 1.1               f4153db  sign-off      +0.878   0         +0.106     0         0      SIGNOFF PASS with --release,
       (release_1_1)                                                                                   26 of 30, 982 hold buffers
line   scan capture mode         707a6d9  sign-off      +1.130   0         +0.014     n/r       n/r    timing checks only; capture
       (capture_timing)                                                                                +29.555 / +0.014 (removal)
top    scan capture mode         707a6d9  sign-off      +0.878   0         +0.073     n/r       n/r    timing checks only; capture
       (capture_timing)                                                                                +3.827 / +0.073; flat
                                                                                                       +3.826 / +0.033
line   fill timing               80c8c5b  extraction    +1.084   n/r       +0.065     n/r       n/r    partition alone, grounded
       (fill_density)                     with fill                                                    fill; before +1.131 / +0.033
top    fill timing, flat         80c8c5b  extraction    +0.880   n/r       +0.065     n/r       n/r    top with its partitions;
       (fill_density)                     with fill                                                    before +0.877 / +0.033
line   final fill, drc and lvs   80c8c5b  sign-off      n/r      n/r       n/r        n/r       0      drc 3 of 3 items in 1,800 s,
       (fill_density)                                                                                  lvs 11 of 11 in 353 s
line   tree leaves at 0.2 ns     9d94566  sign-off      +1.053   0         +0.040     2         n/r    timing, power only; 42.74 mW
       (clock_tree_power)                                                                              at typ in the workload (43.78)
top    tree leaves at 0.2 ns     9d94566  sign-off      +1.039   0         +0.104     1         n/r    timing, power only; own
       (clock_tree_power)                                                                              19.94 mW (20.76), 1,332 hold
top    notch channel keep-out,   8bee7cb  sign-off      +1.260   0         +0.046     0         0      slack only; tightest area
       placement at 0.85                                                                               119% (main 128%, 8 edges)
       (top_congestion)
=====  ========================  =======  ============  =======  ========  =========  ========  =====  =============================

Sign-off function runs
----------------------

=======  =======================  ==================================================
Level    Commit                   Result
=======  =======================  ==================================================
top      d96535c                  bench 16 of 16, burst rate 100 %, decode latency 47
top      d96535c                  mutants 0 of 12 runs pass with no mutant (mutants_baseline)
top      82dc873                  mutants 22 of 30 over all modules (needs 26), control passed
top      1a8e213                  mutants 25 of 30 (open in signoff/pending), control passed
line     04ce370                  bench 15 of 15, mutants passed (both draws)
top      0be89eb                  coverage 100 % of lines and branches, mutants 25 of 30
line     0be89eb                  coverage 100 % of lines and branches, mutants 29 of 30
top      (patience 40)            mutants 25 of 30, proof commands unchanged at a 20 s CPU limit (closure)
top      d400eee                  bench 16 of 16, coverage 100 %, mutants 25 of 30 with the reset monitor (closure)
top      956c322                  mutants 26 of 30 with mbist_faults (12 caught), coverage 100 % without the BIST exclusion
line     50180a6                  mutants 30 of 30 (12 caught by the reset monitor of d400eee), control 18 of 20 (release_1_0, --release)
line     f4153db                  mutants 30 of 30, control 18 of 20 (release_1_1, make signoff)
line     92198cb                  bench 15 of 15 with mbist_faults, gatesim 24 of 24, coverage 100 % without the BIST exclusion, mutants 30 of 30, control 18 of 20 (partition_macro_faults)
line     81b9a14                  kit density deck on the 1.1 GDS, fails AFil.g, M1.j to M5.j, TM1.c, TM2.c and the Metal1 to Metal5 windows, 3.6 minutes (fill_density)
top      81b9a14                  kit density deck on the merged 1.1 GDS over the bounding box, fails AFil.g and AFil.g2, M1.j to M5.j, M1Fil.h to M5Fil.h and TM1.c, 43 minutes (fill_density)
top      c2ba82f                  fill keep-outs pass on the final fill, 647,185 shapes on nine layers, the L on 189/0; six bad inputs fail (fill_density)
line     7b71446                  kit antenna deck on the 1.1 GDS, 0 markers in 31 rules, 422.9 s (antenna_deck)
top      7b71446                  kit antenna deck on the merged 1.1 GDS, 0 markers in 31 rules, 964.7 s (antenna_deck)
top      bab3140                  --only drc on the filled top: global density passes, 40 markers on the 12 windows across the notch (fill_density)
line     4c2727f                  make signoff, clean checkout: SIGNOFF PASS 30 passed, drc 980 s with the extra rules; --release SIGNOFF PASS (release_1_2)
top      4c2727f                  make signoff, clean checkout: SIGNOFF FAIL 30 passed, failed drc (density windows across the notch), drc 3,188 s; --release the same (release_1_2)
both     4c2727f                  make signoff own scripts and bad inputs all pass, antenna deck 0 markers (498.5 s, 1,085.5 s), 118 minutes in all (release_1_2)
top      23545c5                  whole run in the release build: SIGNOFF OPEN 30 passed, open drc (six tool rows); make density-windows PASS (release_1_2)
line     23545c5                  --release SIGNOFF PASS 30 passed (release_1_2)
line     60db6b3                  make signoff, clean checkout: SIGNOFF PASS 30 passed, drc with the extra rules; --release SIGNOFF PASS 30 passed (release_1_3)
top      60db6b3                  make signoff, clean checkout: SIGNOFF OPEN 30 passed, open drc (six tool rows, 33 markers on the windows across the notch); make density-windows PASS (release_1_3)
both     60db6b3                  hold cells 165 (partition) and 631 (top), ECO 4 and 1; setup +1.328 and +1.232 ns, hold +0.028 and +0.038 ns; peak power 190.28 mW typical (release_1_3)
top      60db6b3 layout           signoff 1.6d, --only drc: the same 33 markers under the six tool rows, 2,605 s (release_1_3_checks)
both     9cb722a                  make signoff, clean checkout: same layouts byte for byte, line SIGNOFF PASS, top SIGNOFF OPEN (six tool rows), every own script and bad input passes, exit 0, 181 minutes (release_1_3_checks)
top      49846a0 layout           global route: tightest area 106% at the lower capture channel's west mouth, 0 edges over (top_congestion_1_4)
top      2a881bc layout           global route: tightest area 100%, 0 edges over; --only slack setup +1.307 ns, hold +0.046 ns; floorplan check PASS (top_congestion_1_4)
top      ac7aa5c                  --record of size, placement, routing, slack, constrained, exceptions, bench and power on the release layout: sign-off power 60.24 mW (release_1_4)
line     ac7aa5c                  make signoff, clean checkout: SIGNOFF PASS 30 passed, layout byte for byte release 1.3's; --release SIGNOFF PASS 30 passed, 13 minutes (release_1_4)
top      ac7aa5c                  make signoff, clean checkout: SIGNOFF OPEN 30 passed, open drc (six tool rows, 33 markers); --release SIGNOFF FAIL on the same rows, 54 minutes; make density-windows PASS (release_1_4)
both     ac7aa5c                  make signoff exit 2 after 159 minutes, naming gate-check-tests (the late clock case named a buffer absent from the new tree); every other own script and bad input passes; peak power 190.91 mW typical (release_1_4)
both     62d362d, 1.4 build       make gate-check-tests: the late clock case on clkbuf_leaf_46_clk fails with 1,868 bits differing; all fifteen bad inputs fail (release_1_4)
line     20842f1                  bench 15 of 15, coverage 100 %, mutants 30 of 30 and 18 of 20 with the configuration, derived-constant and BIST gates (clock_gating_groups)
top      20842f1                  bench 16 of 16, coverage 100 %, mutants 26 of 30 and 17 of 20 with those gates, no new survivor (clock_gating_groups)
line     8158325 layout           floorplan with the frozen outline: 857,866 um2 synthesized, 53.0% of the core; the first layout of the gated RTL had come out 1,024.38 um tall and the top's macros overlapped (release_1_5)
top      8158325 layout           global route: tightest area 107% at the lower capture channel's west mouth, one Metal4 edge one track over; five trial layouts 105 to 117%, none adopted (top_congestion_1_5)
line     8158325 layout           grid session at the peak workload: 37.54 mW for u_line0 against 37.83 mW on release 1.4; make recovery-power: the gated flops' clock pins 404.2 uW less (clock_gating_groups)
line     9e281e8                  --record, whole run on the release layout: SIGNOFF PASS; sign-off power 11.06 mW (release_1_5)
top      9e281e8                  --record of size, placement, routing, slack, constrained, exceptions, bench and power on the release layout: sign-off power 56.74 mW (release_1_5)
line     9e281e8                  make signoff, clean checkout: SIGNOFF PASS 30 passed; --release SIGNOFF PASS 30 passed, 12 minutes (release_1_5)
top      9e281e8                  make signoff, clean checkout: SIGNOFF OPEN 30 passed, open drc (six tool rows, 34 markers); --release SIGNOFF FAIL on the same rows, 56 minutes; make density-windows PASS (release_1_5)
both     9e281e8                  make signoff exit 2 after 157 minutes, naming views-check-tests (flat hold at fr_ready set to 0.1 ns lay within the tolerance) and antenna-check-tests (the top strip's pin climbs to Metal4 before its gate); every other own script and bad input passes; peak power 188.98 mW typical (release_1_5)
both     fbaebe3, 1.5 build       make views-check-tests: the flat hold at fr_ready 0.1 ns below the layout's fails the read-back (0.100 ns optimistic); all thirteen bad inputs fail (release_1_5)
both     7478358, 1.5 build       make antenna-check-tests: the top's strip on apb_paddr[9], chosen from the DEF, fails the deck with 10 markers (Ant.e_Metal3 among them); all nine bad inputs fail (release_1_5)
line     3f51a38                  signoff --only bench --record, latency counted from the deinterleaver's output: 15 of 15, decode latency 48 cycles (release_1_5_1)
top      3f51a38                  signoff --only bench --record: 16 of 16, decode latency 48 cycles in all twelve runs, 2,498 codewords measured (release_1_5_1)
line     3f51a38                  make signoff, clean checkout: SIGNOFF PASS 29 passed (lock n/a); --release SIGNOFF PASS 30 passed, 15 minutes (release_1_5_1)
top      3f51a38                  make signoff, clean checkout: SIGNOFF OPEN 29 passed, open drc (six tool rows, 34 markers); --release SIGNOFF FAIL on the same rows, 76 minutes (release_1_5_1)
both     3f51a38                  make signoff exit 0 after 206 minutes, every own script and bad input passes; grid at 1.25 x 237.5 mW: worst total 1.194% (VSS), current density 47.4% (release_1_5_1, grid_report)
=======  =======================  ==================================================
