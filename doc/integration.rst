=============================
Bowhead-RSD integration notes
=============================

Bowhead-RSD is delivered as one hard block, ``rsd_top``, with the four line
partitions (``u_line0`` to ``u_line3``) placed inside it. You place it beside
the demodulator's FFT engine, feed it from the chip grid at ten taps on its
north edge, and connect its four demapper lines, the framer stream, APB, clocks,
resets and test pins. Ports, registers and their behaviour are in the
Bowhead-RSD interface document, and the design behind them is in the
Bowhead-RSD specification.

The block as described here is release 1.5. It gates the clocks of the
partition's configuration registers, the constants derived from them and its
BIST controller, and lays out both levels again. The outline, the partition's
outline, the top's pins and supply taps, the constraints and every interface
timing budget are those of release 1.4; inside the partition's north window
the placer moved some pins by a few microns. Release 1.4 laid out the top so
that each capture channel between facing macros is one gcell row taller and
the nets that only pass the macro column cross over the macros (see SRAM read
paths). Release 1.3 laid out both levels again to recover area, margin and
power: the last hold repair of each level is an ECO on sign-off's parasitics,
the SRAM read data registers sit at the macros' pins, the clock trees are
built with buffers only and aim their leaves at a slower slew, every input of
the top carries an antenna diode, and the Activ fill reaches closer to the
cells. Each change is described in its section below.

The release 1.5 build is ``make signoff`` of commit 9e281e8 from a clean
checkout. Its partition sign-off passed every check. The top's sign-off passed
30 checks and stays open on ``drc``, where the kit's density deck flags the
windows that cross the notch with 34 markers under six rules. These six rules
are still the only rows in ``signoff/pending``, and ``make density-windows``
stands in for them (see Density across the notch). The run records of the
repository (Release 1.5, Release 1.4, Release 1.3) give the verdicts of
``make signoff`` and ``signoff run --release`` at both levels, their main
figures and durations.

The fill lies in the GDS alone, so the LEF, Liberty, netlist and SPEF views
and every sign-off figure are those of the routed layouts without fill. The
sections below were written for release 1.4: a figure comes from ``make
signoff`` of ac7aa5c (release 1.4) where the text names release 1.4 or gives
no release, and from that of 60db6b3 (release 1.3) where it names release
1.3. The section Release 1.5 gives the figures that changed with the new
layouts; where it gives one, it replaces the older figure below. Taps, Drop
and current density, and Power in scan shift give the grid reports of the
release 1.5 layouts from ``make signoff`` of 3f51a38, which changes only the
testbench's latency count and its record against 9e281e8 and gave the same
sign-off figures.


Release 1.5
===========

The figures come from ``make signoff`` of 9e281e8 (``runs/release_1_5.rst``).

=======================================  ===========================  ===========================
Figure                                   Release 1.4                  Release 1.5
=======================================  ===========================  ===========================
setup at slow, partition / top / flat    +1.328 / +1.307 / +1.305 ns  +1.326 / +1.315 / +1.313 ns
hold at fast, partition / top / flat     +0.028 / +0.046 / +0.028 ns  +0.032 / +0.036 / +0.031 ns
shift and capture setup, top and flat    +2.630 / +2.629 ns           +3.246 / +3.246 ns
capture reset removal, partition / top   +0.069 / +0.119 ns           +0.042 / +0.198 ns
peak power, typical / fast               190.91 / 239.89 mW           188.98 / 237.53 mW
a partition, typical / fast              42.57 / 53.49 mW             42.28 / 53.12 mW
the top's own, typical / fast            20.25 / 25.48 mW             19.52 / 24.59 mW
partition flops behind a clock gate      89.8%                        95.5%
top's global route, tightest area        100%, no edge over           107%, one Metal4 edge one
                                                                      track over; detailed
                                                                      routing clean
=======================================  ===========================  ===========================

The new worst path across the partition boundary in flat timing runs from
the top's shadow register ``u_regs.g_shadow[1].shadow_q[4]`` into
``u_line1``'s configuration compare and the enable of its new clock gate
``u_cfg_cg`` (+2.330 ns at slow). A configuration pin of a partition now
reaches that gate's enable through a compare with the partition's own
configuration register, so a chip-level path that drives ``cfg_*`` late
loses its margin there first; the partition's port constraints give it the
same budget as before.


Outline and placement
=====================

The block is an L. Its bounding box is 3,322.00 x 3,223.00 um with the origin
at the southwest corner, and the FFT engine owns the notch at the southeast
corner. The figures below are read from the routed top
(``build/rsd_top/final/6_final.def``, written by ``make top-route`` inside
``make signoff``) of the release 1.4 build.

===========================  ==============================================
Item                         Value
===========================  ==============================================
bounding box                 (0, 0) to (3,322.00, 3,223.00) um
notch, owned by the FFT      (1,693.44, 0) to (3,322.00, 1,031.52) um,
                             1,628.56 x 1,031.52 um
block area                   9.027 mm2
inner corner of the notch    (1,693.44, 1,031.52) um
partition size               1,618.56 x 1,020.60 um
===========================  ==============================================

The notch is kept free of cells and wires by a placement blockage and an
obstruction on every routing and cut layer, and the block's GDS holds no shape
there apart from the boundary. The GDS boundary on layer 189/4 and the DEF's
die area are the whole bounding rectangle. From release 1.2 the top's GDS also
draws the L on layer 189/0, which leaves the notch out. Take the notch from
this document, from the abstract or from 189/0, not from 189/4.

==========  ======================  ===========  ========================================
Instance    Origin (um)             Orientation  Position
==========  ======================  ===========  ========================================
u_line0     (35.04, 2,132.34)       MX           northwest
u_line1     (1,693.44, 2,132.34)    MX           northeast
u_line2     (1,693.44, 1,071.84)    R0           east of the middle row, above the notch
u_line3     (35.04, 11.34)          R0           southwest, the foot of the L
top core    (35.04, 1,071.84)       none         west of the middle row, up to (1,653.60, 2,092.44)
==========  ======================  ===========  ========================================

``u_line2`` stands 40.32 um above the notch's north edge and ``u_line3`` 39.84
um west of its west edge. The line pins sit in these margins close to the
notch's inner corner, so the demapper's wires stay short if you drive them
from near that corner. The channels between the partitions are 39.84 and 39.90
um wide (``make top-floorplan-check``).

From release 1.3 a placement keep-out covers the channel between the notch and
``u_line2``, from (1,693.44, 1,031.52) to (3,312.00, 1,071.84) um. The channel
is closed at its east end, so every wire in it leaves at the notch's inner
corner beside the line pins' nets, and the cells placed there in release 1.2
crowded that corner. The keep-out holds the top's logic out of the channel.


Pins
====

Every signal pin lies on the west edge of the block or on the two edges of the
notch. Spans are the pin centres, read from the routed top's ``PINS`` section.

