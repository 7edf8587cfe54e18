Tightest global-route area of the top, release 1.4
==================================================

Release 1.4 brings the top's tightest global-route area from 110% of what
detailed routing can fill (release 1.3) to 100%, with no gcell edge over its
capacity at the end of the global route. The partition, the RTL, the outline,
the constraints and every target are those of release 1.3. Every layout below
is a full build of the top from the release 1.3 partition views and netlist
with ``make THREADS=4 top-route``, judged by the global route stage's summary
(``GRT-9011``) and its final congestion table. The trials of
``runs/top_congestion_trials_1_3.rst`` are the starting point.

Cause
-----

The tightest areas all lie at the west mouths of the two capture channels,
where the read and write data of two facing macros leave towards the
detectors. The channels were 114.2 um (about 16 gcell rows) tall, and the
mouths also carried nets that only pass the macro column. Two groups of such
nets were found in the global route's guides.

* The configuration of ``u_line1`` and ``u_line2``. The registers that drive
  their ``cfg_*`` pins lay west of the column at the height of the upper
  channel, and the pins of ``u_line2`` face the top core at y 1,873.1 to
  1,943.7 um, so the nets crossed the column through that channel.
* Read-back and status nets between the line counters east of the column and
  the detectors and the APB read multiplexer west of it. In the lower
  channel's tightest window of the run after the first fix, 47 of the 117
  nets on Metal3 and Metal5 crossed the whole column, 46 ended in the
  channel, and the rest stayed west of it.

Changes
-------

==========================================  =================  =====================================
Change                                      Tightest area      Where
==========================================  =================  =====================================
release 1.3                                 110%               upper channel, west mouth
repeaters of passing nets moved beside the  109%               lower rows of the same mouth
column, strips beside the column kept free
(trial 3 of release 1.3)
configuration registers beside the top      106%               lower channel, west mouth, upper rows
macro
upper channel one gcell row taller          106%               lower channel, west mouth, lower rows
(edge gap 5 to 1 um)
lower channel one gcell row taller          100%               lower channel, west mouth, lower rows
(gap between the pairs 10 to 4 um)
==========================================  =================  =====================================

The configuration registers of partitions east of the column now stand in an
inclusive region west of the column beside the macro nearest their pins
(``u_detect0``'s, 78 registers), so their nets cross over that macro on
Metal5, which the macro leaves free but for its supply straps. The gaps that
the floorplan left at the top core's north edge and between the two pairs go
to the channels: each channel is now 121.4 um tall, and the gap between the
pairs keeps 7.1 um. The strips above and below the column stay hard
keep-outs, and the repeaters of passing nets are moved out of the channels
after the clock tree stage's repair (81 of 910 repeaters).

The global route's summary of the adopted layout::

    [INFO GRT-9011] Tightest area (561.6, 1267.2) (590.4, 1296.0) um: 100% of what
    detailed routing can fill; 0.0% of the die is above 100%.
    Total          2046756        353456           17.27%             0 /  0 /  0

Its first routes overflowed, and six of the router's extra rounds left no
edge over. Detailed routing ended with no violation, and the hold ECO added
three cells in one pass.

Not adopted
-----------

Two other fixes were tried on the layout with the configuration region and
judged at global route.

* Closing the east end of each channel to Metal3 and Metal5 (a region
  adjustment of 1.0 over the last 14.4 um) to send every passing net over the
  macros. The channel's own nets include 71 that leave it eastwards (clock
  nets of the fences, detector logic placed east of the column and the write
  data of ``u_detect3``), and the global route ended with 10 edges over and
  its tightest area at 113%.
* Cutting Metal3 and Metal5 over both channels by 10, 20 and 30%, in a global
  route of the clock tree database alone. The tightest area fell to 106, 103
  and 98%, but the route ended 988, 1,086 and 2,228 tracks over the cut
  capacity, and at 30% 263 edges short of their real tracks.

Not run
-------

The layout was judged here by its global route, by ``make
top-floorplan-check`` and by sign-off's slack group (setup at slow +1.307 ns,
hold at fast +0.046 ns). Everything else ran in the release's ``make
signoff`` (``runs/release_1_4.rst``).
