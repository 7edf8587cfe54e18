Fill and density
================

Release 1.1 had no fill and no density check. The kit's density rules ask for
a global density of 35 to 55% on Activ, at least 15% on GatPoly, 35 to 60% on
Metal1 to Metal5 and 25 to 70% on TopMetal1 and TopMetal2, and 25 to 65%
(Activ) or 25 to 75% (Metal1 to Metal5) in every 800 um window stepped by
400 um. Sign-off reads the chip area from 189/0 in the top cell and otherwise
takes the bounding box, which counts the notch as empty. You get these figures
from ``make density`` (the kit's deck and ``flow/fill/density_report.py``,
which places the windows as the deck does and names the lowest and highest).

Release 1.1
-----------

The kit's deck was run on ``build/rsd_line/final/6_final.gds`` (3.6 minutes,
3 threads) and on the views' merged top ``build/views/rsd_top.gds`` (43
minutes, 2 threads), both of commit a474a0b's build. The window report gave
the same global figures and the same counts of failing windows as the deck.
The top has no 189/0, so its figures are over the bounding box, notch
included.

==========  ===========  ==============  ===========  ===============  ============================
Layer       Partition    Partition       Top global   Top windows      Rules failing at the top
            global       windows                      (low to high)
==========  ===========  ==============  ===========  ===============  ============================
Activ       32.6%        32.7-33.6%      26.0%        0.0-34.1%        AFil.g, AFil.g2 (14 windows)
GatPoly     23.5%        23.8-25.5%      18.5%        0.0-24.6%        none
Metal1      26.7%        23.9-26.9%      21.7%        0.0-32.9%        M1.j, M1Fil.h (33)
Metal2      16.8%        11.4-14.4%      13.4%        0.0-24.1%        M2.j, M2Fil.h (64)
Metal3      19.4%        14.0-17.3%      15.6%        0.0-28.7%        M3.j, M3Fil.h (58)
Metal4      19.5%        12.4-16.6%      15.7%        0.0-29.3%        M4.j, M4Fil.h (58)
Metal5      9.1%         8.2-9.8%        8.8%         0.0-23.8%        M5.j, M5Fil.h (64)
TopMetal1   14.2%        14.2-14.4%      13.8%        0.0-22.5%        TM1.c
TopMetal2   0.0%         0.0%            43.2%        0.0-54.2%        none
==========  ===========  ==============  ===========  ===============  ============================

The partition alone also fails TM2.c, since it has no TopMetal2, and AFil.g,
M1.j to M5.j, TM1.c and the Metal1 to Metal5 windows. The windows at 0.0% lie
in the notch.

The fill stages
---------------

Both stages are KLayout Python (``flow/fill/fill.py``). Each layer's free
ground is the outline, 1 um inside its edge, less the drawn shapes grown by the
layer's space, and the fill is placed by ``fill_region`` in passes of shrinking
shapes, each pass shifted by half a pitch in what the earlier ones left. The
shapes go into the design's top cell on datatype 22, in the GDS alone.

=============  ===================  ==============================================
Layers         Space to drawn       Passes (width x height, gap, in um)
=============  ===================  ==============================================
Activ          1.1 to front-end     5 x 5 at 1.0, then 3 x 1.2 at 1.0
               layers and cells
GatPoly        1.1, and to Activ    5 x 1.4 at 3.6, then 3 x 0.8 at 1.0
               fill
Metal2,        0.45                 5 x 5 at 1.0, 5 x 1.6 at 0.5, 3 x 1 at 0.5,
Metal3                              1.6 x 1 at 0.45
Metal1,        0.5                  4 x 4 at 1.2, 5 x 1.6 at 0.6, 3 x 1 at 0.6,
Metal4, 5                           1.6 x 1 at 0.5
TopMetal1      3                    10 x 10 at 3, then 10 x 5 at 3
TopMetal2      5, the wide-line     10 x 10 at 3, then 10 x 5 at 3
               spacing
=============  ===================  ==============================================

Strips run along each layer's routing direction. The front-end filler stays
off every cell instance, filler cells included, so it goes only into macro
halos, channels and the margins. No metal fill enters a kit memory on Metal1 to
Metal4, the layers the memories draw.

``make line-fill`` fills the partition's front end and Metal1 to Metal5 into
``build/rsd_line/fill/rsd_line.gds``. ``make top-fill`` copies that fill into
the partition cell of the top's routed GDS, fills the top's own area and
channels on the same layers, fills TopMetal1 and TopMetal2 over the whole L,
keeps the notch and a 10 um ring round each 30 um supply tap free on every
layer, and draws the die less the notch on 189/0. It writes
``build/rsd_top/fill/rsd_top.gds``.

