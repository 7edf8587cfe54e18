First full pass: clock trees, routing, GDS and sign-off
========================================================

Both levels now run from the synthesized netlist to GDS in the stock flow: the
partition first, then the top on the routed partition's abstract and timing
views. You can rebuild every figure here with ``make line-route line-views
top-route`` and ``make signoff``, which runs the sign-off command at both levels
and the project's own scripts. The figures come from the layouts built from commit
d07dfb0, with four threads for every layout step.

Results
-------

==================================  ===============================  ===============================
Figure                              ``rsd_line``                     ``rsd_top``
==================================  ===============================  ===============================
stage reached                       GDS, sign-off run whole          GDS, sign-off run whole
flow WNS, TNS (func, slow)          +1.04 ns, 0                      +0.64 ns, 0
global route overflow               0 (tightest gcell 87%)           0 (tightest gcell 108%)
detailed route violations           0                                0 (36 trunk ends beside the
                                                                     notch's routing obstruction,
                                                                     which holds no metal)
antenna, flow check                 0 after repair                   0 after 446 edge diodes and
                                                                     35 repair diodes
clock tree, clk                     2,820 sinks, 612 buffers,        latency 0.90 to 1.93 ns, the
                                    latency 1.37 to 1.58 ns          late end being the partitions'
                                                                     clock pins
clock-gated flops                   2,522 of 2,810 (89.8%)           6,302 of 6,495 (97.0%)
scan chains                         4, of 702 and 703 flops          16 through the partitions and
                                                                     16 to 19 of the top (1,611 and
                                                                     1,662 flops)
==================================  ===============================  ===============================

Fixes
-----

Each of these was found by a run of this pass and fixed before the runs above.

**Reset bound in shift mode.** The partition's sign-off failed recovery in shift
mode by 2.20 ns at the slow corner (``rst_n`` to ``u_decoder.u_kes.round[2]``),
because the bound on ``rst_n`` was a fixed 8.4 ns, one functional period less
the setup uncertainty, while the tester drives ``rst_n`` at the 40 ns shift
period and the bypass reaches every reset pin. The bound is now one period of
the mode's clock less the uncertainty, at both levels.

**Chain ends.** The four-state check found ``scan_out[0..15]`` unknown after
reset, because the partition's chains ended on data flops without a reset.
Both stitch scripts now end each chain on the reset flop nearest its end.

**Supply joints at the header.** The top's first detailed route left 2,352 cut
spacing and 180 cut short faults on TopVia2 at every VSS trunk: the TopMetal1
finger's vias overlapped the arrays that join the trunk to the partition's
straps below. The trunks now run on to the VDD header and take their finger
there, clear of the partition.

**Channel mouths.** With the partition's routed views, the top's global route
overflowed by 108 to 127 tracks at the east ends of the two channels between
facing reference macros, where the pin nets meet the detector logic. A partial
placement blockage over the channels did not help, because the placer treats
it as a hard one: the channels emptied and 5,023 tracks overflowed in the
narrow bands beside the partitions. Moving the macro column 50 um west and
giving the 15 um gaps at the core's edges to the channels left no overflow.

==================================  ==========  ====================
Global route of the top             Overflow    Tightest gcell
==================================  ==========  ====================
macros as placed before             108, 127    117%, 119%
channels at 30% and 60% density     5,452       206%
column 50 um west, gaps 5 and 10    0           105% to 108%
==================================  ==========  ====================

**Antenna at a partition input.** Sign-off found ``u_line0/cfg_length[1]`` at an
antenna ratio of 221.9 on Metal4 (limit 200), while the flow's check passed.
The partition abstract had no gate areas, so the top's repair took the wire for
one without a gate. The abstract script now adds ``ANTENNAGATEAREA`` and
``ANTENNADIFFAREA`` to its 105 signal pins.

**Capacitance on a gate enable.** Sign-off found one clock gate's enable net at
315.9 fF against 300 at the slow corner. The tree builder had moved the gate
toward its registers, and sign-off's maximum RC is 12% over the flow's
extraction. The top's post-tree hook now repairs capacitance with a 20% margin.

Sign-off
--------

The partition's whole run passes (``signoff_rsd_line.txt``). The top's first
whole run started before the partition's pass was on record, so its LVS found
no proof that the partition is clean and its DRC read the partition's GDS
inside the top. Its second whole run, after the partition's, is the one below
(``signoff_rsd_top.txt``).

