Release 1.3
===========

Release 1.3 recovers area, hold margin and power from the layouts of release
1.2 and mends the hand-off defects that a new layout allows. The RTL, the
outline, the floorplan and every target stay as they were. The last hold
repair of each level is now an ECO after detailed routing on sign-off's own
parasitics, the SRAM capture registers are fenced beside the macro pins, the
clock trees aim their leaves at a 0.2 ns slew, every input of the top has an
antenna diode, the partition's abstract gives every pin its antenna totals,
and the fill keeps global Activ clear of its minimum. A clean clone of commit
60db6b3, with ``build/`` a link to an empty folder and the lock folder beside
the checkout, ran ``make signoff`` in 141 minutes on four layout threads and
eight sign-off jobs, and ``signoff run --release`` followed at each level once
its ``make signoff`` verdict was in.

The partition is signed off: SIGNOFF PASS from ``make signoff`` and from
``--release``. The top is not. Its ``make signoff`` run is SIGNOFF OPEN, with
``drc`` open only on the six density rules of the windows that cross the
notch, which stand in ``signoff/pending`` as ``tool:`` rows as in release 1.2,
and its ``--release`` run fails on the same items, since a release run allows
no open row. Three of the project's own scripts failed in ``make signoff``:
the gate simulation with delays at the slow corner, and the bad-input tests of
the antenna deck and of the views' read-back. They are described under Open
and not run.

Verdicts
--------

==================================  ====================================  ==========================================
Run                                 ``rsd_line``                          ``rsd_top``
==================================  ====================================  ==========================================
``make signoff`` at 60db6b3         SIGNOFF PASS, 30 passed               SIGNOFF OPEN, 30 passed, open ``drc``
                                                                          (six density rules, 33 markers)
``signoff run --release``           SIGNOFF PASS, 30 passed,              SIGNOFF FAIL, 30 passed, failed ``drc``
                                    11 minutes                            (the same six rules), 50 minutes
own scripts at 60db6b3              every layout check and script         (the own scripts cover both levels)
                                    passed but ``make gate`` (slow
                                    scan shift with delays); every
                                    bad-input test failed as it
                                    must but ``antenna-check-tests``
                                    and ``views-check-tests``
``make density-windows``            (top only)                            PASS, 12 windows across the notch
                                                                          within every limit, 33 markers all
                                                                          on those windows
==================================  ====================================  ==========================================

``runs/signoff.csv`` was renewed in the release commit from a whole run of the
partition with ``--record`` (SIGNOFF PASS, 29 passed) and the top's bench,
size, placement, routing, slack, constrained, exceptions and power groups with
``--record``, both on a working build of the same layouts (identical routed
DEF), so that the record check of the release runs compares like with like.

Steps and times
---------------

``make signoff`` runs the partition's sign-off while the top is laid out and
filled, and the checks that read only the layouts beside the top's sign-off.
The times come from the build's files.

=========================================  ===========  ===========
Step                                       Start        Minutes
=========================================  ===========  ===========
partition synthesis, layout to GDS with    18:49        2.0
the hold ECO
partition fill                             18:51        7.0
partition sign-off, ``drc`` with the       18:58        17.8
extra rules 1,067 s
top synthesis, layout with the hold ECO,   18:58        18.3
fill (14.5), merged GDS, beside the
partition's sign-off
partition ``--release``                    19:16        11.7
top sign-off, ``drc`` with the extra       19:16        53.9
rules and density 3,175 s
layout checks and their bad inputs         19:17        44.4
(antenna deck 587 and 1,182 s), beside
the top's sign-off
top ``--release``                          20:10        50.5
own scripts reading sign-off's results     20:10        about 25
their bad inputs                           20:35        36
=========================================  ===========  ===========

``make signoff`` took 141 minutes in all (release 1.2: 118) and ended with exit
2, naming ``gate``, ``views-check-tests`` and ``antenna-check-tests``.

Before and after
----------------