==========================  =================  ========================  =======  =====  ========
Interface                   Edge               Span (um)                 Layer    Pins   Pitch
==========================  =================  ========================  =======  =====  ========
line 0, ``dm0_byte_*``      notch north edge   x 1,703.52 to 1,749.60    Metal4   13     3.84 um
line 0, ``dm0_err_*``       notch north edge   x 1,753.44 to 1,807.20    Metal4   15     3.84 um
line 1, ``dm1_byte_*``      notch north edge   x 1,814.88 to 1,860.96    Metal4   13     3.84 um
line 1, ``dm1_err_*``       notch north edge   x 1,864.80 to 1,918.56    Metal4   15     3.84 um
line 2, ``dm2_byte_*``      notch west edge    y 981.12 to 1,021.44      Metal3   13     3.36 um
line 2, ``dm2_err_*``       notch west edge    y 930.72 to 977.76        Metal3   15     3.36 um
line 3, ``dm3_byte_*``      notch west edge    y 883.68 to 924.00        Metal3   13     3.36 um
line 3, ``dm3_err_*``       notch west edge    y 833.28 to 880.32        Metal3   15     3.36 um
clocks and resets           west edge          y 2,062.20 to 2,072.28    Metal3   4      3.36 um
framer, ``fr_*``            west edge          y 1,840.44 to 2,058.84    Metal3   66     3.36 um
APB, ``apb_*``              west edge          y 1,568.28 to 1,837.08    Metal3   81     3.36 um
mode and BIST pins          west edge          y 1,551.48 to 1,564.92    Metal3   5      3.36 um
``scan_in[19:0]``           west edge          y 1,484.28 to 1,548.12    Metal3   20     3.36 um
``scan_out[19:0]``          west edge          y 1,417.08 to 1,480.92    Metal3   20     3.36 um
==========================  =================  ========================  =======  =====  ========

The west-edge pins are 1.0 x 0.2 um and touch the block edge (x = 0). From
north to south the clocks and resets are ``clk``, ``rst_n``, ``pclk`` and
``presetn``, and the mode and BIST pins are ``test_mode``, ``scan_en``,
``mbist_en``, ``mbist_done`` and ``mbist_fail``. The line pins run from the
notch's inner corner outwards in the alphabetical order of their names, from
``dmN_byte_align`` to ``dmN_err_valid``. They are 0.2 x 1.0 um on the north
edge and 1.0 x 0.2 um on the west edge, and their shapes stop 0.5 um short of
the notch edge, so your wire must reach 0.5 um into the block's outline to
meet them.


Supply
======

Taps
----

Supply enters only at ten taps on TopMetal2 along the north edge, five VDD and
five VSS, alternating at a pitch of 332 um. Each tap is a 30 x 30 um square
from y = 3,193 um to the north edge at y = 3,223 um, centred at the x given
below. The positions are those of the routed top and of the top's sign-off
configuration.

The drop and current density limits apply at 1.25 times the peak workload's
power. The workload draws more at the fast corner (237.5 mW, against
189.0 mW at the typical corner), so ``make grid`` solves the grid at 1.25
times the fast corner's power, 296.9 mW, drawn from the nominal 1.20 V. The
currents and drops below are those of its grid report on the release 1.5
layouts (``make grid`` in ``make signoff`` of 3f51a38, built from release
1.5's RTL and scripts; ``runs/grid_report.rst``). A tap's drop is the worst
total drop, partition included, in the part of the grid that it feeds.

====  ========  =========  ===========  ============  ==========  ===============
Net   x (um)    Layer      Size (um)    mA at 1.25 x  mA at peak  Drop at 1.25 x
====  ========  =========  ===========  ============  ==========  ===============
VDD   168       TopMetal2  30 x 30      35.4          28.3        11.72 mV, 0.977%
VSS   500       TopMetal2  30 x 30      62.4          49.9        13.79 mV, 1.149%
VDD   832       TopMetal2  30 x 30      57.5          46.0        12.62 mV, 1.052%
VSS   1,164     TopMetal2  30 x 30      58.5          46.8        14.32 mV, 1.194%
VDD   1,496     TopMetal2  30 x 30      48.6          38.9        12.78 mV, 1.065%
VSS   1,828     TopMetal2  30 x 30      40.0          32.0        13.64 mV, 1.136%
VDD   2,160     TopMetal2  30 x 30      41.6          33.3        9.09 mV, 0.757%
VSS   2,492     TopMetal2  30 x 30      47.3          37.9        11.82 mV, 0.985%
VDD   2,824     TopMetal2  30 x 30      64.3          51.4        13.24 mV, 1.104%
VSS   3,156     TopMetal2  30 x 30      39.1          31.3        12.17 mV, 1.014%
VDD   sum                               247.4         197.9
VSS   sum                               247.4         197.9
====  ========  =========  ===========  ============  ==========  ===============

Drop and current density
------------------------

The block's drop limit of 2% per rail at 1.25 times the peak power counts from
the taps, so your grid's drop to the taps is not part of it and must be
budgeted at chip level. Inside the block the limit is shared as 0.75% in a
partition and 1.25% from the taps to the partition pins and the top's cells.
The current density limit is 70%. The figures are those of the same grid
report.

=====  ======================  ======================  ======================
Rail   Partition (of 0.75%)    Top (of 1.25%)          Total (of 2%)
=====  ======================  ======================  ======================
VDD    2.21 mV, 0.184%         11.09 mV, 0.925%        13.24 mV, 1.104%
VSS    2.46 mV, 0.205%         12.18 mV, 1.015%        14.32 mV, 1.194%
=====  ======================  ======================  ======================

The worst total is on VSS, from the taps to ``u_line3``'s cells, in the region
of the tap at x = 1,164 um, which feeds ``u_line0`` and ``u_line3``. The highest current density is 47.4% of the
70% limit, in a Metal1 rail of a partition's VDD. The grid report takes each
memory's power from the Liberty energy of its counted accesses in the workload
window, which gives a partition 42.3 mW at the typical corner against the
sign-off command's 11.06 mW for the same run, so its drops are on the safe
side. Sign-off's own static drop at the workload's power is 0.39 mV
(0.0325%, VDD) in a partition and 2.72 mV (0.2266%, VSS) at the top.

Power in scan shift
-------------------

In scan shift every clock gate is open and the chains carry whatever you load,
so the block can draw more than in the peak workload. ``make shift-power``
shifts random bits into all 20 chains of the routed netlists, with both clocks
at 40 ns, and takes each level's power at the fast corner from the activity of
one full load of the longest chain.

==================  ==================  ==================
Part                Shift, fast corner  Grid's load
==================  ==================  ==================
each partition      29.2 to 30.5 mW     66.4 to 66.7 mW
top's own logic     50.1 mW             30.7 mW
block               169.8 mW            296.9 mW
==================  ==================  ==================

The figures are those of ``make shift-power`` in ``make signoff`` of 3f51a38
(the release 1.5 layouts). The block draws 57% of the grid's load in shift.
The top's own cells and macros draw 1.63 times their share, with all 209
clock gates open, so the grid is solved again with each level at its shift
power. Each rail's worst drop stays below the same drop at the grid's load:
0.637% on VDD and 0.744% on VSS in total, against 1.104% and 1.194%. The
highest current density in shift is 25.4% of the 70% limit, in a Metal1
strap of the top's VSS.

You need nothing beyond the shift mode as specified. All 20 chains can shift
at once at 25 MHz on both clocks. The margin does not allow a faster shift
clock, because sign-off times shift at 40 ns only. The run has no delays, so
glitch power is not in the figures, and the capture cycle's peak current is
not analysed, since the grid report is static. The macros' Liberty charges
the accesses of both their ports, though a macro performs only those of the
port that its BIST select picks, so the macros' share of the shift power,
103.3 of the 171.4 mW, is high.


Metal layers
============

The kit's stack ends at TopMetal2, and the block uses every layer, so no layer
above it is free for your wiring.

==========  ===============================  ===============================================
Layer       Partitions                       Top level
==========  ===============================  ===============================================
Metal1      cell rails and pin access        cell rails and pin access
Metal2      signal routing, grid vias        signal routing, grid vias
Metal3      signal routing, grid vias        signal routing, grid vias, pins
Metal4      signal routing, macro supply     signal routing, macro supply pins, notch pins
            pins
Metal5      signal routing, grid straps      signal routing, grid straps
TopMetal1   grid straps, 2.2 um, which are   straps of 10 um under the trunks in the top
            the partitions' supply pins      core and channels, VSS header of 24 um
TopMetal2   not used                         trunks of 24 um at a pitch of 90.72 um over the
                                             whole L, VDD header of 20 um, the ten taps
==========  ===============================  ===============================================

Signal routing is held to Metal2 to Metal5 at both levels. Sign-off's routing
figures of the release 1.3 build give no signal wire on Metal1, TopMetal1 or
TopMetal2, with 2.401 m of signal wire in the top and 1.299 m in each
partition. The TopMetal2
trunks leave gaps of 66.72 um. Your wiring in those gaps has not been checked
against the kit's rule for lines beside wide TopMetal2 (TM2.bR, 5 um beside a
line over 5 um wide for more than 50 um), so treat the whole L as blocked on
TopMetal2 unless your own DRC covers it. Inside the block, ``make
top-tm2-final`` found no TopMetal2 spacing fault on the routed top.

