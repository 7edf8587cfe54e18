Top level, placement on the partition's views
=============================================

The top was synthesized from ``rtl/top`` and placed with the stock flow, the four
partitions taken as macros from the partition's own abstract and slow, typical and fast
timing views (``make line-views``). Those views come from the placed, not the routed,
partition, with ideal clocks and placement parasitics, so every figure that involves a
partition is an estimate. You can rebuild the figures below with ``make top-place
top-grt``, and the picture ``rsd_top_placed.png`` with ``make top-picture``.

Results
-------

The first column is the first placement, on a stand-in abstract of the partition with
its pin window at the west end of the north edge. The second is the placement on the
partition's own views with the corner pin window and the fixes below.

================================  ==========================  ==========================
Figure                            Stand-in, north window      Own views, corner window
================================  ==========================  ==========================
die                               3,297.04 x 3,257.02 um      3,322.00 x 3,223.00 um,
                                                              (0, 0) to (3322, 3223)
core                              (10.08, 11.34) to           (35.04, 11.34) to
                                  (3287.04, 3247.02)          (3312.00, 3213.00)
west margin                       10.08 um                    35.04 um
u_line0, u_line1 (MX)             (10.08, 2155.02),           (35.04, 2132.34),
                                  (1668.48, 2155.02)          (1693.44, 2132.34)
u_line2, u_line3 (R0)             (1668.48, 1083.18),         (1693.44, 1071.84),
                                  (10.08, 11.34)              (35.04, 11.34)
channels                          39.84 and 39.90 um          39.84 and 39.90 um
notch                             (1668.48, 0) to             (1693.44, 0) to
                                  (3297.04, 1042.86)          (3322.00, 1031.52)
synthesized cells                 16,448                      16,424
placed cells of the top           19,436 (2,065 buffers)      19,565 (2,205 buffers)
WNS, TNS (func, slow, placed)     +1.380 ns, 0.000 ns         +1.359 ns, 0.000 ns
global route overflow             1,123 tracks                0
early sign-off                    PARTIAL, 4 checks pass      PARTIAL, 4 checks pass
================================  ==========================  ==========================

The core's west edge and the tap positions moved with the wider west margin, and
``power.sources`` in ``signoff/rsd_top.toml`` lists the new taps (y = 3208.0 um, VDD at
x = 168, 832, 1496, 2160 and 2824 um, VSS at x = 500, 1164, 1828, 2492 and 3156 um).

Timing
------

Placed timing uses the slow corner alone, the functional mode, placement parasitics and
ideal clocks. The worst paths are the reference SRAM reads into their capture flops
(``u_detectN.u_ref.rdata``), 6.87 ns of arrival against 8.23 ns required, +1.36 ns in
all four detectors. The worst pclk path is the APB read data (``u_regs.prdata[11]``),
+4.53 ns against 20 ns. Across the partition boundary the worst paths are the scan
chains, which have no register in the top::

    Endpoint                               Delay   Delay   Slack
    u_line2/scan_in[2] (rsd_line)           7.27    5.22    2.04 (MET)
    scan_out[10] (output)                   5.34    3.69    1.65 (MET)

Hold is not yet repaired, since there is no clock tree. With ideal clocks the reference
SRAMs' data inputs miss their 1.02 ns hold requirement by 0.77 ns.

Global-route overflow
---------------------

With the stand-in, every net of ``u_line1``'s and ``u_line2``'s windows had to cross
the channel section at the top core's north-east corner, about 190 horizontal tracks for
212 nets, and the run overflowed by 1,123 tracks there. The partition's pin window now
turns the north-west corner of its outline (``runs/rsd_line_placement.rst``): the byte
stream and verdicts (24 pins) stay on the north edge, and the other 82 pins sit on the
north end of the west edge. ``u_line2``'s west pins face the top core across the middle
vertical channel, and ``u_line1``'s face the channel between ``u_line0`` and
``u_line1``. ``u_line0``'s and ``u_line3``'s west pins face the die's west margin, which
the floorplan now sizes from the abstract: 10 um for the top's own pins, plus one
Metal2 or Metal4 track for each west-edge pin at the global router's layer
adjustments (3.33 tracks a micron), which gives 35.04 um for 82 pins.

