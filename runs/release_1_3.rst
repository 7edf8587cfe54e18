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
the checkout, ran ``make signoff`` in @@ minutes on four layout threads and
eight sign-off jobs, and ``signoff run --release`` followed at each level once
its ``make signoff`` verdict was in.

@@VERDICT_PARAGRAPH

Verdicts
--------

@@VERDICT_TABLE

``runs/signoff.csv`` was renewed in the release commit from a whole run of the
partition with ``--record`` (SIGNOFF PASS, 29 passed) and the top's bench,
size, placement, routing, slack, constrained, exceptions and power groups with
``--record``, both on a working build of the same layouts (identical routed
DEF), so that the record check of the release runs compares like with like.

Steps and times
---------------

@@STEPS

Before and after
----------------

The before column is release 1.2 (release commit 23545c5, layouts of
4c2727f). The after column is the clean build of 60db6b3. Power is the grid
report's count of the peak workload over the testbench's window of 19,425 ns,
each memory by its counted accesses (``make grid``, ``make recovery``), with
sign-off's ``power`` beside it. Cells and area come from ``make recovery``
(``runs/recovery_1_3.rst`` has the per-unit tables).

@@TABLE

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

==============  ==========  ==========  ==========  ==========
Repair          line, 1.2   line, 1.3   top, 1.2    top, 1.3
==============  ==========  ==========  ==========  ==========
clock tree      194 + 11    161 + 2     685 + 31    457 + 49
global route    51 + 43     0 + 0       269 + 170   173 + 53
ECO             none        4, 2 passes 982 + 79    1, 1 pass
cells added     245         165         1,936       631
==============  ==========  ==========  ==========  ==========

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

@@SETUP_PARAGRAPH

Power
-----

The avoidable items were listed with their expected savings before any change
(``runs/clock_tree_power.rst``), from the release 1.2 layouts with the
workload's activity, at the typical corner:

@@POWER_TABLE

Congestion
----------

The placer had filled the dead-end channel above the notch with 318 cells,
whose nets left through the corner where the line pins leave the notch. A hard
keep-out now covers that channel, global placement aims at 0.85 of the routing
capacity, and Metal2 keeps a quarter of its tracks back in the global route
(``runs/top_congestion.rst``). @@CONGESTION

Antennas and hand-off views
---------------------------

The partition's abstract gives ``clk`` its total gate area and the nine inputs
with a diode their total diffusion, and the views' read-back holds every pin's
totals to the routed DEF. The top's antenna guard places a diode at each of
its 183 input ports, so that none is held to the tight ratio. The partitions'
inputs keep the diode that the top puts at every partition edge net, as
the integration notes say (``runs/antenna_deck.rst``). @@ANTENNA

Fill and density
----------------

The Activ fill now reaches up to the cells' own shapes at the kit's spacings,
in smaller shapes and strips (``runs/fill_density.rst``). @@FILL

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

@@OPEN