The top's global route keeps every track of Metal3 and Metal5, which carry the
SRAM read data out of the channels between the macros (see Port budgets),
and a quarter of Metal2 back. Global placement aims its routing demand at 0.85
of capacity. In the release 1.4 build the global route ends with no gcell edge
over its capacity, and its tightest area, at (561.6, 1,267.2) um at the west
mouth of the lower capture channel, is at 100% of what detailed routing can
fill, the goal. Detailed routing ended with no violation. An ECO that adds
wiring at the mouths of the capture channels has no room there.


Metal fill and density
======================

The block carries its own fill on every layer from Activ to TopMetal2, and
its density is judged on the whole L at the top, with the four partitions
merged in. Each layer is filled at one level only. ``make signoff`` fills
both levels and runs the kit's density deck in the top's ``drc``. Release 1.3
changes only the Activ fill, which now reaches closer to the cells (see
Activ).

Where the fill lies
-------------------

=====================  ==================================  ================================================
Layers                 Filled by                           Where
=====================  ==================================  ================================================
Activ                  partition in its own GDS, top in    macro halos, channels and margins, at the
                       its core and channels               kit's spaces to the cells' front-end layers
GatPoly                partition in its own GDS, top in    macro halos, channels and margins, off every
                       its core and channels               cell instance, filler cells included
Metal1 to Metal5       partition in its own GDS, top in    all free ground, but no fill inside a kit
                       its core and channels               memory on Metal1 to Metal4
TopMetal1              top, over the whole L               3 um from drawn shapes
TopMetal2              top, over the whole L               5 um from drawn shapes, the wide-line spacing
=====================  ==================================  ================================================

The fill stays 1 um inside the outline and keeps the layer's space to every
drawn shape. On every layer the notch holds no fill, and a ring of 10 um
round each of the ten taps stays free. The top draws no shape on the
partition's layers (the front end and Metal1 to Metal5) inside a partition,
apart from a band of 5 um along its edge that is left to the pins, so inside
a partition those layers are filled by the partition alone. The partition leaves TopMetal1 to
the top, because the top's TopVia2 stacks draw TopMetal1 plates 24 um wide
across the partition straps. ``make fill-check`` checks these keep-outs on the
filled top, and passed with 652,105 fill shapes on nine layers.

The top's GDS draws the L on layer 189/0 (9,026,914 um2), which the kit's
density rules take as the chip area. Without it they take the bounding box
and count the notch as empty.

The fill lies in the GDS alone, on datatype 22 of each layer in the design's
own cell. The hand-off GDS carries it, and the routed DEFs, the LEF abstracts
and the Liberty views are those of the layouts without fill. Sign-off extracts
its parasitics from the routed database, which holds no fill, so sign-off's
timing and the hand-off SPEF and Liberty views do not see it.

Density
-------

The global figures of release 1.3 are those of the kit's density deck in the
top's ``drc``, over the L. Release 1.3 moves cells and removes hold cells but
keeps the metal fill's settings. The figures of release 1.2 are the layer's
area from the deck on release 1.1 plus the fill area that the fill stages
logged, since the fill keeps off drawn shapes and off other fill. The
partition's column is its own outline with its own fill, in release 1.2.

==========  ===========  ============  ============  ===========  ============
Layer       1.1, over    1.2, with     1.3, with     Partition,   Global
            the L        fill          fill          1.2          limits
==========  ===========  ============  ============  ===========  ============
Activ       30.9%        35.2%         36.37%        34.3%        35 to 55%
GatPoly     21.9%        22.0%         21.81%        23.5%        at least 15%
Metal1      25.7%        39.8%         39.79%        39.2%        35 to 60%
Metal2      15.9%        36.2%         36.39%        35.1%        35 to 60%
Metal3      18.5%        37.8%         37.65%        36.9%        35 to 60%
Metal4      18.6%        39.3%         39.42%        38.9%        35 to 60%
Metal5      10.5%        43.2%         42.89%        42.6%        35 to 60%
TopMetal1   16.4%        33.5%         33.53%        14.2%        25 to 70%
TopMetal2   51.2%        56.9%         56.88%        0.0%         25 to 70%
==========  ===========  ============  ============  ===========  ============

Every global figure lies inside its limits, and the kit's deck passed every
global rule in both releases. The same runs judged the rules on 800 um windows
(25 to 65% on Activ, 25 to 75% on Metal1 to Metal5), and every window that
lies inside the L passed. The partition's own sign-off
leaves density off, because the partition has no TopMetal2 and cannot meet
that layer's global minimum. Its density is read from the top's windows over
the four copies.

Activ
-----

In release 1.2 Activ had the least room, 0.2 points above its 35% minimum,
because the front-end fill kept 1.1 um from every cell's box and about a third
of the partition is filler cells. Release 1.3 removes hold cells and moves
registers, so the Activ fill now keeps the kit's own spaces to the cells'
front-end layers (0.42 um to Activ, 1.1 um to GatPoly and Cont, 1.0 um to the
wells and implants, 1.5 um to PWell:block) in place of the cell's box. It also
places strips of 10 x 5 um ahead of the squares of 5 x 5 um, and shapes of 1.6
x 1 and 1 x 1 um after them. GatPoly fill still keeps off every cell, and the
metal fill is unchanged.

``make activ-density`` measures the filled top's global Activ as the deck
counts it, with the partition counted four times, and fails below 35.2%, the
figure of release 1.2. On the top laid out at commit 31e09f6 with the new
fill it gave 36.24%, against 35.16% on release 1.2, and GatPoly fell from
22.0% to 21.95% against its 15% minimum (the record Fill and density). On the
release 1.3 layouts it gave 36.36%.

Density across the notch
------------------------

The kit's deck places its windows on the bounding box of the outline, stepped
by 400 um, and counts the part of a window outside the L as empty (KLayout
issue 809). The 12 windows that cross the notch therefore read too low, and
the top's ``drc`` flagged them with 33 markers under six rules, AFil.g2 and
M1Fil.h to M5Fil.h (40 markers in release 1.2). In release 1.2 the deck's own
marker text, clipped to the L, gave 30.1 to 53.9% against the 25% minimum.
No fill may go into the notch, so these six rules stand in
``signoff/pending`` as tool rows, and the top is not signed off while they
stand.