Each of runs 2 to 5 took the fix that the congestion report of the run before it
pointed to:

======  ==============================================================  ==========  =========
Run     Change                                                          Overflow    WNS, ns
======  ==============================================================  ==========  =========
0       stand-in abstract, window on the north edge, 10 um margin       1,123       +1.380
1       own views, corner window, 35.04 um west margin                  215         +1.372
2       one TopMetal2 trunk every 45.36 um, not over every strap        3           +1.375
3       keep-outs round the reference macros, 15 um on the pin edge     1           +0.921
4       reference macro pin edges 0.5 um inside a gcell boundary        1           +1.355
5       four cuts a level in the rail to TopMetal1 stacks               0           +1.359
6       abstract without a TopMetal1 obstruction, trunks 24 um wide     0           +1.359
======  ==============================================================  ==========  =========

In run 1 the channels and the west margin were clean, and all 215 tracks lay in the
top core, 214 of them on Metal2 and Metal4. The partition repeats its TopMetal1 straps every
30.24 um for each net, so the grid, which put a trunk over every partition strap, had a
TopMetal1 strap every 15.12 um across the top core, each 10 um wide and joined to every
row's rail by a full-width via stack. Those stacks closed two thirds of the vertical
tracks. A trunk now stands over a partition strap only every 45 um or more, with the
nets alternating, which gives 18 trunks a net in each column, near the grid plan's 16.

The last tracks lay at the corners of the reference macros' pin edges, where the 64-bit
buses of the macros' east ends turn. Cells now keep 15 um off each pin edge and 10 um
off the other edges. Each pin edge is also moved to 0.5 um inside a boundary of the
global router's 7.2 um gcells, so that the gcell row holding the pins keeps nearly all
its tracks. Before, ``u_detect1``'s pin edge lay 5.1 um into its row::

    violation type: Horizontal congestion
        comment: capacity:9 usage:10 congestion:1
        bbox = (1396.8000, 1778.4000) - (1404.0000, 1785.6000) on Layer -

The one track left after that lay under a TopMetal1 strap beside ``u_detect0``'s
corner, with 5 of 24 vertical tracks free. The rails there carry microamperes, so the
stacks from the rails to TopMetal1 now have at most four cuts a level in place of 24
and leave most of the tracks under the strap open. Metal2's capacity rose from 285,405
to 331,532 tracks and Metal4's from 368,949 to 428,551::

    Metal2          331532         48320           14.57%             0 /  0 /  0
    Metal4          428551         54472           12.71%             0 /  0 /  0
    Total          1821123        235966           12.96%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (1238.4, 1814.4) (1267.2, 1843.2) um: 102% of what
    detailed routing can fill; 0.0% of the die is above 100%.

The slack of run 3 came back in run 4 with the same keep-outs, so its dip was the
placer's, not the keep-outs'. A trial from run 5 with a 25 um west margin overflowed
by 98 tracks, 90 of them in the margin beside ``u_line0`` and ``u_line3``, which bears
out the margin's sizing.

The partition's abstract first blocked TopMetal1 over its whole outline, and the grid
generator then drew the TopMetal2 trunks 10 um wide in place of 24 um. The abstract now
leaves TopMetal1 to the partition's supply pins (run 6), and sign-off's grid check on
the placed top passes 7 of 7 items.

Rows next to the notch
----------------------

Sign-off's grid check on the first placement found 76 port buffers with their VDD pin
cut off, all in the row that lies on the notch's north edge::

    fail connected/VDD: 76 pins and shapes are cut off: input3883/VDD, input3881/VDD, ...

The notch's routing blockages, which cover every layer, left that row's rail without a via.
The floorplan keeps rows 4 um clear of the notch, as the flow does around macros, and
the grid check passes.

Checks
------

``make top-floorplan-check`` passes on the placed top. It now also holds every
partition pin within 300 um of the top core and the west margin to the width that its
facing pins need. ``make top-check-tests`` sees each of its four checks fail on a bad
input: two TopMetal2 trunks 3 um apart, signal routing up to TopMetal1, an abstract with
its window at the east end of the north edge (``tests/cases/floorplan_top_window.lef``)
and an abstract with every pin on the west edge (``tests/cases/floorplan_top_margin.lef``,
41.80 um of margin needed). ``signoff run --early`` on ``3_place.def`` gave SIGNOFF
PARTIAL with ``lock``, ``constrained``, ``exceptions`` and ``sdc`` passed and found no
constraint fault.

