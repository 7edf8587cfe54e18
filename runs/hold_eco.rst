Hold repair on sign-off's parasitics
====================================

Release 1.2 repaired hold at the clock tree and at global route with a margin
of 0.1 ns on estimated wires, and the top repaired it once more after detailed
routing on the layout tool's own extraction, without sign-off's capacitance
scale of 0.88 at the fast corner. That last repair added 982 buffers and
resized 79 cells for 9 endpoints. Both levels now end with an ECO after
detailed routing that times hold on exactly the parasitics sign-off extracts,
and the flow's own repairs keep no margin beyond what the estimates need.

Estimates against sign-off
--------------------------

The partition of release 1.2 was timed twice at the fast corner with the
flow's constraints: at the end of global route on the router's estimates,
and on the routed layout with the views' SPEF, which sign-off's own
extraction equals. The second gave +0.033 ns hold and +1.131 ns setup, the
figures of sign-off. Over the 4,606 endpoints within 0.3 ns on both, sign-off
less estimate was:

==========  ==========  ==========  ==========  ==========  ==========
worst       1st pct.    5th pct.    median      95th pct.   best
==========  ==========  ==========  ==========  ==========  ==========
-0.140 ns   -0.040 ns   -0.022 ns   -0.005 ns   +0.009 ns   +0.127 ns
==========  ==========  ==========  ==========  ==========  ==========

The estimates are close on most endpoints and a few tens of picoseconds
optimistic on some, the SRAM BIST address pins worst. A margin on estimates
cannot tell which, so it pads every endpoint near it, and the ECO on sign-off's
parasitics is the repair that can.

The ECO
-------

The ECO runs as the hook after detailed routing, before fill, GDS and the
final reports. Each pass writes the routed DEF, extracts it with the views'
extraction (the kit's rules, the cut resistances of the technology LEF, the
capacitance times 1.12, 1 and 0.88 at slow, typical and fast) and reads the
slow and fast SPEF back for their corners. It times hold at the fast corner
in two modes, the flow's constraints and the capture constraints, whose reset
removal checks the flow's constraints waive, and setup at the slow corner.

Every endpoint below the margin, up to 50 a pass, gets one cell in front of
its own pin: the smallest of ``sg13g2_buf_1`` and the three
``sg13g2_dlygate4sd*_1`` cells that brings it past the margin while its setup
stays at or above the level's worst. No other load of the net sees the cell,
so no cell goes on a path that meets the margin. The new cells are legalized
with every other cell locked, the changed nets lose their wires and are
routed again incrementally, and the next pass extracts and times again. The
ECO stops with an error if endpoints stay below the margin after 4 passes, or
if an endpoint has no setup slack for the smallest cell, and
``make hold-eco-check-tests`` sees it stop on a margin of 1 ns.

The ECO's margin is 0.02 ns, and it pads 5 ps past it. Its own timing gave
the partition's func hold of sign-off to the picosecond, and fill and the
final extraction moved single endpoints by up to 1 ps, which the 5 ps cover.
The flow's repair after the clock tree keeps 0 ns (``CTS_HOLD_SLACK_MARGIN``),
and the one at global route -0.01 ns (``HOLD_SLACK_MARGIN``). At 0 or above,
the repair at global route also pads endpoints that meet hold narrowly: with
no endpoint below 0 it added 85 buffers in the partition. Just below 0 it
repairs outright misses alone, and the ECO takes the rest.

Results
-------

Both levels were built with these settings (commit c3d8c72) and timed by
``signoff run ... --only slack`` on their own folders. The top read the
partition's new views.

Hold cells, as buffers added plus cells resized by each repair:

==============  ================  ================  ================  ================
Repair          line, 1.2         line, now         top, 1.2          top, now
==============  ================  ================  ================  ================
clock tree      194 + 11          159 + 7           685 + 31          561 + 30
global route    51 + 43           0 + 0             269 + 170         81 + 51
ECO             none              10 (1 pass)       982 + 79          45 (1 pass)
cells added     245               169               1,936             687
==============  ================  ================  ================  ================

The partition's ECO took 23 s and the top's 32 s, each one pass and a second
extraction that found nothing below the margin. The partition's ECO cells
went to four SRAM BIST address pins, one SRAM address and one data pin, two
port registers and both flops of ``u_rst_sync`` for capture removal. The
top's went to 42 input registers behind the demapper ports (``err_data``,
``err_first``, ``err_last`` and the byte skid), one SRAM data and one BIST
pin and one scan input. The router reported no violation after either ECO.

Sign-off at the fast corner (hold) and the slow corner (setup), in ns:

============================  ==========  ==========  ==========  ==========
Check                         line, 1.2   line, now   top, 1.2    top, now
============================  ==========  ==========  ==========  ==========
hold, func, bist and shift    +0.033      +0.028      +0.106      +0.036
hold, capture                 +0.033      +0.028      +0.106      +0.036
removal, capture              +0.014      +0.055      +0.073      +0.108
setup, func and bist          +1.131      +1.128      +0.878      +0.937
setup, capture                +29.555     +29.539     +3.827      +3.098
============================  ==========  ==========  ==========  ==========

Flat timing on both levels' sign-off SPEF (``make flat-timing``) passed every
mode and corner: hold +0.028 ns at fast in every mode, setup +0.936 ns at slow
in ``func`` and ``bist``.

Setup and what was not run
--------------------------

The partition's worst setup, from ``u_dil.u_bank0.u_macro/A_DOUT[5]`` to its
capture register, is 3 ps below release 1.2's and carries no hold cell. It is
the SRAM read path, which moving the capture registers to the macro pins
addresses. Capture setup in the partition is its recovery from ``rst_n``.

The top's setup moves with every new set of partition views, since the top is
synthesized and placed again on them. On one earlier set of views the same
scripts gave +0.998 ns, and on another +0.37 to +0.47 ns, from
``u_detect0.cmp_scaled`` to ``u_detect0.mem_wdata[7]``, whose register sits
575 um from its loads and whose nets extract at twice the global route's
estimate. That path carries no hold cell, and the flow's margins of release
1.2 (0.1 ns at both stages) gave +0.369 ns on those views too, so it comes
from placement and routing, not from the hold repair.

Of sign-off's groups, ``slack``, ``electrical`` and ``routing`` ran and
passed at both levels, and flat timing ran. The other groups, ``make
signoff``, the fill's timing and the gate-level simulations were not run on
these layouts.