``make density-windows`` stands in for them. It reads the top's GDS and the
markers of sign-off's density run, measures each window that the L cuts
inside the L for every window rule, minimum and maximum, and fails on any such
window out of its limits and on any marker on a window that lies inside the
L. It also fails on a marker moved inside the L, a cut report, a missing
outline and a window without Metal5 (``make density-windows-check-tests``).
In ``make signoff`` of release 1.3 it passed. All 12 windows across the
notch lie within every window limit inside the L, and all 33 markers lie on
those windows. The lowest and highest of them, inside the L, are these, beside
those of release 1.2's fill (``make density-windows`` on a separate ``drc``
run of the top on that fill):

==========  ===========  ============  ===========  ============
Layer       Lowest, 1.3  Highest, 1.3  Lowest, 1.2  Highest, 1.2
==========  ===========  ============  ===========  ============
Activ       35.4%        41.5%         30.1%        42.4%
Metal1      38.9%        45.3%         38.9%        45.3%
Metal2      35.6%        53.7%         35.8%        53.9%
Metal3      37.1%        53.3%         37.1%        53.5%
Metal4      39.1%        50.0%         39.3%        49.9%
Metal5      41.6%        52.6%         42.3%        52.6%
==========  ===========  ============  ===========  ============

Your own density run of the chip will flag the same windows across the notch
unless you fill the notch or cover it with your own layout before the run.
The deck then counts the whole window, and the part inside the L holds the
densities above.

Timing with the fill
--------------------

``make fill-timing`` puts each level's fill into a copy of its routed DEF as
one special net tied to ground, and extracts it as sign-off does. Grounded fill
couples more than floating fill, so the figures bound the change from above.
The fill raises the total net capacitance at the slow corner by 9.5% in the
partition (212.1 to 232.2 pF) and by 9.3% at the top (417.7 to 456.7 pF), as
summed over the nets of sign-off's parasitics and of the extraction with the
fill. The worst slacks in ns, before and after the fill, come from the flat
timing of the top with its partitions and from the partition timed alone:

==========  =====  ============  ============  ===========  ===========
Level       Mode   Setup, slow,  Setup, slow,  Hold, fast,  Hold, fast,
                   before        after         before       after
==========  =====  ============  ============  ===========  ===========
flat        func   +1.231        +1.208        +0.028       +0.029
flat        shift  +3.145        +2.826        +0.028       +0.029
partition   func   +1.327        +1.273        +0.028       +0.036
partition   shift  +29.040       +28.727       +0.028       +0.036
==========  =====  ============  ============  ===========  ===========

Setup and hold stay closed at both levels with the fill. The ``bist`` mode
gives the figures of ``func``, and capture those of ``shift``. Hold slack at
the fast corner grows with the fill, because the added load slows the data
paths more than the clock tree. At the slow corner the worst hold falls by
0.023 ns (flat) and 0.013 ns (partition) and stays at or above +0.110 ns.
This extraction leaves out the top's TopMetal1 and TopMetal2 fill over the
partitions' own wires.

What you must not do
--------------------

Keep your own fill off the L on every layer. The block is filled on every
layer up to TopMetal2, and its density and keep-outs were judged with its own
fill alone. The notch is outside the block and yours to fill. Your density
check of the chip reads the block's fill as it is, and flags the windows
across the notch unless the notch is filled (see Density across the notch).


Antenna
=======

The router repairs antennas against the technology LEF's rules. From release
1.3 the top places a diode beside each of its 183 input ports, as well as on
every net at a partition edge, before its global route. The flow's antenna
check and sign-off's ``antenna`` check read the LEF's rules at both levels.

The kit's antenna deck
----------------------

``make antenna-deck`` runs the kit's separate antenna deck, which sign-off
does not run, on the partition's GDS (the file that its sign-off reads) and on
the top's hand-off GDS with the partitions merged in. The check fails on any
marker, on a report that is missing, cut short or without one of the deck's
31 rules, on a crash and on a time-out. It found 0 markers at both levels on
the layouts of releases 1.1 and 1.2. On the filled layouts of release 1.3 it
found 0 markers in 587.4 s (partition) and 1,182.1 s (top), each on three
threads. Its own test, ``make antenna-check-tests``, failed in the same run,
because the strips of its bad inputs joined the neighbouring pins. Since
commit 9cb722a the strips keep 5 um clear of the cell and run on pins whose
gate the pin's own layer reaches (``in_symbol[0]`` of the partition and
``apb_paddr[1]`` of the top), and each fails the deck on the release 1.3
layouts (``runs/release_1_3_checks.rst``). The deck does not read the fill's
datatype, and a floating shape reaches no gate, so the fill cannot change its
result.

The deck holds a net with any source or drain diffusion, a driver's as well as
a diode's, to its loose limits. Only inputs without an antenna diode are held
to its tight limit of 200 (metal area over gate area, summed up to each
metal), and the router's repair stops just under that ratio. In release 1.2,
10 of the top's 131 inputs without a diode stood above 180, the highest at
195.7, and the metal of your wire to such a pin counts against the same gate
area. With a diode at every input of the top, the deck holds every pin where
your wires land to its loose limits. ``make antenna-ports`` reads the top's
LEF and fails on an input above 90% of its limit, 180 without diffusion on the
net and 18,000 with it. It takes each input's ratio from the abstract's
``ANTENNAMAXAREACAR``, since the deck gives no ratio on a net that passes. In
release 1.3 all 183 inputs carry 2.0154 um2 of diffusion, and the highest
ratio is 1,469.5 (``scan_in[18]``), so no input is held to the tight limit.

The partitions' inputs need no diode from you, and the block places no second
one. Inside the block a cell of the top drives every partition input, and the
top's diode at the partition edge sits on each net that reaches a partition
input, apart from the four partition clock nets, which the clock tree drives,
and the ``scan_en`` nets that fanout buffers drive (one net on the layout of
commit 31e09f6). The tight limit at the partition's own inputs matters only if
you place the partition alone.

Antenna areas in the LEF
------------------------

Each signal and clock pin of the top's LEF carries the areas that a chip-level
antenna check needs:

============================  ============================================  ===============
Statement                     Area                                          Read-back
                                                                            tolerance
============================  ============================================  ===============
``ANTENNAGATEAREA``           total gate area on the pin's net, from the    0.0005 um2
                              cells' LEF and the partition's abstract
``ANTENNADIFFAREA``           total diffusion, drivers and antenna diodes   0.0005 um2
                              as the kit's deck counts them
``ANTENNAPARTIALMETALAREA``   for each layer, the metal that reaches the    0.005 um2 plus
                              pin through that layer and those below it,    0.1%
                              less the pin shape
============================  ============================================  ===============

``make views-lef`` reads the LEF back through OpenROAD, lists each pin's areas
and holds them to the routed DEF. Each input must carry a gate area and each
output a diffusion area. ``make signoff`` runs this read-back, and on the
release 1.3 layouts it held all 308 pins of the top to the routed DEF (183 gate
areas, 308 diffusion areas and 537 partial metal areas). The partial metal is
smaller than the net's whole metal where the route climbs before it reaches a
gate.
On the layout of release 1.1, ``apb_paddr[0]``, for instance, carried 0.024
um2 on Metal3 and 18.034 um2 on Metal4, where its net had about 8.0 and 18.0
um2 in all.

From release 1.3 the partition's abstract carries the same totals. Release 1.2
gave ``clk`` no total gate area and the nine inputs with an antenna diode no
total diffusion. ``make views-lef`` holds the partition's abstract to its
routed DEF in the same way, and on the release 1.3 layout it held all 106
pins (76 gate areas, 40 diffusion areas and 153 partial metal areas).

DRC with the kit's extra rules
------------------------------

Sign-off's ``drc`` runs the kit's main and extra decks, but leaves the extra
rules out in a ``--release`` run of a design over 10,000 cells, which both
levels are. The extra rules were therefore checked by ``make signoff``. In the
clean-checkout ``make signoff`` of release 1.1 (f4153db) every part reported 0
markers, in these times:

