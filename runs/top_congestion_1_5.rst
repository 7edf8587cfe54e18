Tightest global-route area of the top, release 1.5
==================================================

Release 1.5 lays the top out again on the views of the partition with its new
clock gates. The top's RTL, floorplan, constraints and layout scripts are those
of release 1.4, but the partition's timing views changed, and the top's
synthesis reads them: it gave 16,396 cells after synthesis (release 1.4:
16,452), and placement and timing repair followed. The tightest global-route
area came out at 107% of what detailed routing can fill, at the same window as
release 1.4's 100%, with one Metal4 gcell edge one track over at the end of
the global route. Detailed routing finished with no violation. The goal of
release 1.3 (no edge over, tightest area at most 100%) is not met in this
release.

Every layout below is a full build of the top from the release 1.5 partition
(commit 8158325) with ``make THREADS=4 top-route``, judged by the global route
stage's summary (``GRT-9011``) and its final congestion table. The trials were
made in a scratch worktree and none of them is committed.

The release layout
------------------

The global route's summary of the release 1.5 top::

    Metal4          428540         83265           19.43%             0 /  1 /  1
    Total          2046756        351688           17.18%             0 /  1 /  1
    [INFO GRT-9011] Tightest area (561.6, 1267.2) (590.4, 1296.0) um: 107% of what
    detailed routing can fill; 0.0% of the die is above 100%.
    [INFO GRT-0018] Total wirelength: 2937348 um

The window is the west mouth of the lower capture channel, beside the
north-west corner of ``u_detect3``'s macro, whose pins face north into the
channel. Release 1.4 had 100% in the same window, 2,932,624 um of wire and no
edge over.

Where the demand comes from
---------------------------

The guides of both layouts were read per 7.2 um gcell and per layer around
the window, and the nets that cross the line x = 575 um (6 um inside the
macro column) at the lower channel's height were sorted by where their guides
end.

* Of the 131 nets with a guide in the window (release 1.4: 115), 36 carry the
  write data of ``u_detect3`` (30), 13 the addresses of ``u_detect2`` and
  ``u_detect3`` (2), and 47 run between the detectors' cells, capture
  registers among them, and the unnamed logic just west of the mouth (54),
  counted over the 40 largest groups of nets by their ends.
* Crossing the mouth at the channel's height, 322 nets end inside the channel
  (release 1.4: 242) and 48 pass the whole column (92). The 80 more that end
  inside are nets of timing repair: nets between the detectors' logic and
  setup repair buffers in the channel (36, against 6), between slew and setup
  repair buffers (51 against 33), between slew repair buffers and logic (15
  against 0), and capture registers straight to logic (62 against 45).
* The write-data registers of the lower macro lie beside its body, below the
  channel (y 1,096 to 1,293 um, median 1,217 um; release 1.4 about the same),
  so their nets climb to the channel's rows along the column's west edge.
  Metal4 there reached 33 guides in a 14.4 um gcell (release 1.4: 29).
* The repeater hook moves 4 repeaters that only pass the channels after the
  clock tree stage; the global route stage's repair adds 8 more that the hook
  no longer sees (12 in the routed layout).

Release 1.4 reached 100% with no margin, and the new synthesis and repair
added demand at the same mouth.

Trials
------

==========================================  =================  ===========================================
Trial                                       Tightest area      Where, edges over
==========================================  =================  ===========================================
release layout                              107%               lower channel, west mouth; 1 (Metal4)
write-data registers of both macros of a    111%               upper channel, west mouth; 10 (Metal4)
channel in an inclusive region 160 um wide
west of its mouth, at the channel's height
a placement keep-out on the west 30 um of   (no placement)     the first capture fence of ``u_detect0``
each macro's capture fences                                    lost its room (GPL-0301, 167% full)
logic at 50% density in a strip 60 um wide  117%               lower channel, upper rows of the mouth; 0
along the column's west side
Metal4 keeps nothing back in global         105%               lower channel, west mouth; 1 (Metal4)
routing (0.1 before)
the last two together                       117%               lower channel, west mouth; 0
==========================================  =================  ===========================================

None of the trials reached 100%. The write-data region pulled the registers'
own fan-in to the mouths and raised the global route's demand by 4.5%; the
half-density strip moved the climbs but filled the upper rows of the mouth;
and freeing Metal4 cleared no area, since the window is full on Metal3 as
well. Between these layouts, which differ only in placement, the same mouth
ranged from 105 to 117%, so a fix must take away more demand than one layout
shows.

Open
----

* The tightest area of 107% and the Metal4 edge one track over, against the
  goal of 100% and none over. Detailed routing of the release layout ended
  with no violation, and sign-off's ``routing`` and ``drc`` judge the routed
  layout.
* Not tried: setup repair that keeps its buffers out of the channels' west
  ends, the repeater hook run again after the global route stage's repair,
  and capture fences that start further east of the mouth. Each needs a
  layout and a sign-off run that this release did not have room for.