TopMetal1 is filled by the top, not by the partition. The partition's abstract
leaves TopMetal1 open (its straps are pins, and a full obstruction narrowed the
top's TopMetal2 trunks), and the top's TopVia2 stacks over the partition straps
draw TopMetal1 plates 24 um wide across them, which partition fill 3 um from
the straps would crowd. The abstract's obstructions already cover Metal1 to
Metal5 over the whole outline, so the partition's fill on those layers needs no
change of the LEF. ``make fill-check`` checks both: no top shape on the
partition's layers lies inside a partition (a 5 um band along the edge is left
to the pins).

Both stages write new files. The routed DEFs, ``build/rsd_line/views`` and the
top's route stamp (which reads ``build/rsd_line/views/rsd_line.gds``) are as in
1.1. Sign-off reads the filled GDS in ``[files]`` at both levels, and the top's
``[[macro]] rsd_line`` reads the filled partition. The views' GDS
(``make views-gds``) is written from the filled layouts.

Run times, one thread: partition fill 358 s, top fill 678 s, fill check
58 s, its six bad inputs about six minutes.

With the fill
-------------

The global figures below are over the L on 189/0 (9,026,914 um2). Each is the
1.1 layer area that the kit's deck reported plus the fill area that the fill
stages logged, since fill keeps off drawn shapes and off other fill; the deck
counts a layer's whole area against the boundary's. The partition's column is
its own outline with its own fill.

==========  ==============  ===========  ===========  =========
Layer       1.1 over the L  With fill    Partition    Limits
==========  ==============  ===========  ===========  =========
Activ       30.9%           35.2%        34.3%        35-55%
GatPoly     21.9%           22.0%        23.5%        15%-
Metal1      25.7%           39.8%        39.2%        35-60%
Metal2      15.9%           36.2%        35.1%        35-60%
Metal3      18.5%           37.8%        36.9%        35-60%
Metal4      18.6%           39.3%        38.9%        35-60%
Metal5      10.5%           43.2%        42.6%        35-60%
TopMetal1   16.4%           33.5%        14.2%        25-70%
TopMetal2   51.2%           56.9%        0.0%         25-70%
==========  ==============  ===========  ===========  =========

Every global figure now lies inside its limits, Activ by 0.2 points. The
window figures of the filled top (lowest and highest window a layer) were not
obtained: the window report on the filled top had not finished Metal2 after 17
minutes and was stopped to free the thread for sign-off's own run. Its first
layers are in ``build/fill/density_final_top.log``. The channels and the top's
core fill at up to 69% (Activ, Metal2, Metal3) or 59% (the other metals) of
open ground, under the 65% and 75% window maximums of Activ and the metals,
and each filled partition is above 34% on every layer but TopMetal1 and
TopMetal2, so no window is expected below its 25% minimum; this is not yet
measured.

Extraction and timing with the fill
-----------------------------------

Sign-off's parasitics run OpenROAD's ``extract_parasitics`` on
``layout/final.odb``, the routed database read from the DEF (see
``build/signoff/rsd_top/parasitics/slow_1p08V_125C.tcl``). The database holds
no fill, so sign-off's timing does not see it. ``make fill-timing`` puts each
level's fill into a copy of its routed DEF as one special net with
``USE GROUND`` and extracts it as sign-off does (the kit's rule file, the
technology LEF's cut resistances, capacitance times 1.12 at slow and 0.88 at
fast). Coupling to grounded fill is an upper bound on coupling to floating
fill. Total net capacitance at slow rose by 9.5% in the partition (188.2 to
206.2) and by 9.8% at the top (331.0 to 363.5).
The top's TopMetal1 and TopMetal2 fill over the partitions is not in the
partition's extraction.

The flat timing (``flow/flat``) ran on both sets of parasitics, and the
partition alone (``flow/fill/line_timing.tcl``, the partition's mode
constraints, the same analysis settings) on its own.

The figures are worst slacks in ns, from ``build/fill/timing/change.txt``
(``make fill-timing``, on the layouts of commit a474a0b with the fill of this
branch). The ``bist`` mode gives the figures of ``func``.