The before column is release 1.2 (release commit 23545c5, layouts of
4c2727f). The after column is the clean build of 60db6b3. Power is the grid
report's count of the peak workload over the testbench's window of 19,425 ns,
each memory by its counted accesses (``make grid``, ``make recovery``), with
sign-off's ``power`` beside it. Cells and area come from ``make recovery``
(``runs/recovery_1_3.rst`` has the per-unit tables).

=========================================  ===================  ===================
Figure                                     Release 1.2          Release 1.3
=========================================  ===================  ===================
peak power, typical, chip (grid report)    196.22 mW            190.28 mW
peak power, fast, chip (grid report)       246.42 mW            239.13 mW
partition ``u_line0``, typical: clock      4.39 mW              3.35 mW
network / registers / logic / hold /       9.07 / 9.25 /        8.94 / 9.21 /
macros                                     0.02 / 21.04 mW      0.02 / 21.04 mW
top own, typical: clock network /          4.60 / 5.05 /        3.80 / 4.95 /
registers / logic / hold / macros          2.61 / 0.21 /        2.51 / 0.08 /
                                           8.27 mW              8.27 mW
sign-off ``power``, partition / top        12.66 / 64.16 mW     11.87 / 60.09 mW
partition cells: logic / registers /       16,504 / 2,810 /     16,522 / 2,810 /
clock tree                                 572                  605
partition hold cells (um2)                 245 (2,808)          165 (1,996 and
                                                                the ECO's 4)
partition setup repair / capacitance,      2,705 / 339 / 9      2,554 / 376 / 10
slew, fanout buffers / antenna diodes
partition cell area (sign-off)             390,840 um2          385,827 um2
top cells: logic / registers / clock tree  9,032 / 6,495 /      9,081 / 6,495 /
                                           1,520                1,493
top hold cells (um2)                       1,936 (18,942)       631 (8,216 and
                                                                the ECO's 1)
top setup repair / capacitance, slew,      3,407 / 444 / 501    4,042 / 458 / 629
fanout buffers / antenna diodes
top cell area (sign-off)                   587,022 um2          580,113 um2
top signal wire                            2.18 m               2.40 m
setup, slow, ``func`` and ``bist``         +1.131 / +0.878 ns   +1.328 / +1.232 ns
(partition / top)
setup, slow, ``shift`` (partition / top)   +28.155 / +3.827 ns  +29.001 / +3.147 ns
setup, slow, ``capture``                   +29.555 / +3.827 ns  +30.320 / +3.147 ns
hold, fast, ``func``, ``bist``, ``shift``  +0.033 / +0.106 ns   +0.028 / +0.038 ns
hold, fast, ``capture`` (reset removal)    +0.014 / +0.073 ns   +0.028 / +0.038 ns
                                                                (removal +0.069 /
                                                                +0.053 ns)
flat, setup slow / hold fast, ``func``     +0.877 / +0.033 ns   +1.231 / +0.028 ns
flat, ``shift`` and ``capture``            +3.826 / +0.033 ns   +3.145 / +0.028 ns
clock skew, partition / top                0.138 / 0.303 ns     0.160 / 0.255 ns
clock slew at typical, partition / top     62.3 / 65.8 ps       105.3 / 128.3 ps
top global route: edges over, tightest     1 edge, 107%         0 edges, 110%
static drop at 1.25 x peak, worst total    1.32% (VSS)          1.18% (VSS)
current density, highest of 70% limit      45%                  36.1%
global Activ                               35.2%                36.36%
top inputs over 180 of the tight ratio     10 (highest 195.7)   0 (every input
                                                                has a diode)
=========================================  ===================  ===================

The partition's power is that of ``u_line0``, and the other three lines lie
within 0.2 mW of it. Hold cells count the buffers added by each repair. The
ECO's own cells (``eco_hold_*``) fall among the logic in ``make recovery``'s
classes, so they are given apart here from each layout's hold count. The
top's setup repair buffers rose by 635, because the capture fences moved the
detectors west of the macro column and the register file east of it, which
lengthened the top's signal wire by a tenth.

Hold repair
-----------

The measurements of release 1.2 (``runs/recovery_1_3.rst``) show where the
hold cells went. The flow repaired hold after the clock tree and at global
route with a margin of 0.1 ns on estimated wires, and the top repaired it once
more after detailed routing on the layout tool's own extraction, without
sign-off's capacitance scale. That ECO found 9 endpoints under its margin and
added 982 buffers and resized 79 cells. The cells stand alone or in pairs
before 946 endpoints, 576 of them the register file's counters and snapshots,
whose slack at sign-off had a median of 0.192 ns. From the sixth round no
endpoint was under the margin, yet the repair went on padding endpoints that
met it narrowly, which is its default.

Each level now ends with an ECO after detailed routing
(``flow/eco/hold_eco.tcl``, ``runs/hold_eco.rst``). Each pass writes the
routed DEF, extracts it as sign-off does, times hold at the fast corner in the
flow's mode and in the capture mode, whose reset removal checks the flow's
constraints waive, and gives each endpoint under the margin one cell on its
own pin, the smallest that reaches the margin with the endpoint's setup at or
above the level's worst. The changed nets are routed again and the next pass
extracts and times again. The margin is 0.02 ns with 5 ps of padding, since
the ECO's timing equals sign-off's to the picosecond and fill moved single
endpoints by 1 ps. The flow's repairs keep 0 ns after the clock tree and
-0.01 ns at global route, so that they repair outright misses only.

Hold cells, as buffers added plus cells resized by each repair, from each
layout's ``final/hold_cells.txt``:

==============  ============  ============  ============  ============
Repair          line, 1.2     line, 1.3     top, 1.2      top, 1.3
==============  ============  ============  ============  ============
clock tree      194 + 11      161 + 2       685 + 31      457 + 49
global route    51 + 43       0 + 0         269 + 170     173 + 53
ECO             none          4, 2 passes   982 + 79      1, 1 pass
cells added     245           165           1,936         631
==============  ============  ============  ============  ============

The top keeps 33% of release 1.2's hold cells and its ECO adds one, against
the goals of half and 100. The partition keeps 67%: its repair after the
clock tree was mostly at macro pins and ports, which the ECO would reach with
the same cells, and its repair at global route, which padded 94 cells at a
margin that sign-off did not need, is gone.

Worst hold at the fast corner on sign-off, every mode: partition +0.028 ns
(1.2: +0.033 ns in ``func``, +0.014 ns removal in ``capture``), top +0.038 ns
(1.2: +0.106 ns in ``func``, +0.073 ns removal in ``capture``). The capture
mode's reset removal is now +0.069 ns at the partition's ``u_rst_sync`` and
+0.053 ns at the top's ``u_clk_rst_sync``, both above the ECO's margin.

SRAM read paths
---------------

The layout read the single-port macro's timing from a copy of its Liberty
whose read pins carry a capacitance limit of 6.4e-14 in a library counted in
picofarads, so the repair buffered every read net, however short. The top's
worst path of 1.2 ran through such a buffer (``max_cap8670``, 54 fF,
0.34 ns). Both levels now take the macro's timing from the kit, each group of
four read registers has an exclusive fence of two rows beside its pins, and at
the top the channel between two facing macros is held for their fences
(``runs/capture_fences.rst``). ``make capture-check`` finds every read pin
driving its register directly, within 150 um, at both levels.

The top's worst setup path at slow is now
``u_detect1.u_ref.u_macro/A_DOUT[12]`` straight into
``u_detect1.u_ref.rdata[12]`` (12.8 fF, the macro's clock to output 6.82 ns),
+1.232 ns against the goal of +1.2 ns, and the partition's the read of
``u_tag.u_store`` into its register, +1.328 ns against +1.131 ns in 1.2. The
APB read paths of the register file, which now lies east of the macro column,
have +1.944 ns of the ``pclk`` period.

Power
-----

The avoidable items were listed with their expected savings before any change
(``runs/clock_tree_power.rst``), from the release 1.2 layouts with the
workload's activity, at the typical corner:

=========================================  ==========  ==========  ==================
Item                                       Expected    Measured    Action
=========================================  ==========  ==========  ==================
partition trees, leaves at a 0.2 ns slew   3.92 mW     4.16 mW     cut
top tree, leaves at a 0.2 ns slew          0.56 mW     0.80 mW     cut
hold cells of release 1.2                  0.29 mW     0.13 mW     cut by the ECO
partition flops behind no clock gate       2.8 mW      n/r         needs an RTL change
clock gates inferred by synthesis          0.3 mW      n/r         not taken, stops
                                                                   the inferred
                                                                   gates' flops in
                                                                   shift
gates open most of the window, memories    none        n/r         nothing to cut
=========================================  ==========  ==========  ==================

The measured figures are the differences of ``make recovery``'s classes
between the two releases at the typical corner (the clock network of the four
partitions, the top's clock network, and the hold class of both levels). The
listed cuts add up to 4.77 mW. The peak workload's power fell by 5.94 mW,
from 196.22 to 190.28 mW at the typical corner, and by 7.29 mW at the fast
corner. It did not rise, but the fall is 1.25 times the listed sum, not
within a tenth of it. Beyond the listed items the registers' class fell by
0.13 mW a partition and 0.10 mW at the top, and the logic by 0.04 mW a
partition and 0.10 mW at the top, while the macros stayed at their counted
accesses. The registers' class holds the flops' clock pin energy, which the
slower leaves and the new placement change, and the logic follows the new
placement and repair. These were not listed, and their causes were not
separated further. Sign-off's ``power`` fell from 12.66 to 11.87 mW for the
partition and from 64.16 to 60.09 mW for the top with its partitions; it
averages over the whole run from reset and weights a memory's access energy
by the product of its enables' duties, as ``runs/grid_report.rst`` explains.

The grid was solved again at 1.25 times the new peak power, 298.91 mW at the
fast corner: all 122 figures pass, the worst total drop is 1.18% on VSS at ``u_line3``
(1.32% in 1.2), the top's own share 1.03% of its 1.25% at the same pins, and
the highest current density 36.1% of the 70% limit, in a partition's VSS
Metal1 strap (``make grid``). In scan shift: 171.44 mW at the fast corner (1.2: 175.47 mW), 57% of the grid's load,
and the grid solved at that power drops 0.724% at most, on VSS (``make
shift-power``).

Congestion
----------

The placer had filled the dead-end channel above the notch with 318 cells,
whose nets left through the corner where the line pins leave the notch. A hard
keep-out now covers that channel, global placement aims at 0.85 of the routing
capacity, and Metal2 keeps a quarter of its tracks back in the global route
(``runs/top_congestion.rst``). The top's global route ends with no gcell edge over its
capacity (1.2: one Metal4 edge a track over), but its tightest area is 110% of
what detailed routing can fill, at (576.0, 1,857.6) um, against the goal of
100%. Metal3 and Metal5 keep every track for the read data that leaves the
capture channels, and the router fills them close to their tracks there.
Trials that fenced the detectors or the register file to the other side, cut
the channels' capacity or lowered the placement target further went to 117%
and above, or cost setup or ECO cells (``runs/top_congestion.rst``). The
goal stays open. Detailed routing ends with no violation at both levels.

Antennas and hand-off views
---------------------------

The partition's abstract gives ``clk`` its total gate area and the nine inputs
with a diode their total diffusion, and the views' read-back holds every pin's
totals to the routed DEF. The top's antenna guard places a diode at each of
its 183 input ports, so that none is held to the tight ratio. The partitions'
inputs keep the diode that the top puts at every partition edge net, as
the integration notes say (``runs/antenna_deck.rst``). ``make antenna-deck`` finds 0 markers in 31 rules on the
filled partition (587.4 s) and on the top with its partitions merged
(1,182.1 s). ``make antenna-ports`` finds all 183 inputs with a diode, the
highest ratio 1,469.5 (``scan_in[18]``) against the 18,000 that it allows a
protected net (90% of the deck's 20,000).

Fill and density
----------------

The Activ fill now reaches up to the cells' own shapes at the kit's spacings,
in smaller shapes and strips (``runs/fill_density.rst``). Global Activ over the L is 36.36% (``make activ-density``,
1.2: 35.2%), and every other global rule passes in the top's sign-off. The
fill check passes on 652,105 shapes on nine layers. The windows that the L
cuts measure 35.4 to 41.5% (Activ) and 35.6 to 53.7% (Metal1 to Metal5) inside
the L, so ``make density-windows`` passes with the 33 markers of the six
``tool:`` rows all on those windows (1.2: 40 markers). ``make fill-timing``
times both levels with their fill as grounded nets: worst setup at slow moves
from +1.231 to +1.208 ns flat and from +1.327 to +1.273 ns in the partition,
hold at fast from +0.028 to +0.029 ns flat and to +0.036 ns in the partition,
and flat ``shift`` and ``capture`` setup from +3.145 to +2.826 ns.

Pending rows
------------

Six rows of the top, ``rsd_top:drc:rule/AFil.g2`` and ``rule/M1Fil.h`` to
``rule/M5Fil.h``, each a ``tool:`` row, as in release 1.2. The kit's deck
places its windows on the bounding box of the outline and counts a window's
part outside the outline as empty (KLayout issue 809), so the windows that
cross the notch carry markers under those rules. ``make density-windows``
stands in. No RTL changed, so no mutant row was needed.

Open and not run
----------------

* Gate simulation with delays (``make gate``) fails at the slow corner in
  scan shift: 6,768 timing-check violations on 223 flops of the register
  file, 6,715 of them setup at ``u_regs.apply_capture`` (short by up to
  0.105 ns) and 53 at the two request synchronizers. 4,621 lie at D pins
  while ``scan_en`` is high and are counted apart, as in release 1.2 (18
  then), and the run fails on the other 2,147. The chains shift their
  pattern unchanged, and the BIST run with delays passes. ``make gate``
  stops at that run, so the fast corner and the capture test with delays
  did not run on these layouts. The register file now lies east of the
  macro column, and ``apply_capture`` takes ``apply_data`` from the
  ``pclk`` domain, a crossing that sign-off does not time as a path. The
  cause was not investigated further.
* ``antenna-check-tests``: the partition's bad input, a strip on
  ``in_data[6]``, passes the kit's deck, first 400 um at the pin's width
  and then, widened outside the cell to 30 um (commit cf89a10), as well.
  The top's bad input failed as it must once the expected rule followed the
  diode at ``apb_penable`` (Ant.e_Metal3, commit 91832be, a rerun of
  ``make antenna-strip-rsd_top`` in the release build). Why the partition's
  strip does not reach a gate in the deck's view was not found, so the
  partition's run of the deck has no bad input that it is seen to fail on
  these layouts.
* ``views-check-tests``: the bad input that sets the flat hold slack of
  ``fr_ready`` to 0.1 ns passes the read-back. The framer output group's
  worst flat hold on these layouts is likely below 0.1 ns already, so the
  edit no longer moves the group's figure; not confirmed.
* The top's tightest global-route area is 110% against the goal of 100%.
* The peak power fell by 1.25 times the listed savings, not within a tenth.
* Not run: ATPG and at-speed capture (no tool, no on-chip clock controller),
  the gate runs with delays at the fast corner and the capture test with
  delays, BIST-mode views, a typical-corner read-back, and a four-state reset
  check with delays.

After the release, the first three items were found to be faults of the
checks, not of the layouts, and were mended with the layouts unchanged: the
gate check's placing of violations at a D pin, the views' bad input, and the
antenna strips. Every gate run with delays, at both corners and the capture
test included, then passed on these layouts (record Release 1.3: the three
own checks that failed). The power beyond the listed savings was measured by
class and mechanism in the record Release 1.3 power beyond the listed savings.