==========================  ======================  ======================
Figure                      ``rsd_line``            ``rsd_top``
==========================  ======================  ======================
verdict                     SIGNOFF PASS            SIGNOFF OPEN (mutants)
setup, func/bist, slow      +1.097 ns               +0.386 ns
setup, shift, slow          +29.203 ns              +2.526 ns
setup, func, fast           +2.656 ns               +2.792 ns
hold, slow                  +0.245 ns               +0.197 ns
hold, typical               +0.134 ns               +0.128 ns
hold, fast                  +0.047 ns               +0.088 ns
TNS, every mode and corner  0                       0
clock skew, port skew       0.170, 0.043 ns         0.280, 0.187 ns
clock-pin slew (typical)    54.7 ps                 56.3 ps
router violations           0                       0
DRC                         0                       0
LVS                         clean                   clean
static drop (sign-off)      0.022%                  0.254%
power (sign-off)            12.6 mW                 63.7 mW, partitions in
coverage, lines/branches    100% / 100%             100% / 100%
mutants, all / control      29 of 30, 18 of 20      25 of 30, 17 of 20
==========================  ======================  ======================

The top is timed on the partition's timing views, so its slack leaves out the
paths inside the partitions; flat timing covers those below.

The first whole run of the top, which read the partition's GDS inside the top
because the partition's pass was not yet on record, found 12,288 Metal1 pin
edges off the 5 nm grid, 3,072 in each partition, all inside
``RM_IHPSG13_1P_BLDRV`` of the kit's 512x64 SRAM layout, whose own GDS holds 795
such shapes. Sign-off takes the kit's SRAMs as black boxes where a level places
them, and the signed-off partition as one at the top, so the second run found
none.

The sign-off tool's power figure for a partition (12.6 mW from the same
workload) is a third of the grid report's 38.9 mW, mostly in the SRAMs (2.6
against 16.3 mW). The grid report's drops are therefore on the safe side.

Own scripts
-----------

These run in ``make signoff`` beside the command, on the same layouts.

===============================  ================================================================
Script                           Result
===============================  ================================================================
``gate-scan-line``               4 chains of 702 and 703 flops shift a marker and a 0011 pattern
                                 unchanged at 40 ns
``gate-scan-chip``               all 20 chains of the chip, through the partitions, unchanged
``gate-xstate``                  33 control outputs known in all 400 cycles after both resets
``gate-mbist``                   all 20 macros written and read, ``mbist_done`` at edge 5,132,
                                 ``mbist_fail`` 0
``flat-timing``                  see below, every mode and corner passes
``grid``                         82 figures within their limits, see below
``top-tm2-final``                345 TopMetal2 shapes wider than 5 um, none closer than 5 um
                                 over 50 um
``top-floorplan-check``          channels 39.84 and 39.90 um, pins and chains as planned
``clock-gating``                 89.8% of the partition's flops and 97.0% of the top's
===============================  ================================================================

Flat timing reads the top and all four partitions with their own parasitics
from the flow's extraction (one RC set, so the fast corner is not timed at
minimum RC as sign-off times it):

============  ========  =====  =========  =============  ==============
Mode, corner  WNS ns    TNS    Hold ns    Into a         Out of a
                                          partition,     partition,
                                          setup/hold     setup/hold
============  ========  =====  =========  =============  ==============
func, slow    +0.750    0      +0.196     5.390/0.574    3.376/1.217
shift, slow   +2.724    0      +0.196     36.696/0.574   34.681/1.217
bist, slow    +0.750    0      +0.196     5.390/0.574    3.376/1.217
func, fast    +2.711    0      +0.061     7.210/0.177    6.325/0.455
shift, fast   +6.078    0      +0.061     38.515/0.177   37.630/0.455
bist, fast    +2.711    0      +0.061     7.210/0.177    6.325/0.455
============  ========  =====  =========  =============  ==============

The partitions' registers see clk 0.33 ns later than the top's on average at the
slow corner (0.16 ns at the fast corner).

The grid report takes the power of the testbench's workload run at the typical
corner: 38.9 to 39.1 mW a partition and 14.6 mW for the top's own logic and
macros, 170.6 mW in all.

=======================================  ==========  ==========  ========
Drop at the workload's power             VDD         VSS         Limit
=======================================  ==========  ==========  ========
inside a partition, from the top's vias  0.090%      0.095%      0.6%
top, own cells                           0.506%      0.669%      1.0%
top, at the partition pins (u_line3)     0.531%      0.643%      1.0%
total, taps to u_line3's cells           0.620%      0.737%      1.6%
=======================================  ==========  ==========  ========

The highest current density is 23.2% of the 70% limit, on a Metal1 rail of the
top's VSS; TopMetal2 reaches 12.8% and TopVia2 4.3%. The ten taps carry 17 to
38 mA each.

What was not checked
--------------------

* The project writes no clock-slew script, because its SDC sets no clock-path
  slew limit. Sign-off's ``clocks`` check measures clock-pin slew at the typical
  corner against its own 150 ps.
* The gate-level checks run without cell delays, so the 40 ns shift period is
  nominal there, and the scan check covers shift, not capture.
* Flat timing and the grid report use the flow's single extraction.
  Sign-off extracts each corner itself.
* The kit's stricter antenna deck was not run on the top's GDS.
* No metal fill is inserted, and sign-off's DRC did not check density.