Scan chains of the top
----------------------

The top's own 6,495 flops are swapped for scan flops after the floorplan, by the
partition's ``flow/rsd_line/scan_replace.tcl``, and stitched after the first global
placement by ``flow/rsd_top/scan_stitch.tcl``. The stitch follows each flop's clock pin
back through the clock gates to its port, orders the flops of each clock as a snake
through 40 um bands, and cuts the clk snake into three chains. ``SCAN_CHAIN_CLOCKS`` in
``flow/rsd_top/config.mk`` gives the clock of each chain. A synchronizer's first stage is
kept directly before its second stage, so no chain ends on it. The outputs replace the
tie cells of ``scan_out[19:16]``, which are removed.

=====  =====  =========  ===================================================
Chain  Clock  Flops      Ends
=====  =====  =========  ===================================================
16     clk    1,611      ``scan_in[16]`` to ``scan_out[16]``
17     clk    1,611      ``scan_in[17]`` to ``scan_out[17]``
18     clk    1,611      ``scan_in[18]`` to ``scan_out[18]``
19     pclk   1,662      ``scan_in[19]`` to ``scan_out[19]``
=====  =====  =========  ===================================================

Placement builds the ``scan_en`` tree: 1,236 buffers and inverters in 17 levels, with at
most 8 loads a net, reach all 6,495 scan enables and the four partitions' ``scan_en``.
``constraints/rsd_top/ports.sdc`` already times ``scan_in[18:16]`` and ``scan_out[18:16]``
against clk and chain 19 against pclk, and ``[[inserted]]`` in ``signoff/rsd_top.toml``
already lists the scan ports, so neither changed.

At the first density of 0.55 the scan cells crowded the corner where the line pins meet,
and the global route overflowed in the channel south of ``u_line2``::

    Total          1896847        304210           16.04%             9 /  2 / 293
    [INFO GRT-9011] Tightest area (1699.2, 1065.6) (1728.0, 1094.4) um: 144% of what
    detailed routing can fill; 0.2% of the die is above 100%.

Trials at other densities gave the overflows below, judged at global route. The placer's
result varies much from one density to the next (0.62 missed setup by 0.98 ns), so
``PLACE_DENSITY`` is now 0.65, the best of the trials.

=======  ==========  ==========
Density  Overflow    WNS, ns
=======  ==========  ==========
0.50     4,155       not run
0.55     293         +0.877
0.60     12          not run
0.62     13          -0.984
0.65     1           +1.102
0.67     5           +1.100
0.70     2           +0.056
=======  ==========  ==========

Placed figures from ``make top-place top-grt``, slow corner, functional mode:

================================  ==================  ==================
Figure                            Before scan         With scan, 0.65
================================  ==================  ==================
WNS                               +1.359 ns           +1.102 ns
TNS                               0.000 ns            0.000 ns
hold (ideal clocks)               -0.769 ns           -0.679 ns
global route overflow             0                   1 track
global route wirelength           2,097,295 um        2,615,875 um
placed cells of the top           19,565              20,923
buffers among them                2,205               3,111
================================  ==================  ==================

The one track left is on Metal4 beside ``u_line2``'s south-west corner, among the
``dm2`` byte pins. ``make top-floorplan-check`` now also traces every chain: the sixteen
partition chains from their ports through ``u_lineN``, and the four own chains, each of
one clock and never ending on a first stage. ``make top-check-tests`` adds a fifth bad
input (``tests/cases/floorplan_top_scan.mk``, chain 18 given to pclk), which the check
refuses. ``signoff run --early`` on the stitched ``3_place.def`` gave SIGNOFF PARTIAL
with ``lock``, ``constrained``, ``exceptions`` and ``sdc`` passed.

Not done
--------

The chains have not been flushed in simulation, and no clock tree, hold repair,
detailed route or power run was made. The route was judged at global route alone. The
partition views carry no clock tree latency and no routed parasitics.