==========  =============  ==============  ==============  ==============
Level       ``drc`` check  Extra rules,    Extra rules,    Main rules,
                           first part to   sum of the six  sum of the
                           last            parts           three parts
==========  =============  ==============  ==============  ==============
rsd_line    908.5 s        11.7 min        31.1 min        6.2 min
rsd_top     1,475.8 s      16.0 min        47.1 min        9.7 min
==========  =============  ==============  ==============  ==============

The main parts ran beside the extra ones and ended 2.6 minutes (partition)
and 5.0 minutes (top) before the last extra part, so the extra rules added at
least that much to each ``drc`` check. In ``make signoff`` of release 1.2, on
the filled layouts, the partition's ``drc`` with the extra rules passed in
980 s. The top's took 3,188 s with the extra rules and the density deck, and
failed only on the six density rules of the windows across the notch (see
Density across the notch). In ``make signoff`` of release 1.3 the partition's
``drc`` passed in 1,066.6 s, and the top's took 3,175.4 s and again failed
only on those six rules.


Clocks and resets
=================

==========  ======================  ======================  =================================
Clock       ``func`` and ``bist``   ``shift`` and capture   Domain
==========  ======================  ======================  =================================
``clk``     8.695 ns (115 MHz)      40 ns (25 MHz)          partitions, ingress, detectors,
                                                            merge, statistics counters
``pclk``    20 ns (50 MHz)          40 ns (25 MHz)          APB slave and register file
==========  ======================  ======================  =================================

The clocks are asynchronous to each other in ``func`` and ``bist``. In
``shift`` you drive them together. In capture you pulse only one of them in
each capture cycle (see Scan capture).

The clock trees of both levels are built of buffers only (``sg13g2_buf_1`` to
``sg13g2_buf_16``), and from release 1.3 they aim the slew at their leaves at
0.2 ns, not the libraries' 84 ps. Most leaves are then driven by smaller
buffers, which is where the release saves most of its power at the peak
workload. The slower leaves cost the partition some clock skew but no timing
target.

Inside the block, ``clk`` reaches the registers 1.96 to 2.69 ns after its port
at the slow corner and 0.90 to 1.21 ns after it at the fast corner, the
partitions' registers at the early end (flat timing of the top with its
partitions, ``make flat-timing``). ``pclk`` reaches only the top's registers,
at a mean of 1.82 ns at the slow corner (sign-off). The top's Liberty views
carry the insertion delays that you balance your clock tree against.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously and released through a two-flop synchronizer, and
both clocks must run during a reset. In test mode the synchronizers are
bypassed, so ``rst_n`` and ``presetn`` reach every reset pin of their domain
directly, and in capture they are timed like any other input (see Port
budgets).

==============================  ==========================  ===========================
Item                            ``rst_n``                   ``presetn``
==============================  ==========================  ===========================
minimum length                  16 ``clk`` cycles           8 ``pclk`` cycles
                                (139.1 ns)                  (160 ns)
released inside                 second ``clk`` edge after   second ``pclk`` edge after
                                it rises                    it rises
first transfer                  fourth ``clk`` edge         fourth ``pclk`` edge
                                (``dmN_byte_ready``)        (``apb_pready``)
timing bound from the pin       one period of the mode's    the same, against the core
                                core clock less 0.26 ns     clock's period
==============================  ==========================  ===========================

The two resets may be asserted and released together or in any order. The
interface document (Resets) lists what each one clears and what it leaves
running.


Port budgets
============

The budgets count from the mean clock arrival at the block's registers. Every
input is taken as driven by ``sg13g2_buf_4`` and every output as loaded with
10 fF. Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns, with 5% OCV.
The ``func`` and ``bist`` figures are the specification's, which the top's
locked limits hold, and the top's sign-off configuration holds the same figures
in ``shift`` and capture, and those of the test pins.

=================================================  ======  ========  ========  =========  ===========
Ports                                              Clock   ``func``  ``bist``  ``shift``  capture
=================================================  ======  ========  ========  =========  ===========
``dmN_*``, in and out                              clk     3.1 ns    3.1 ns    3.1 ns     3.1 ns
``fr_*``, in and out                               clk     4.7 ns    4.7 ns    4.7 ns     4.7 ns
``apb_*``, in and out                              pclk    9.0 ns    9.0 ns    9.0 ns     9.0 ns
mode pins, ``mbist_done``, ``mbist_fail``          clk     3.1 ns    3.1 ns    3.1 ns     3.1 ns
``scan_in[18:0]``, ``scan_out[18:0]``              clk     3.1 ns    3.1 ns    3.1 ns     3.1 ns
``scan_in[19]``, ``scan_out[19]``                  pclk    3.1 ns    3.1 ns    3.1 ns     3.1 ns
``rst_n``, bound to the reset pins                 none    8.435 ns  8.435 ns  39.74 ns
``rst_n``, input delay                             clk                                    3.1 ns
``presetn``, bound to the reset pins               none    8.435 ns  8.435 ns  39.74 ns
``presetn``, input delay                           pclk                                   3.1 ns
=================================================  ======  ========  ========  =========  ===========

Each figure is the maximum input or output delay, and the minimum is 0.0 ns in
every case. In ``func``, ``bist`` and ``shift`` the reset bound runs from the
pin to the synchronizers, and in test mode to every reset pin, and has no hold
check. In capture each reset is an input against its own clock, with recovery
and removal checked at every reset pin. The mode pins (``test_mode``,
``scan_en``, ``mbist_en``) are held constant by case analysis in each mode, so
their budget matters only while they change.

Sign-off met every budget in every mode at the slow, typical and fast corners
at both levels. The worst slacks of the block are these:

==========================  ===================  ===================  ======================
Check                       Top (sign-off)       Partition            Flat
                                                 (sign-off)           (``make flat-timing``)
==========================  ===================  ===================  ======================
setup, slow corner          +1.307 ns            +1.328 ns            +1.305 ns
hold, fast corner           +0.046 ns            +0.028 ns            +0.028 ns
shift setup, slow           +2.630 ns            +29.001 ns           +2.629 ns
capture setup, slow         +2.630 ns            +30.320 ns           +2.629 ns
capture hold, fast          +0.046 ns            +0.028 ns            +0.028 ns
capture removal, fast       +0.119 ns            +0.069 ns            +0.120 ns
==========================  ===================  ===================  ======================

The figures come from the sign-off reports and from ``make flat-timing`` of
the release 1.4 build. Sign-off timed ``func``, ``shift``, ``capture`` and
``bist`` at the slow, typical and fast corners, and flat timing at the slow
and fast corners. ``bist`` gives the figures of ``func``. The top's worst hold
path in every mode is a scan path inside a detector, ``u_detect1.ready`` into
the scan input of ``u_detect1.tone[0]``, and its worst removal is that of
``presetn`` at ``u_pclk_rst_sync.meta``. The shift and capture setup of the top is set by the
8.4 ns bound between the clocks, from ``u_regs.snap_clear`` to a line
counter. In release 1.3 the top's worst setup was +1.232 ns and its capture
removal +0.053 ns, of ``rst_n`` at ``u_clk_rst_sync``; in release 1.2 the
worst setup was +0.878 ns.

The partition's worst setup path is the read of ``u_tag.u_store.u_macro``
into ``u_tag.u_store.rdata[60]``, and its worst hold path in every mode the
BIST address ``u_mbist.out_addr[8]`` into ``u_dil.u_bank0``. Its capture
setup is the recovery of ``rst_n``, and its worst removal that of ``rst_n`` at
its own reset synchronizer (``u_rst_sync.meta``, with the partition's own
budget for ``rst_n``). In release 1.2 its worst setup was +1.131 ns and its
capture hold +0.014 ns, at the same synchronizer.

