Top level, first placement
==========================

The top was synthesized from ``rtl/top`` and placed with the stock flow, the partitions
taken as macros from a stand-in abstract and timing view (outline and pin window of the
partition's placed DEF, scalar arcs of 0.6 ns setup and 1.1 ns clock to output). Every
figure that involves a partition rests on that stand-in and is an estimate.

Results
-------

================================  ===================================================
Figure                            Value
================================  ===================================================
die                               3,297.04 x 3,257.02 um, (0, 0) to (3297.04, 3257.02)
core                              (10.08, 11.34) to (3287.04, 3247.02)
u_line0, u_line1                  (10.08, 2155.02) and (1668.48, 2155.02), MX
u_line2, u_line3                  (1668.48, 1083.18) and (10.08, 11.34), R0
channels                          39.84 um between columns, 39.90 um between rows
notch                             (1668.48, 0) to (3297.04, 1042.86)
synthesized cells                 16,448
placed cells of the top           19,436, of them 2,065 buffers
WNS, TNS (func, slow, placed)     +1.380 ns, 0.000 ns
worst paths                       reference SRAM read to its capture flops
                                  (``u_detectN.u_ref.rdata``), 6.86 ns against 8.24 ns
early sign-off                    SIGNOFF PARTIAL: lock, constrained, exceptions, sdc pass
global route                      1,123 tracks of overflow
================================  ===================================================

The worst pclk path is the APB read data, 3.68 ns of slack against 20 ns.

Overflow at the north-east corner of the top core
-------------------------------------------------

R4 asks for no overflow at the top, and this run has 1,123 tracks of it. Of the 444
congested gcell edges, 334 lie in the square from (1,600, 2,000) to (1,800, 2,200) um,
where the windows of u_line1 and u_line2 face each other across their 40 um channel.
Every net of both windows must cross the channel's section at the top core's east edge
on Metal3 or Metal5, which holds about 190 tracks, while the two windows have 212 pins::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal3          450583         76179           16.91%             5 /  0 / 507
    Metal5          547526         58945           10.77%             5 /  0 / 411
    [INFO GRT-9011] Tightest area (1670.4, 2088.0) (1699.2, 2116.8) um: 344% of what detailed routing can fill

Lowering the global-route layer adjustments (Metal2 0.65 to 0.3, Metal3 0.5 to 0.15,
above 0.15 to 0.1) took the overflow of an earlier placement from 1,805 to 1,085 tracks
and left the corner as it was, so the flow keeps the lower values.

A trial with half of the stand-in's pins moved from the north edge to the west edge next
to the north-west corner took the overflow from 1,085 to 353 tracks, at the lower
adjustments and from a placement of its own. u_line2's pins then face the top core
across the vertical channel. What remained lay at the die's west edge, where u_line0's
and u_line3's west pins face a margin of only 10 um. A pin window that turns the corner
onto the west edge, with a wider west margin at the top, is the change to weigh. The
window is set by the partition's floorplan, and the trial moved only the stand-in's pins.

Rows next to the notch
----------------------

Sign-off's grid check on the first placement found 76 port buffers with their VDD pin
cut off, all in the row that lies on the notch's north edge::

    fail connected/VDD: 76 pins and shapes are cut off: input3883/VDD, input3881/VDD, ...

The notch's routing blockages, which cover every layer, left that row's rail without a via.
The floorplan now keeps rows 4 um clear of the notch, as the flow does around macros, and
the grid check passes (7 of 7 items).

Not done
--------

The top's own scan chains (16 to 19) are not stitched, and no clock tree, detailed route
or power run was made.
