Global route congestion of the top
==================================

Cause
-----

On main (6e543d8) the top's global route (stage 5_1) ended its full route
with 8 gcell edges one track over, and the router's summary put its tightest
area of 28.8 um at the notch's inner corner, (1,684.8, 1,036.8) to
(1,713.6, 1,065.6) um, at 128% of what detailed routing can fill. After the
stage's repairs 1 edge stayed one track over.

The layout tool's help has no entry for the tightest-area figure. Its message
gives it as demand against what detailed routing can fill, which is not the
adjusted capacity that the edges over are counted against. Since Metal3 and
Metal5 keep every track for the capture channels, a route can have no edge
over and still pass 100% wherever it fills those layers.

The window lies at the west mouth of the channel between the notch and
``u_line2``. That channel is a dead end, closed by the notch, the partition
and the core edge, so it opens only at the corner, where the line pins'
nets already leave the notch edges. The placer had put 318 cells in it, 136
of them the event counters ``u_regs.g_line_counter[3].g_counter[4]`` and
``[5]``, out to x = 2,211 um. Of the 156 nets that cross x = 1,699 um in the
channel, 68 are line pin nets and the rest serve those cells. Metal3 carried
14 to 18 wires and Metal5 14 to 17 in each 7.2 um gcell of the window (17
tracks each). The first congestion report names the ``dm2_byte_*`` nets in the
gcell column at x = 1,692 um, which the notch's west edge cuts to 1.44 um.

The nets were read from the trial route's segments (global route of the
clock-tree database, with the antenna guard, as in stage 5_1), and the corner
was looked at in a picture of the placed DEF (OpenROAD ``save_image``). The
diodes at the top's inputs add to it: without them the same trial gives
120%.

Fix
---

* A hard placement keep-out now covers the channel above the notch, from the
  notch's inner corner to the east core edge and up to ``u_line2``
  (1,693.44, 1,031.52 to 3,312.00, 1,071.84 um). The hook that sets the
  channel keep-outs finds it from the notch's blockage and the partitions.
* Global placement aims its routing demand at 0.85 of capacity
  (``-routability_target_rc_metric 0.85``, default 1.0), because the full
  Metal3 and Metal5 capacity that the router sees is more than detailed
  routing fills. Of the targets tried, 0.85 is the one that keeps the
  release's setup goal (see Trials).

The keep-out alone moved the peak to the channel above ``u_line3`` (131%),
where the displaced cells' nets ran west. The lower target spreads the
logic, so that channel no longer peaks.

Results
-------

Both columns are builds of ``make top-route`` in this worktree with the
partition unchanged, the sign-off rows from ``signoff run --only slack`` on
each (slack group alone). The hold cells are the clock tree stage's, the global
route stage's and the ECO's.

====================================  =======================  =======================
Figure                                6e543d8                  after
====================================  =======================  =======================
edges over, full route                8 (one track each)       0
edges over, after the repairs         1 (one track)            0
tightest area                         128%, (1684.8, 1036.8)   119%, (1324.8, 2102.4)
die above 100%                        0.4%                     0.6%
detailed route violations             0                        0
hold cells                            464 + 41 + 2             359 + 173 + 2
setup at placement, worst group       +1.123 ns                +0.701 ns (``pclk``)
sign-off setup, slow, ``func``        +1.252 ns                +1.260 ns
sign-off setup, slow, ``shift``       +2.141 ns                +2.698 ns
sign-off hold, fast, every mode       +0.017 ns                +0.046 ns
top-floorplan-check                   PASS                     PASS
====================================  =======================  =======================

The tightest area is now at the east end of the channel between the top core
and ``u_line0``, beside the macro column. With the target at 0.8 it was the
west mouth of the capture channel between the macros of ``u_detect3`` and
``u_detect2`` (117%), where Metal3 and Metal5 carry 13 to 15 wires a gcell,
the read data of both macros turning west towards the detectors. The target
of 100% is not met.

Trials
------

====================================================  ============================
Trial                                                 Result
====================================================  ============================
keep-out alone                                        131% at (1310.4, 1008.0),
                                                      1 edge over (3 after repair)
keep-out, detector logic fenced east of the column    794%, route not finished
keep-out, register file fenced west of the column     866%, setup -0.985 ns
target 0.8 without the keep-out                       130% at the corner, 3 edges
keep-out, target 0.8                                  117%, 0 edges, ECO 6 cells,
                                                      setup +1.198 ns (sign-off)
keep-out, target 0.7                                  117%, 0 edges, ECO 109 cells
Metal3 and Metal5 cut 15 to 90% over the channel      125 to 127%, 228 to 1,524
above ``u_line3`` (global route only)                 edges over
gcells cut by the notch and partition edges, 30% and  130% and 135%
50% (global route only)
chosen placement, Metal3 and Metal5 adjusted 5% and   118% and 117%, 18 and 92
10% (global route only)                               edges over
====================================================  ============================

Fences that move the detectors or the register file across the macro column
overfill the side they go to. Over the macros only Metal5 is open, and even
with the channel cut to a tenth the router put no more than 5 wires a gcell
there, so cutting capacity in the channels only adds overflow.

Timing
------

``signoff run signoff/rsd_top.toml --only slack`` on the after layout passed
93 of 93 items (slack group alone). Its worst setup at the slow corner is
+1.260 ns in ``func`` and ``bist``, on the read data of
``u_detect2.u_ref.u_macro/A_DOUT[47]`` into ``u_detect2.u_ref.rdata[47]``.
Hold at the fast corner is +0.046 ns in every mode, from ``scan_in[17]`` to
``u_detect3.vd_tag[4]``. Scan shift and capture setup at the slow corner are
+2.698 ns. The ECO's 2 hold cells are within its limit of 100. With the
target at 0.8 the same check gave +1.198 ns on
``u_ingress2.u_byte_skid.in_ready`` to ``out_data[11]``, 2 ps short of the
+1.2 ns goal. The global route stage's hold repair adds 173 cells against
41 on main, so the top's hold cells rise from 507 to 534.

Not run
-------

Antenna, DRC, the views' read-back, flat timing, fill and power were not run
on the after layout. The partition was not laid out again.
