Tightest global-route area of the top, trials after release 1.3
================================================================

These were trials after release 1.3, whose layouts stayed as they were.
Release 1.4 adopts trial 3's changes together with two more
(``runs/top_congestion_1_4.rst``), in commits f0e1abc and 49846a0. The trial
commits named below are not in this history.
Each trial is a full layout of the top from the partition views and netlist
of release 1.3 (commit 60db6b3), built with ``make THREADS=4 top-route`` in a
separate checkout and judged by its global route stage and by ``signoff run
signoff/rsd_top.toml --only slack``.

The release 1.3 top's global route ends with no gcell edge over its capacity.
Its summary puts the tightest area of 28.8 um at (576.0, 1857.6) to
(604.8, 1886.4) um, at 110% of what detailed routing can fill, with 0.2% of
the die above 100%. The goal is 100% with no edge over, setup at the slow
corner of at least +1.2 ns and hold of at least 0 in every mode. The first
global route of that stage, rerun on the release's clock tree database with
the antenna guard, gives the same area, figure and wire length
(2,935,598 um), so the nets below were read from the segments of that rerun.
A gcell is 7.2 um square.

Cause
-----

The window is the west mouth of the capture channel between the macros of
``u_detect0`` (above) and ``u_detect1`` (below), in its upper four gcell rows
beside the capture fence of ``u_detect0``. Metal3 carries 12 to 15 wires in
each of its gcells and Metal5 10 to 15, against 17 tracks, and a Metal5 power
strap crosses one of the four rows. Metal2 and Metal4 carry 0 to 6. Summed
over the 16 gcells, the wires on Metal3 and Metal5 are these.

============================================================  =====
Nets in the window, Metal3 and Metal5                         Wires
============================================================  =====
read data of ``u_detect0`` (capture register outputs)         222
write data of ``u_detect0``                                   80
configuration from ``u_regs`` to ``u_line1`` and ``u_line2``  75
ports, partition pins and scan                                28
other logic                                                   34
total                                                         439
============================================================  =====

The read data run west along the channel to the detector logic west of the
macro column, the working register's multiplexers and NAND4 and NOR4 gates
over groups of four bits. The configuration nets have neither end in the
channel. The shadow and configuration registers of ``u_regs`` lie west of the
column (those of line 2 around x = 300 um), and their outputs go to the
configuration pins of ``u_line1`` and ``u_line2`` east of it. At the mouth
(x = 583 um, all 16 gcell rows of the channel) 390 nets cross on Metal3 and
Metal5 against 544 tracks: 128 read data, 112 write data, 18 addresses, 59
configuration nets and 73 others.

The configuration nets enter the channel because of their repeaters. The
clock tree stage's repair, which removed 439 buffers and inserted 733, puts a
repeater at its ideal point on the wire, inside the column's width, and
legalization takes the nearest free row, which is a row beside a capture
fence. The channel's soft keep-out binds only global placement. Of the 927
cells in the channel, 146 are capture registers, 250 tie cells of the macro
pins, 209 hold cells and 258 repeaters. In the two capture channels 98
repeaters serve nets with no other pin in a channel or on a macro. One of
them, ``rebuffer4897`` on ``u_regs.g_shadow[2].shadow_q[19]`` to
``cfg_length[2]`` of ``u_line2``, stood at (364.8, 1923.6) um after placement
and at (691.7, 1863.5) um after the clock tree stage. Its input enters the
channel at the mouth and its output leaves it there again to cross
``u_detect0`` on Metal5. Twelve cells in the channel, most of them
repeaters, have both their nets through the mouth.

A picture of the placed cells around the mouth (``save_image`` of the DEF)
shows the detector logic packed up to the macros' west halo. Three probes of
the global route alone, on the release's clock tree database, settled what
does not cause it.

==========================================================  ==============================================
Probe                                                       Result
==========================================================  ==============================================
all cells but the capture registers moved out of the        111% one gcell west, no edge over
window's rows
Metal3 and Metal5 cut by 20% over the window                120% at (561.6, 1785.6), 115 tracks over
Metal3 and Metal5 cut by 25% over both capture channels     107% at (1310.4, 1051.2), 1,256 tracks over
==========================================================  ==============================================

The cells' pins are not the cause, and the nets in the channel do not leave it
when its capacity is cut. Metal5 over each of the four macros carries 14 to 92
wires in its 27 gcell rows at the column's middle in every run of this record,
whatever the cut. The window's 439 wires at 110% put what detailed routing
fills at about 25 wires a gcell on Metal3 and Metal5 together, 73% of their
tracks. The 390 nets at the mouth come to 24 a gcell row even when spread
evenly over the channel.

Trials
------

