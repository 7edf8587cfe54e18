Release 1.3 recovery: measurements
==================================

Release 1.3 recovers area, hold margin and power from the release 1.2 layouts
without changing their targets. This record gives the measurements that the
recovery starts from. The "before" column is the release 1.2 build (release
commit 23545c5, layouts built from 4c2727f, partition ``6_final.odb`` of
2026-12-26 12:34 UTC and top ``6_final.odb`` of 12:44 UTC), measured with the
scripts of commit 22c7a45 by ``make recovery THREADS=4``. The same
target on the clean build of release 1.3 (commit 60db6b3) gives the "after"
column, which ``runs/release_1_3.rst`` sets beside these figures. It writes
``build/recovery/recovery.json`` and prints each figure as it goes.

==========================  ==================================================================
Target                      Output under ``build/recovery/``
==========================  ==================================================================
``make recovery-power``     ``power/line`` and ``power/top``: each instance's workload power
                            at typ and fast, in a grid session of ``u_line0`` and of the top
``make recovery-cells``     ``cells/``: instances of ``4_cts``, ``5_1_grt`` and ``6_final``
``make recovery-hold``      ``hold/``: hold slack at fast of every endpoint under 0.3 ns, on
                            three parasitics
``make recovery-summary``   ``recovery.json``: the tables below
==========================  ==================================================================

``recovery-power`` needs the grid's workload and ``make grid-top`` (it takes
the partitions' powers from ``build/grid/top``). ``recovery-hold`` needs
sign-off's fast SPEF of both levels in ``build/signoff``.

Power at the peak workload
--------------------------

