Top-level power grid
====================

The grid was built by ``make top-place`` on the partition's own abstract
(1,618.56 x 1,020.60 um, with TopMetal1 supply straps of 2.2 um every 30.24 um
for each net, VDD and VSS 15.12 um apart). The figures below are estimates: the
abstract comes from the placed, not the routed, partition, and no power run of
the peak workload exists yet.

Grid as built
-------------

==========================  ===========================================================
Part                        Size
==========================  ===========================================================
TopMetal2 trunks            over a partition strap every 45.36 um, VDD and VSS
                            alternating, 24 um wide (one VDD trunk of 16 um at the
                            core's east edge), 18 a net in each column (432 um of trunk
                            a net and column)
TopMetal1 straps            10 um, under every trunk, in the top core and the channels,
                            joined to the rails by stacks of at most four cuts a level
Metal5 straps               2 um, 56.7 um pitch, between the rails
Metal5 over the SRAMs       2 um, 16.8 um pitch, macro grid to their Metal4 pins
VDD header                  TopMetal2, 20 um, across the core
VSS header                  TopMetal1, 24 um, under the VSS taps, joined to each VSS
                            trunk by a TopMetal1 finger (10 um) under the VDD header
Taps                        5 VDD and 5 VSS, 30 x 30 um on TopMetal2, alternating
                            every 332 um along the north edge
==========================  ===========================================================

A trunk stands over only every third partition strap of its net. Over every
strap, the trunks were 15.12 um apart, and the TopMetal1 straps under them,
with their stacks down to every rail, closed two thirds of the top core's
vertical routing tracks (``runs/rsd_top_place.rst``). The partition's own
Metal5 grid carries the current between its straps. The partition's own drop
analysis did not model this feed.

``check_tm2_spacing.py`` read 525 TopMetal2 shapes of ``2_4_floorplan_pdn.def``, 345 of
them wider than 5 um, and found no pair closer than 5 um over more than 50 um.
It fails on ``tests/cases/tm2_close_trunks.def``, two 40 um lines 3 um apart::

    tm2: TM2.bR: VDD (10.0, 20.0, 50.0, 200.0) and VSS (53.0, 20.0, 93.0, 150.0) are 3.000 um apart over 130.0 um
    tm2: FAIL, 1 faults

Drop from the taps to the foot partition
----------------------------------------

The estimate takes 30 mW for each partition and 25 mW for the top's own logic and
SRAMs (145 mW, 121 mA at 1.2 V). The 25 mW is a guess, not a measurement. Each
partition draws its current evenly along its straps. Only the west column matters,
since it carries u_line0, the top core and u_line3 (71 mA) on the same trunk width
as the east column carries two partitions.

==============================================  =========  =========
Segment                                         VDD, mV    VSS, mV
==============================================  =========  =========
tap to header (pad, or pad via array)           0.3        0.3
header, 330 um each side of a tap               1.5        1.8
trunk top to header (stub, or finger and vias)  0.0        0.7
trunks over u_line0, top core and channels      3.8        3.8
trunks along u_line3 to its far end             0.5        0.5
total                                           6.0        7.0
==============================================  =========  =========

The table was worked out for 16 trunks of 24 um a net in each column. The grid
as built has 18, which lowers the trunk drop by about an eighth, and the table
was not recomputed. Both rails stay under the top's share of 12 mV (1.0% of
1.2 V). TopVia2 into the partition straps adds under 0.01 mV. The largest current
in any trunk is 4.4 mA against 269 mA at 70% of the TopMetal2 limit, so current density is far from binding.
Sign-off's ``ir`` check on the routed top, with the partitions' own power, replaces
this estimate.