==========  ===========  =============  ============  =============  ============
Level       Mode/corner  Setup before   Setup after   Hold before    Hold after
==========  ===========  =============  ============  =============  ============
Flat        func/slow    0.877          0.880         0.234          0.262
Flat        func/fast    2.700          2.667         0.033          0.065
Flat        shift/slow   3.826          3.744         0.234          0.262
Flat        shift/fast   6.602          6.575         0.033          0.065
Partition   func/slow    1.131          1.084         0.234          0.262
Partition   func/fast    2.602          2.554         0.033          0.065
Partition   shift/slow   28.157         27.873        0.234          0.262
Partition   shift/fast   32.106         32.005        0.033          0.065
==========  ===========  =============  ============  =============  ============

At the slow corner the worst setup slack changes by +0.003 ns flat and
-0.047 ns in the partition alone, and at the fast corner the worst hold slack
by +0.032 ns at both. The flat figures without fill equal the release 1.1
record of ``make flat-timing``. Why the flat worst setup slack at slow rises
by 0.003 ns was not looked into, since the worst paths were not compared.

Setup and hold stay closed at both levels. Hold slack grows with the fill,
since the added load slows the data paths more than the clock tree.

Sign-off runs
-------------

``signoff run signoff/rsd_line.toml --only drc,lvs`` passed on a first fill of
the partition (with TopMetal1 fill and 0.6 um metal spacing), into
``build/so_line_fill``: lvs 11 of 11 items in 338 s, drc 3 of 3 items in
1614 s (kit main and extra rules, 2 jobs), 27 minutes in all. On the final
fill, into ``build/signoff/rsd_line_fill`` (where the top's run finds it for
its partition macro), lvs passed 11 of 11 items in 353 s and drc 3 of 3 items in
1800 s, 30 minutes in all (2 jobs).

The top's sign-off ran the kit's density deck twice on the final fill: once
with ``--only drc`` into ``build/so_top_fill2`` (2,858 s), and once in ``make
signoff`` of release 1.2 (clean checkout of 4c2727f, 3,188 s with the extra
rules). Both passed every global rule and flagged the same 40 windows under
six rules, every one of them a window that crosses the notch::

    fail rule/AFil.g2: 11 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00.'
    fail rule/M1Fil.h: 6 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio ...'
    (M2Fil.h to M4Fil.h: 6 each, M5Fil.h: 5)

The deck places its windows on the bounding box of the outline and computes
each window's density with KLayout's ``with_density``, which takes the tile
boundary for the bounding box only and counts the part of a window outside the
L as empty (KLayout issue 809, "without_density goes outside the boundary of
the input layer"). Its own marker text clips each flagged window to the L, and
gives 30.1 to 53.9% against the 25% minimum, for example::

    window_bbox_um    : (2522.000,400.000) - (3322.000,1200.000)
    window_area_um2   : 134784.000
    layer_area_um2    : 40569.134
    ratio_percent     : 30.099
    limit_percent     : 25.000 (min)
    gap_percent       : 0.000 (below limit)

No fill may go into the notch, so the six rules stand in ``signoff/pending``
as ``tool:`` rows. ``make density-windows`` stands in for them. It reads the
GDS and the markers of sign-off's density run, measures each of the 12 windows
that the L cuts inside the L for every window rule, minimum and maximum, and
fails on any window out of its limits and on any marker that lies on a window
inside the L. On the release build, after the top's whole run at 23545c5, it passed: the
12 windows lie within every limit and all 40 markers lie on them. ``make
density-windows-check-tests`` sees it fail on a marker moved inside the L, a
cut report, a missing outline and a window without Metal5.

The lowest and highest windows across the notch, inside the L (``make
density-windows`` on the top's whole run at 23545c5 in the release build,
equal to its figures on ``build/so_top_fill2``):

==========  ===========  ==================
Layer       Lowest       Highest
==========  ===========  ==================
Activ       30.1%        42.4%
Metal1      38.9%        45.3%
Metal2      35.8%        53.9%
Metal3      37.1%        53.5%
Metal4      39.3%        49.9%
Metal5      42.3%        52.6%
==========  ===========  ==================

The top's lvs passed on the filled GDS in the same runs, with the partition's
filled GDS black-boxed after the partition's own run passed on it.

``make fill-check`` passed on the final top (647,185 fill shapes on nine
layers, the L on 189/0, 9,026,914 um2), and ``make fill-check-tests`` saw all
six bad inputs fail it.

Activ from release 1.3
----------------------

Release 1.3 removes hold cells and moves registers, and Activ stood 0.2 points
above its 35% minimum. ``flow/fill/activ_density.py`` (``make activ-density``)
measures the filled top's global Activ as the deck counts it (Activ, its mask
and fill datatypes, merged, over the L on 189/0), counting the partition once
and multiplying it by its four copies. On release 1.2's filled top it gives
35.16%, the deck's 35.2%.