The power is that of the grid report: the testbench's peak workload over its
window of 19,425 ns, each memory by its counted accesses, on the routed
layouts with their own SPEF. The partition is ``u_line0``. The top's figure
is its own cells and macros, without the partitions. The clock network is
every cell that drives a clock net (the tree's buffers and the clock gates).
Sign-off's ``power`` is given per class on its own instance table, at the
typical corner.

==================  ===========  ========  ============  ===========  ========  ============
Class, mW           Partition,   Fast      Sign-off,     Top own,     Fast      Sign-off,
                    typical                typical       typical                typical
==================  ===========  ========  ============  ===========  ========  ============
Clock network       4.39         5.55      2.83          4.60         5.76      4.27
Registers           9.07         11.07     5.94          5.05         6.16      5.19
Logic               9.25         11.65     1.26          2.61         3.27      1.09
Hold and delay      0.02         0.03      0.02          0.21         0.27      0.15
Macros              21.04        26.67     2.61          8.27         10.65     2.81
Total               43.78        54.96     12.66         20.76        26.11     13.51
==================  ===========  ========  ============  ===========  ========  ============

The totals equal the grid report's (43.78 and 20.76 mW typical). With the
other three lines (43.84 to 43.98 mW) the chip draws 196.22 mW at the typical
corner, against sign-off's 64.16 mW for the top with its partitions.

A cell without a unit in its name (buffers, repair cells, most logic after
synthesis) is given the unit that its fanout reaches, or "shared" where it
reaches several. The clock tree's trunk is therefore shared.

==========  =====  =========  =====  ====  ======  ==========  ==========
Unit, mW    Clock  Registers  Logic  Hold  Macros  Typ, total  Fast, total
==========  =====  =========  =====  ====  ======  ==========  ==========
u_decoder   1.99   5.99       8.27   0.01  4.63    20.89       26.12
u_dil       0.82   2.02       0.37   0.01  8.48    11.70       14.74
u_tag       0.55   0.56       0.16   0.00  7.94    9.21        11.62
u_mbist     0.03   0.10       0.01   0.00  0.00    0.13        0.17
own logic   0.00   0.00       0.16   0.00  0.00    0.16        0.20
shared      0.98   0.39       0.28   0.00  0.00    1.66        2.07
u_detect0   0.39   0.80       0.58   0.01  2.07    3.85        4.87
u_detect1   0.36   0.83       0.51   0.01  2.07    3.78        4.78
u_detect2   0.34   0.95       0.56   0.02  2.07    3.93        4.97
u_detect3   0.43   0.78       0.57   0.01  2.07    3.87        4.89
u_ingress0  0.07   0.18       0.01   0.02  0.00    0.28        0.34
u_ingress1  0.07   0.18       0.01   0.02  0.00    0.28        0.34
u_ingress2  0.06   0.21       0.02   0.02  0.00    0.31        0.39
u_ingress3  0.10   0.21       0.01   0.02  0.00    0.35        0.43
u_merge     0.30   0.56       0.07   0.00  0.00    0.93        1.15
u_regs      0.52   0.24       0.05   0.00  0.00    0.81        1.01
u_mbist     0.05   0.09       0.00   0.00  0.00    0.14        0.18
own logic   0.13   0.00       0.20   0.09  0.00    0.42        0.52
shared      1.76   0.00       0.01   0.00  0.00    1.78        2.23
==========  =====  =========  =====  ====  ======  ==========  ==========

The first six rows are the partition's, the rest the top's. Units under 0.05
mW (the clock gates' own wrappers and reset synchronizers) are left out.

Sign-off's figure is 3.5 times below the report's in the partition and 1.5
times at the top. The macros give most of it (18.4 mW of the partition's 31.1
mW). Sign-off averages the activity over the whole run of 56,923 ns from
reset, in which the deinterleaver, tag store and decoder idle until the
interleaver is full, and its timing engine weights a memory's access energy by
the product of the enables' duties, as the grid report's record explains. The
partition's logic (1.26 against 9.25 mW, almost all in ``u_decoder``) differs
by more than the span alone gives (2.9), and the registers and clock network
by less (1.5). How much of that comes from sign-off's own activity of the
gated clocks and of the logic's nets was not separated.

Cells and area
--------------

From the instances of each ``6_final.odb``. Hold cells are told apart by
stage: every ``hold*`` cell present after the clock tree was put in by that
stage's repair, one that first appears after global route by the global
route's repair, and one that first appears in the final layout by the top's
ECO. The counts agree with the repair logs (194 and 51 in the partition, 685,
269 and 982 at the top).

======================================  ==========  ==========  ==========  ==========
Class                                   Partition   um2         Top         um2
======================================  ==========  ==========  ==========  ==========
Logic                                   16,504      168,068     9,032       82,102
Registers                               2,810       178,459     6,495       412,571
Clock tree (buffers and gates)          572         11,980      1,520       28,704
Hold, repair after the clock tree       194         2,420       685         9,502
Hold, repair at global route            51          388         269         2,266
Hold, the top's ECO                     --          --          982         7,174
Setup repair buffers (``rebuffer``)     2,705       20,074      3,407       28,232
Capacitance, slew, fanout buffers       339         2,640       444         4,367
Port buffers                            104         795         302         2,301
Tie cells                               822         5,966       975         7,076
Antenna diodes                          9           49          501         2,727
Macros                                  4           538,789     8           7,208,019
Fillers                                 56,082      626,852     54,342      609,306
======================================  ==========  ==========  ==========  ==========

The top's macros are its four reference memories and the four partitions. No
tap cells are placed at either level. Delay cells that the repair put in are
counted with the hold cells, since their names are ``hold*``.

Hold repair
-----------

Each repair's own count of endpoints under its 0.1 ns margin is from its log.
Its endpoints are found by following each of its hold cells, through buffers
and delay cells, to the pins it reaches, so an endpoint repaired by resizing
alone is missed and a buffer on a net of several loads gives several. Their
kinds are taken from the endpoint pin: scan (``SCD``, ``SCE``), reset
(``RESET_B``), macro pin, port (an input or output port at either end),
functional (any other register pin) and logic input.

=============================  =========  ======  =========  =====================================  ==============
Repair                         Endpoints  Hold    Endpoints  Kinds of the reached endpoints         Under 0.1 ns on
                               (log)      cells   reached                                           sign-off, worst
=============================  =========  ======  =========  =====================================  ==============
Partition, after clock tree    223        194     183        99 macro, 66 port, 4 scan, 14 logic    14, 0.075
Partition, global route        49         51      42         39 macro, 1 port, 2 logic              4, 0.083
Top, after clock tree          445        685     441        314 macro, 108 port, 11 scan, 8 logic  26, 0.086
Top, global route              193        269     484        217 scan, 124 port, 65 functional,     7, 0.094
                                                             26 macro, 52 logic
Top, ECO after route           9          982     946        541 functional, 210 port, 106 macro,   34, 0.086
                                                             57 scan, 32 logic
=============================  =========  ======  =========  =====================================  ==============

Every hold slack here is at the fast corner, with the layout constraints
(every mode's paths at once), the clock tree propagated, the constraints'
derates of 0.95 and 1.05, and removal checks on, as sign-off times. At
sign-off's parasitics 40 of the partition's endpoints stay under 0.1 ns (31
macro pins, worst 0.033 ns, and 9 ports) and 35 of the top's (all output
ports, worst 0.086 ns). The worst removal slack is 0.289 ns in the partition
(``u_dil.span[10]``) and above 0.3 ns at the top. The removal checks of
capture mode were not timed here.

This timing agrees with sign-off's own reports at the partition within 1 ps
(0.0326 against 0.0327 ns at ``u_dil.u_bank0.u_macro`` in shift mode, 0.2886
against 0.2879 ns removal at ``u_dil.span[10]``). At the top's output ports it
gives up to 0.02 ns less than sign-off's own run (0.086 ns at ``fr_data``,
where sign-off's func mode reports 0.106 ns as its worst). The cause was not
found. Both sides of every difference below are timed the same way, so the
differences hold, but the top's port slacks are pessimistic by up to that much.

Estimate against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The difference is sign-off's slack less the flow's, endpoint by endpoint, for
every endpoint that the flow put under 0.2 ns. The global route's estimate is
timed on ``5_1_grt.odb`` against sign-off on ``6_final.odb``. At the top the
ECO's endpoints are left out of that comparison, since the ECO changed their
nets. The extraction is the one that the top's ECO took (the platform's
rules, without sign-off's capacitance scale), on ``6_final.odb``. A negative
figure means that sign-off finds less slack than the flow.

==========  ===================  =====  ===============  ===============
Level       Parasitics, kind     Ends   Worst, ns        Median, ns
==========  ===================  =====  ===============  ===============
Partition   global route, all    1,574  -0.106           -0.003
Partition   - macro pin          217    -0.101           -0.007
Partition   - port               84     -0.106           -0.007
Partition   - scan               1,118  -0.025           -0.003
Partition   - functional         155    -0.020           -0.003
Partition   extraction, all      1,552  -0.050           -0.003
Partition   - macro pin          151    -0.050           -0.027
Top         global route, all    4,160  -0.050           -0.003
Top         - functional         708    -0.050           +0.008
Top         - port               67     -0.042           +0.020
Top         - macro pin          85     -0.038           +0.033
Top         - scan               3,300  -0.036           -0.003
Top         extraction, all      4,677  -0.074           -0.002
Top         - scan               3,429  -0.074           -0.002
Top         - functional         1,074  -0.059           -0.001
Top         - port               119    -0.049           -0.044
Top         - macro pin          55     -0.041           -0.011
==========  ===================  =====  ===============  ===============

The median endpoint loses only 2 to 3 ps between the flow's estimate and
sign-off, but single endpoints lose up to 0.106 ns on the global route (ports
and macro pins of the partition) and 0.074 ns on the unscaled extraction
(scan paths at the top). The post-route ECO must therefore take its margin
from the worst figure of the parasitics it times on, not the median: about
0.075 ns if it extracts as the 1.2 ECO does. Sign-off extracts with the kit's
own rules and via resistances, and scales to the fast corner, so an ECO
that extracts in the same way should leave a far smaller difference. Measure
it with the first pass of that stage before the margin is fixed.

The top's ECO
~~~~~~~~~~~~~

On its extraction the ECO found 9 endpoints under 0.1 ns (worst 0.057 ns at
``u_ingress1.u_byte_skid.skid_data[7]``). It added 982 hold cells (975
``sg13g2_buf_1``, 6 delay cells) and resized 79 cells, of which 63 differ in
the final layout from ``5_1_grt`` (42 delay cells made slower, 8 buffers swapped
for delay cells, 13 buffers made smaller). The cells went in one at a time, not in chains: 766 stand alone and
108 pairs follow each other, so no chain is longer than two. They sit before
946 endpoints (820 with one cell, 116 with two, 10 with three), mostly at the
register file's counters and snapshots:

==========  =========  ======================================
Unit        Endpoints  Sign-off's slack at these endpoints
==========  =========  ======================================
u_regs      576        worst 0.086 ns, median 0.192 ns
ports       127        (875 endpoints under 0.3 ns, 71 above)
u_detectN   153
u_ingressN  81
other       9
==========  =========  ======================================

From iteration 6 of the ECO's log, its worst endpoint stood above the margin
(``apb_prdata[12]`` at 0.121 ns, then ``u_detect0.vd_tag[3]`` at 0.135 ns),
yet the cell count rose from 84 to 982. The layout tool's hold repair pads,
by default, every endpoint that meets the margin only narrowly, unless it is
told to keep nothing in hand at those endpoints. The ECO ran with that
default, so the 9 endpoints under the margin took a few dozen cells and the
padding of about 940 endpoints that already met it took the rest. The cost is
7,174 um2 and 0.087 mW at the typical corner (0.107 mW fast), nearly all for
endpoints that met the margin already.

Not measured
------------

* The hold slack at the moment of each repair. The stage databases hold the
  layout after the repair only, so the endpoints come from the repair's cells
  and the repair's own counts from its logs.
* Hold per mode. All modes were timed together with the layout constraints;
  capture mode's removal checks at the reset synchronizers were not timed.
* An extraction scaled as sign-off scales it, and flat timing across both
  levels.
* The cause of the partition's logic power difference between the report and
  sign-off, beyond the span of the activity.
* Power at the slow corner, and lines other than ``u_line0`` per instance.