The top's sign-off times the partitions by their Liberty views, so its figures
leave out the paths inside them. Flat timing (``make flat-timing``) reads both
levels on sign-off's parasitics, in every mode. Across the partition boundary
the worst slacks at the slow corner are +3.215 ns setup and +0.770 ns hold into
the partitions and +3.843 and +0.394 ns out of them, and hold at the fast
corner is +0.209 ns in and +0.134 ns out (release 1.4). Through the top's
wiring, flat timing gives ``rst_n`` a worst removal of +0.168 ns and
``presetn`` +0.120 ns, both at the fast corner in capture.

SRAM read paths
---------------

An SRAM read takes 6.8 ns of the 8.695 ns period at the slow corner, so the
read data registers of every macro lie beside its output pins at both levels.
Each group of four registers has a fence of two rows beside the macro's
keep-out, and the layout reads the macro's timing from the kit's own Liberty.
``make capture-check`` fails on any buffer or inverter between a read data pin
and its register and on a register more than 150 um from its pin. In release
1.2 every read net of the top carried a buffer, and the worst path ran from
``u_detect2.u_ref.u_macro/A_DOUT[45]`` through a buffer driving 54 fF to its
register. The top's worst setup path now runs straight from
``u_detect3.u_ref.u_macro/A_DOUT[47]`` into ``u_detect3.u_ref.rdata[47]``, on
a net of 13.2 fF (release 1.4).

At the top, the registers of two facing macros share the channel between
them. A soft keep-out holds other logic out of each such channel, and the
detectors' read data leaves it at its west end. From release 1.4 each channel
is 121.4 um tall, the strips between the outer macros and ``u_line0`` and
``u_line3`` are hard keep-outs, and the registers that drive the
configuration pins of ``u_line1`` and ``u_line2`` stand west of the column
beside ``u_detect0``'s macro, so that their nets cross over it on Metal5. The
top's global route then ends with its tightest area at 100% of what detailed
routing can fill (``runs/top_congestion_1_4.rst``).

Hold repair
-----------

The last hold repair of each level is an ECO after detailed routing. Each pass
extracts the routed layout as sign-off does, with the capacitance scaled to
0.88 at the fast corner, and times hold at the fast corner in the functional
mode and in capture, whose removal checks at every reset pin the layout's
own constraints waive. Every endpoint below the margin of 0.02 ns gets the
smallest buffer or delay cell in front of its own pin that lifts it past the
margin while its setup stays at or above the level's worst. No other load of
the net sees the cell, so no cell goes on a path that already meets the
margin. The
changed nets are routed again, and the next pass extracts and times again.
The repairs at the clock tree and at global route now keep margins of 0 and
-0.01 ns on the layout's estimates and leave the rest to the ECO.

The hold cells of release 1.2 and of the release 1.3 and 1.4 builds, as
buffers added plus cells resized (the partition is the same in 1.3 and 1.4):

==============  ================  ================  ================  ================  ================
Repair          Partition, 1.2    Partition, 1.3    Top, 1.2          Top, 1.3          Top, 1.4
==============  ================  ================  ================  ================  ================
clock tree      194 + 11          161 + 2           685 + 31          457 + 49          535 + 39
global route    51 + 43           0 + 0             269 + 170         173 + 53          85 + 147
ECO             none              4 (2 passes)      982 + 79          1 (1 pass)        3 (1 pass)
cells added     245               165               1,936             631               623
==============  ================  ================  ================  ================  ================

The ECO's cells are counted as cells added. The counts of release 1.2 are from
the record Hold repair on sign-off's parasitics.


Test
====

Modes
-----

===========  =============  ===========  ============  ==============================
Mode         ``test_mode``  ``scan_en``  ``mbist_en``  Use
===========  =============  ===========  ============  ==============================
``func``     0              0            0             normal operation
``shift``    1              1            0             scan shift at 25 MHz
``capture``  1              0            0             one capture pulse on ``clk``
                                                       or on ``pclk``
``bist``     0              0            1             memory BIST at 115 MHz
===========  =============  ===========  ============  ==============================

``test_mode`` and ``mbist_en`` are static, and you change ``mbist_en`` only
while ``rst_n`` is low. ``scan_en`` is driven only in test mode.

Scan
----

Every flip-flop is on a chain, and no chain mixes ``clk`` and ``pclk``. The
chains of the top run straight through the partitions, and the lengths below
are those that ``make gate-scan-chip`` shifted through the routed netlists.

==============  =======  ===============================  ===================
Chains          Clock    Path                             Flip-flops a chain
==============  =======  ===============================  ===================
4N, 4N + 2      clk      ``u_lineN`` chains 0 and 2       702
4N + 1, 4N + 3  clk      ``u_lineN`` chains 1 and 3       703
16, 17, 18      clk      top's own ``clk`` registers      1,611
19              pclk     top's own ``pclk`` registers     1,662
==============  =======  ===============================  ===================

The chains hold 17,735 flip-flops in all, and a full load takes 1,662 shift
cycles, 66.5 us at 25 MHz. To shift:

1. Set ``mbist_en`` = 0 and ``test_mode`` = 1. This opens every clock gate and
   bypasses the reset synchronizers, so ``rst_n`` and ``presetn`` reach every
   reset pin directly.
2. Hold ``rst_n`` and ``presetn`` high.
3. Set ``scan_en`` = 1 and clock ``clk`` and ``pclk`` together at 40 ns.

All 20 chains shifted a pattern through unchanged, without delays and with
the delays of the slow corner (see Gate simulation with delays). The run with
delays failed on setup violations in the register file, and the fast corner's
run was not made on the release 1.3 layouts.
The netlists with scan from
``make views`` are stitched, and the chains can be traced from each
``scan_in`` through the scan inputs of the flip-flops, as the gate-level check
does.

Scan capture
------------

Between a load and an unload you capture once, in one clock domain:

1. Load the chains as above, with ``scan_en`` = 1 and both clocks at 40 ns.
2. Set ``scan_en`` = 0. Keep ``test_mode`` = 1 and ``mbist_en`` = 0.
3. Give exactly one pulse on ``clk`` and hold ``pclk`` still, or exactly one
   pulse on ``pclk`` and hold ``clk`` still. Keep at least one 40 ns period
   between this pulse and the shift edges on either side.
4. Set ``scan_en`` = 1 and unload on both clocks, as in the load.

Never pulse both clocks in one capture cycle. The register file passes data
between the clocks (the apply transfer register ``u_regs.apply_data``, the
statistics snapshot registers and the handshake synchronizers), and those
paths are not timed as same-edge paths in any mode. With one clock pulsed, no
such path is launched and captured by one capture. The gate-level capture test
checks that the held clock stays still (see Gate simulation with delays).

``rst_n`` and ``presetn`` reach every reset pin through the bypasses. In
capture they are timed as inputs against ``clk`` and ``pclk`` with a budget of
3.1 ns, so you may change them at your input time after a clock edge and hold
them over the capture pulse.