It can also swap cells of a given master for filler cells of the same width
before it measures. The filler cells are not empty: ``sg13g2_fill_8`` holds
5.33 um2 of Activ (rails and a strip below its dummy GatPoly), 36.7% of its
area, so a hold cell that gives way to fillers changes Activ little:

=============================================  ========================  =======
Layout, filled                                 Cells swapped for         Global
                                               fillers                   Activ
=============================================  ========================  =======
release 1.2                                    none                      35.16%
release 1.2                                    1,000 at the top, 130 in  35.14%
                                               each partition
top laid out at 31e09f6, fill of f59b579       none                      36.24%
top laid out at 31e09f6, fill of f59b579       as above                  36.22%
=============================================  ========================  =======

The swapped cells were 700 ``sg13g2_buf_1`` and 300 ``sg13g2_dlygate4sd3_1``
at the top and 100 and 30 in the partition, the masters of most hold cells.

The fill now raises Activ in three ways, each within the kit's rules for
Activ fill. Its space to the cells' front end follows the kit (0.42 um to
Activ, 1.1 um to GatPoly and Cont, 1.0 um to NWell, nBuLay and TRANS, 1.5 um
to PWell:block, and 1.0 um to the implant, salicide block and thick oxide
layers, for which the kit gives none) in place of 1.1 um to every layer and
to each cell's box. Strips of 10 x 5 um go in ahead of the 5 x 5 um squares
(5 um is the largest width), and shapes of 1.6 x 1 and 1 x 1 um after the
others (1 um is the smallest). The fill's gap stays 1.0 um. GatPoly fill still
keeps off every cell. Each change measured on its own, as fill area (partition
of release 1.2, top laid out at commit 31e09f6, with the diodes at its inputs):

===========================  ==============  ==============  ===============
Change                       Partition, um2  Top own, um2    Global Activ
===========================  ==============  ==============  ===============
fill of release 1.2          27,072          278,526         (base)
kit's spaces                 +4,986          +37,404         +0.64 points
1.6 x 1 and 1 x 1 shapes     +1,881          +8,164          +0.17 points
10 x 5 strips                +1,721          +17,224         +0.27 points
===========================  ==============  ==============  ===============

The partition's Activ fill went from 1.64% to 2.16% of its outline, and the
top's own from 3.08% to 3.78% of the L (release 1.2's fill log, and the fill
log of the new layout). ``make activ-density`` on
the filled top gave 36.24%, and it fails below 35.2%.
``make activ-density-check-tests`` sees it fail on the filled top without the
top's Activ fill (32.46%) and on a missing layout. ``make fill-check`` passed
on the new fill (655,009 shapes on nine layers).

GatPoly, whose fill keeps 1.1 um from the Activ fill, went from 22.0% to
21.95% global (a one-off count of GatPoly and its fill over the L on the new
filled top, as for Activ), against its 15% minimum. The metal fill's settings
did not change. ``make fill-check-tests`` saw all six bad inputs fail on the
new fill. The kit's density deck was started on the new filled top (three
threads). It had worked through its global rules and the Activ window rules,
and was on the Metal2 windows, when it was stopped to keep to the session's
time. The
deck writes its markers only when it ends, so it gives no figure here, and no
window of the new fill was judged. ``make density-windows`` reads sign-off's
density run, and sign-off did not run on this layout.

What was not checked
--------------------

- No own script measured every window of the whole filled top. The deck's
  own verdict stands for the windows inside the L, and ``make
  density-windows`` for the 12 that cross the notch.
- Activ reaches its 35% global minimum with little margin. The front-end
  filler stays off every cell instance, and about a third of the partition is
  filler cells, which hold no Activ, so only channels, halos and margins take
  it.
- The partition's abstract has no TopMetal1 obstruction, so the partition does
  not fill TopMetal1. Adding one would change the top's layout inputs.
- The extraction with fill leaves out the top's TopMetal1 and TopMetal2 fill
  over the partitions' own wires, and models the fill as grounded.
- The filled GDS files carry KLayout's write date, so a rerun of a fill stage
  gives a file with other bytes. Sign-off's top run looks for a passing run of
  the partition on the same file, so rerun the partition's drc and lvs after
  ``make line-fill``.
- The density of the partition alone is not judged. Its figures come from the
  top's windows over each copy (the ``area`` lines of the window report).