Trial 1 moves the passing nets' repeaters out of the capture channels. A hook
after the clock tree stage's repair (``flow/rsd_top/channel_repeaters.tcl``)
takes each repeater in a channel whose chain of repeaters reaches no pin in a
channel or on a macro, and moves it 12 um clear of the nearer side of the
column before legalization. Clock tree buffers stay. Placement is unchanged
(the placed DEF is equal to the release's). The hook reports
``channel repeaters: moved 98 of 925 repeaters in 2 capture channels``.

Trial 2 adds a hard keep-out over the strip between the lowest macro and
``u_line3`` (559.12, 1031.94 to 1363.60, 1076.36 um), where trial 1 peaked.
The placer had parked the tone registers of ``u_detect2`` there, between
``u_ingress2`` east of the column and the detector west of it, and repair had
put write data repeaters of ``u_detect3`` there, whose nets ran under the
macro and up its east side. The peak then moved to the strip above the column,
which held 370 cells, 141 of them repeaters.

Trial 3 keeps both strips free, the upper one from the highest macro to
``u_line0`` (559.12, 2084.44 to 1363.60, 2132.34 um). The channel keep-out
hook finds both strips from the macros and the partitions.

Results
-------

The release column is the release 1.3 build. Its global route figures were
rerun as above, and its timing rows come from that build's own sign-off
report, not from a run of this record. The trial columns are the builds of
the named commits. The hold cells are the clock tree stage's, the global route
stage's and the ECO's.

============================  ================  ================  ================  ================
Figure                        release 1.3       trial 1 d993438   trial 2 595940b   trial 3 bb9fb80
============================  ================  ================  ================  ================
tightest area                 110%              109%              111%              109%
where                         (576.0, 1857.6)   (1324.8, 1051.2)  (1310.4, 2102.4)  (561.6, 1785.6)
die above 100%                0.2%              0.1%              0.1%              0.1%
edges over after repairs      0                 1 (one track)     0                 0
wire length, global route     2,935,598 um      2,929,708 um      2,873,944 um      2,847,837 um
repeaters moved               none              98                96                93
hold cells                    457 + 173 + 1     457 + 175 + 1     365 + 42 + 31     320 + 83 + 3
detailed route violations     0                 0                 0                 0
setup, slow, ``func``         +1.232 ns         +1.069 ns         +1.175 ns         +1.290 ns
setup, slow, ``shift``        +3.147 ns         +3.308 ns         +3.126 ns         +3.369 ns
hold, fast, worst mode        +0.038 ns         +0.042 ns         +0.013 ns         +0.026 ns
floorplan check               as trial 1        PASS              PASS              PASS
============================  ================  ================  ================  ================

Trial 1 takes the named window off the top of the list, and its wires there
fall from 439 to 409. The peak moves to the strip under the column. One
vertical gcell edge at (554.4, 1260.0) um, where the moved repeaters stand
west of the column, stays a track over after the stage's repairs. Setup falls
to +1.069 ns on a line counter of line 3 whose registers lie on both sides
of the column and in the channel between ``u_detect2`` and ``u_detect3``
(``count_q[16]`` to ``count_q[30]`` of ``g_counter[6]``). Its cells were not
moved, so the loss comes from the changed routes. In the release the path was
not among the five worst, the fifth of which had +1.239 ns.

Trial 3 meets the timing goals, leaves no edge over and lowers the global
route's demand by 3.9%, but its tightest area is again 109%, now in the lower
rows of the same mouth beside the fence of ``u_detect1``. There the channel's
own nets fill it: of 429 wires, 217 are read data and 131 write data of
``u_detect1``. The named window still carries 431 wires, 87 of them the
configuration nets, which now cross the channel without a repeater in it. Its
sign-off slack rows::

    setup/func/slow_1p08V_125C   1.2896 ns, u_detect1.u_ref.u_macro/A_DOUT[43] to u_detect1.u_ref.rdata[43]$_DFF_P_/D
    hold/func/fast_1p32V_m40C    0.025948 ns, u_detect2.mem_wdata[51]$_DFF_P_/Q to u_detect2.u_ref.u_macro/A_DIN[51]

The goal of 100% is not met. On trial 3's clock tree database, Metal3 and
Metal5 cut by 25% over both channels, or over their four mouths alone, ended
with 2,111 and 1,469 tracks over, and Metal5 over the macros carried no more
than 5 wires more than without the cut. So the mouths of the capture
channels stay near or above what detailed routing fills as long as the read
and write data of two macros and the configuration of lines 1 and 2 all leave
the column there.

Not run
-------

Only the slack group of sign-off ran on the trial layouts, one
``--only slack`` run each. Antenna, DRC, the
views' read-back, flat timing, fill, power, IR drop, the gate simulations and
the equivalence check did not run on them, and the partition was not laid out
again. ``make top-floorplan-check`` ran on trial 3. On trials 1 and 2 the same
check script ran on their placed DEFs. The router reports only its tightest
area, so the other windows are compared by their wire counts, which were taken
with a script outside the project from the global route segments of each
layout's clock tree database. The setup path of trial 1 was not traced further.