Sign-off times capture at both levels with setup at the slow corner and hold
at the fast one. In the release 1.4 build the top met both with setup
+2.630 ns, set by the 8.4 ns bound between the clocks, and hold +0.046 ns.
Its removal checks at the reset synchronizers, which capture adds, end at
+0.168 ns for ``rst_n`` and +0.119 ns for ``presetn``, above the hold ECO's
margin. The top's sign-off reads the partitions' timing view, which is
written with ``test_mode`` at 0, so the test-mode paths across the partition
boundary are covered by flat timing of the top with its partitions in
``shift`` and capture. Flat timing gave capture setup +2.629 ns at slow and
hold +0.028 ns at fast, and boundary hold of +0.209 ns into and +0.134 ns out
of the partitions at fast (release 1.4).

Capture runs at 25 MHz only. At-speed capture at 115 MHz needs an on-chip
clock controller, which the block does not have, so delay faults are not
tested by scan. No ATPG tool is installed on the machines that build the
block, so no test patterns come with it and no stuck-at coverage was
measured. Generate the patterns with your own ATPG from the scan netlist, with
the capture procedure above as its clocking rule.

Memory BIST
-----------

BIST runs March C- on all 20 macros at once, through their BIST ports, at
115 MHz.

1. Hold ``rst_n`` low, with both clocks running, and set ``mbist_en`` = 1.
2. Release ``rst_n`` (and ``presetn``) after at least the minimum reset length.
   Keep every valid input at 0 and do not write ``APPLY``.
3. ``mbist_done`` rises at the 5,132nd ``clk`` edge after ``rst_n`` rises
   (44.6 us at 115 MHz), also when a macro fails. ``mbist_fail`` is valid
   from then on. It rises at edge 5,131 when a partition's macro fails, and
   with ``mbist_done`` when only a reference macro of the top fails. Both hold
   until the next reset.
4. To return to functional operation, lower ``mbist_en`` while ``rst_n`` is
   low.

``make gate-mbist`` ran this on the routed netlists, with both resets released
at their minimum lengths. ``mbist_done`` rose at edge 5,132 with
``mbist_fail`` at 0, and every word of all 20 macros was written and read with
no wrong read. On the release 1.3 netlists the run with the slow corner's
delays gave the same, and the fast corner's run was not made (in release 1.2
both corners gave the same). The testbench's ``mbist_faults`` run holds one
read bit stuck in one macro of each kind in turn (bank 0 of ``u_line1``, the
codeword buffer of ``u_line2`` and the reference macro of ``u_detect3``), and
``mbist_fail`` rose at edges 5,131, 5,131 and 5,132 on the RTL and on both
netlists (sign-off ``bench`` and ``gatesim``).

Gate simulation with delays
---------------------------

``make gate``, which ``make signoff`` runs, simulates the chip's routed
netlist with delays at the slow and fast corners: memory BIST of all 20
macros, scan shift through all 20 chains, and a capture test. The cells and
macros are the kit's models as they are, with their timing arcs and checks,
the clock gate ``sg13g2_slgcp_1`` among them. ``make flat-sdf`` writes one SDF
per corner from the flat analysis, the top and its four partitions each on
its sign-off parasitics. A run fails on any SDF entry that does not annotate,
on any cell with timing that the SDF does not name, and on any timing-check
violation but the one kind given below. The scan shift, four-state reset and
BIST checks without delays run as well.

The capture test loads two random patterns, captures the first on ``clk`` and
the second on ``pclk`` as given under Scan capture, and unloads them. It
compares every unloaded bit with the same sequence on the same netlist without
delays, and fails unless the capturing clock pulsed once and the held clock
not at all.

In ``make signoff`` of 60db6b3 the scan shift with the slow corner's delays
failed, because 2,147 of its violations had a limit that fits both the D pin
and the scan input or scan enable of the same flop to within 1 ps, and the
check could not place them. Since commit 2e162b6 the check runs the bench a
second time for such violations, prints every edge at those pins, and places
each violation by the pin that changed at its event time. Every one of them was
at a D pin in shift, where the flop takes its scan input. These are the
results on the release 1.3 layouts (release 1.3 build, commit 2e162b6):

==========================  ==============================  ==========================
Run, release 1.3            Slow corner                     Fast corner
==========================  ==============================  ==========================
memory BIST                 ``mbist_done`` at edge 5,132,   the same, 0 violations
                            ``mbist_fail`` 0, every word
                            of all 20 macros written and
                            read, 0 violations
scan shift                  20 chains unchanged, 6,768      the same, 315 violations,
                            violations, all at D pins in    all at D pins in shift
                            shift
scan capture                64,304 bits equal to the run    the same, 14,928
                            without delays, 322,221         violations at D pins in
                            violations at D pins in shift   shift
==========================  ==============================  ==========================

Every run applied every SDF entry and named every cell with timing. Both
clocks run from one source in these benches, so each shift of a ``pclk``-domain
register reaches the D pin of the ``clk``-domain register that takes its data
about 0.3 ns before that register's clock edge. In shift the flops take their scan inputs, so these
violations change nothing. At the slow corner 6,715 of the shift run's
violations lie at ``u_regs.apply_capture`` and 53 at the request synchronizers
``u_regs.u_apply_req_sync.meta`` and ``u_regs.u_snap_req_sync.meta``
(``runs/release_1_3_checks.rst``).

The results of release 1.2, on its layouts, were these (the record Gate-level
simulation with delays):

==========================  ==============================  ==========================
Run                         Slow corner                     Fast corner
==========================  ==============================  ==========================
memory BIST                 ``mbist_done`` at edge 5,132,   the same, 0 violations
                            ``mbist_fail`` 0, every word
                            of all 20 macros written and
                            read, 0 violations
scan shift                  20 chains unchanged, 18         the same, 0 violations
                            violations at one D pin
scan capture                64,304 bits equal to the run    the same, 0 violations
                            without delays, 839
                            violations at the same D pin
==========================  ==============================  ==========================

Every SDF entry was applied and every cell with timing was named. Of the
66,480 unloaded bits of the capture test, 752 are unknown in the run without
delays and 1,424 come from registers that take the macros' read data, and
both groups are masked. Of the 64,304 bits compared, 16,488 were changed by
the captures. The chains hold the BIST controller's enable ``u_mbist.out_en``,
so each load switches the macros between their BIST and functional clock
pins, and what they hold after a load depends on the skew between those pins.

In release 1.2, at the slow corner in shift, the D pin of
``u_regs.apply_capture[0][42]`` missed its setup limit by 0.071 ns wherever its
data changed. The data comes
from ``u_regs.apply_data`` in the ``pclk`` domain, which pulses with ``clk``
in shift, and the flop then takes its scan input, so the chains shift
unchanged. The runs count apart each setup or hold violation at a scan flop's
D pin while ``scan_en`` is high, and keep the kit's notifiers at rest, since
the flop model turns unknown on a violation at any data pin.

These arcs are not simulated or stand in for others:

* The wires into the top's 125 output ports, at most 0.27 ns at slow.
* The BIST clocks' read arcs of the macros, which their Liberty lacks. The
  access time of the functional clock stands in, as in sign-off.
* The 5% derates for on-chip variation, which the SDF does not hold.
* The ports' transition times and loads. The functional inputs stay idle, so
  capture covers the paths from the registers, not from the ports.


Views and corners
=================

``make views`` writes the hand-off views of both levels into ``build/views``.
The partition views are for timing or checking the top with its partitions as
blocks. For the chip you need only those of ``rsd_top``.

===========  ===================================  =====================================================
View         ``rsd_line``                         ``rsd_top``
===========  ===================================  =====================================================
GDS          ``rsd_line.gds``, routed partition   ``rsd_top.gds``, routed top with the four
             with its fill                        partitions merged in, with the fill of both
                                                  levels and the L on 189/0
LEF          ``rsd_line.lef``, abstract           ``rsd_top.lef``, abstract with the taps as
                                                  TopMetal2 pins
Liberty      ``rsd_line_{slow,typ,fast}.lib``     ``rsd_top_{func,shift,capture}_{slow,typ,fast}.lib``
netlist      ``rsd_line.v``, with scan chains     ``rsd_top.v``, with scan chains
SPEF         ``rsd_line_{slow,typ,fast}.spef``    ``rsd_top_{slow,typ,fast}.spef``
SDC          none                                 ``rsd_top_boundary_{func,shift,capture,bist}.sdc``
===========  ===================================  =====================================================

The abstract's ``SIZE`` is the bounding box, 3,322 x 3,223 um. Every layer that
the block uses, Metal1 to TopMetal2, carries obstructions that cover exactly
the L and leave the notch free, and the ten taps are cut out of the TopMetal2
obstruction, so that your straps can land anywhere on them. The kit has one
extraction rule file, which is nominal. Each level's SPEF is extracted with it
and the technology LEF's cut resistances, and written once for each corner
with its capacitance scaled to 1.12 (slow), 1 (typical) and 0.88 (fast) of the
nominal, as sign-off scales it. The boundary constraints set the clocks at
the ports with the specification's periods and the port budgets of the
interface document. The capture boundary constraints set both clocks at 40 ns,
``test_mode`` = 1 and ``scan_en`` = 0, and give the resets input delays of
3.1 ns against their clocks. The Liberty views were written on these
parasitics, one corner a session, with on-chip variation, the 5% derates and
the recovery, removal and clock gating checks, and without a driving cell on
the inputs. No Liberty view is written for memory BIST mode, which differs
from the functional mode only in ``mbist_en`` = 1, so time BIST at the chip
with the functional view and the BIST boundary constraints.

The boundary constraints count each budget from the clock at the block's port,
while the specification counts it from the mean clock arrival at the block's
registers. The difference is the block's insertion delay, which the views give
as ``min_clock_tree_path`` and ``max_clock_tree_path``, and which your clock
tree must balance. ``make views-readback`` times the top's LEF and Liberty in a
wrapper, with the budgets moved to the mean arrival that sign-off reports, and
compares each port group with the top's sign-off in the functional, shift and
capture modes. In capture the read-back also compares the resets' recovery and
removal. Outputs read pessimistic in the views, because sign-off's clock
reconvergence credit at an output cannot be carried in one Liberty arc. The
read-back gives, for each mode, how much more optimistic than sign-off any
port group of the views is at setup and at hold, and fails above 0.05 ns.

============  ========================  ========================  ========================
Mode          Setup, most optimistic    Hold, most optimistic     Outputs, most
                                                                  pessimistic
============  ========================  ========================  ========================
``func``      0.016 ns (``scan_out``)   0.002 ns (``scan_in``)    0.097 ns (``fr_data``)
``shift``     0.016 ns (``scan_out``)   0.002 ns (``scan_in``)    0.097 ns (``fr_data``)
capture       0.016 ns (``scan_out``)   0.002 ns (``scan_in``)    0.097 ns (``fr_data``)
============  ========================  ========================  ========================

In capture the resets' views agree with sign-off's recovery and removal
within 0.004 ns. The partition's views, read back in ``func``, are at most
0.004 ns more optimistic than its sign-off at setup and 0.016 ns at hold
(``scan_in``). The typical-corner views are written but not read back.

============  ================================================================
Corner        Libraries
============  ================================================================
slow          cells at 1.08 V, 125 C, SRAMs at 1.08 V, 125 C
typical       cells and SRAMs at 1.20 V, 25 C
fast          cells at 1.32 V, -40 C, SRAMs at 1.32 V, -55 C
============  ================================================================

Setup is closed at the slow corner and hold at the slow, typical and fast
corners.


What the chip must check
========================

* SRAM layout. The kit's 512x64 SRAM layout holds 795 Metal1 pin shapes off
  the 5 nm grid, inside ``RM_IHPSG13_1P_BLDRV``. Sign-off takes the kit's SRAMs
  as black boxes, so a DRC of the complete GDS will show these shapes for all
  16 of the block's 512x64 macros (3,072 edges in each partition). They come
  from the kit, not from the block.
* A DRC and LVS of the complete GDS. Sign-off checked the top with each
  partition as a signed-off block, and the partition alone, with the kit's
  SRAMs as black boxes at both levels.
* TopMetal2 beside the block. Your TopMetal2 wiring over or beside the L must
  keep the kit's TM2.bR spacing to the block's trunks and taps.
* Shapes beside the block. The fill comes to 1 um inside the outline on every
  layer, so whatever you draw beside the L must keep each layer's spacing to
  it.
* Density of the chip. Every 800 um window inside the L passed the kit's
  deck, but windows that straddle the block's edge hold your shapes as well,
  so run the kit's density deck on the complete GDS. It will flag the windows
  across the notch as the block's run did, unless you fill or cover the notch
  (see Density across the notch).
* Antenna at the block's inputs. Every input of the top carries a diode, so
  your wires to it are held to the deck's loose limits. Let your antenna check
  read the LEF's areas for each pin (see Antenna).


Known weaknesses and what was not checked
=========================================

These are not fixed. The list that the project keeps is in the README.

* The top's global route ends with no gcell edge over its capacity and its
  tightest area, at (561.6, 1,267.2) um, at 100% of what detailed routing can
  fill, the goal, with no margin (release 1.4 build). An ECO that adds wiring
  at the mouths of the capture channels may overflow there.
* The grid report uses the flow's single extraction, not a minimum and a
  maximum RC. Flat timing reads each level's sign-off parasitics at each corner.
* The SDC sets no clock-path slew limit. Sign-off's ``clocks`` check holds
  clock-pin slew to 150 ps at the typical corner, and the top's worst is
  126.3 ps (105.3 ps in the partition). The clock trees now aim their leaves
  at 0.2 ns at the slow corner.
* The equivalence job turns the tool's control rule off, so pulses on clocks
  and resets are not checked by that step.
* ``out_ready`` is not registered at the partition's pin.
* Four of the top's 30 drawn mutants survive, within the sign-off bar of 26
  caught. Two change no output while ``test_mode`` is 0, and two are lost
  resets that no legal reset shows at a port.
* The simulator names no data pin in its timing-check report. Where a
  limit fits a flop's D pin and another pin, the gate-level check places the
  violation by a second run of the bench (see Gate simulation with delays).
* Scan capture is timed at 25 MHz, one clock domain a pulse. At-speed capture
  needs an on-chip clock controller that the block does not have, and no
  stuck-at coverage was measured, since no ATPG tool is installed.
* Activ's global density has little room above the kit's minimum of 35%,
  since GatPoly fill keeps off every cell. ``make activ-density`` holds it at
  or above release 1.2's 35.2%, and gave 36.36% in release 1.3.
* 288 of each partition's 2,810 flops take the ungated clock. Gating the
  configuration, derived and BIST registers among them would save about
  0.7 mW a partition at the peak workload, but needs an RTL change.
* The kit's density deck flags the 12 windows across the notch, and the top's
  sign-off stays open on six tool rows. ``make density-windows`` measures
  those windows in its place, and passed in ``make signoff`` of release 1.3.
  No own script measured every window of the whole filled top.
* The timing with the fill models the fill as grounded and leaves out the
  top's TopMetal1 and TopMetal2 fill over the partitions' own wires.
* The top's sign-off times the partitions by a view written with
  ``test_mode`` at 0. Test-mode paths across the partition boundary rest on
  flat timing's ``shift`` and capture figures.
* The demapper must keep the rules of the interface document (Demapper
  requirements). A line that misses them can hold its input or take a symbol
  as clean.
