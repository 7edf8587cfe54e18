Line partition: placement
=========================

The line partition was synthesized at the slow corner, floorplanned from its
synthesized area, given scan flops and four chains, and placed through
detailed placement with the stock flow at the slow and fast corners. You can
rebuild every figure below with ``make line``, and the partition's views for
the top with ``make line-views``. The picture ``rsd_line_placed.png`` shows the
placement with the corner pin window (``make line-picture``).

Results
-------

The first column is the first placement, with every signal pin on the north
edge. The second has the pin window round the north-west corner described
below.

====================================  ======================  ======================
Figure                                North window            Corner window
====================================  ======================  ======================
Synthesized cells, all                20,559                  20,559
Logic cells, buffers and ties aside   19,660                  19,660
Registers                             2,810                   2,810
Synthesized area with macros          855,835 um2             855,835 um2
Die                                   1,618.56 x 1,020.60 um  1,618.56 x 1,020.60 um
Utilization at the floorplan          52.9 %                  52.9 %
Utilization once placed               56.6 %                  56.7 %
Scan chains                           702, 703, 702, 703      702, 703, 702, 703
Pins on the north edge                106, x = 20 to 260 um   24, x = 20 to 100 um
Pins on the west edge                 0                       82, y = 800.60 to
                                                              1,000.60 um
Tag store origin                      (280.32, 820.26)        (120.00, 820.26)
Placed WNS, slow corner               +0.70 ns                +0.53 ns
Placed TNS, slow corner               0                       0
Worst register to register            +0.70 ns                +1.03 ns
Grid drop, estimated                  0.62 mV worst (VSS)     not rerun
====================================  ======================  ======================

Synthesis ran with ``SOLVER_MULTS`` = 34. The same RTL with 51 gave 22,619
cells (21,662 logic cells), 2,800 registers and 875,301 um2.

Pin window
----------

The partition is hardened once and placed four times, so one window must serve
every orientation. The window now turns the north-west corner: 80 um of the
north edge from x = 20 um, and 200 um of the west edge down from 20 um below
the north-west corner. Mirrored (MX), the same corner becomes the south-west
one. Each port group goes on the side that suits the far end of its nets in the
top:

=================  ===================================  ====  =====  ========================================
Group              Ports                                Pins  Edge   Other end in the top
=================  ===================================  ====  =====  ========================================
byte stream        ``in_*``                             17    north  ingress, at the top core's corner X
verdicts           ``vd_*``                             7     north  detector, at X
clock and reset    ``clk``, ``rst_n``                   2     west   clock and reset pins, die's west edge
decoded stream     ``out_*``                            18    west   merge, beside the framer pins
configuration      ``cfg_*``                            43    west   register file, beside the APB pins
events             ``ev_*``                             6     west   statistics counters in the register file
test               ``test_mode``, ``scan_*``,           13    west   test pins on the die's west edge
                   ``mbist_*``
=================  ===================================  ====  =====  ========================================

Every group but the byte stream and the verdicts ends on the west side of the
top, where the APB, framer, clock and test pins are. For ``u_line0`` and
``u_line3`` the west edge opens into the die's west margin right beside those
pins, and the north edge faces the top core across a horizontal channel, so
the byte and verdict nets enter the top core directly on their way to X. For
``u_line2`` the west edge faces the top core across the middle vertical
channel, and for ``u_line1`` the channel between ``u_line0`` and ``u_line1``,
so only the 24 byte and verdict nets of each are left in the horizontal channel
where the two windows meet. These 48 nets go down the middle vertical channel
towards X (the placer put the ingress slices of lines 1 and 2 in that channel)
and no longer cross the channel section at the top core's corner, which has
about 190 horizontal tracks. The top's global route is in
``runs/rsd_top_place.rst``.

The tag store stays beside the window, 20 um east of the north segment, and so
moved 160 um west. The port registers of the west segment sit in the 105 um
wide pocket between the west edge and the tag store's keep-out.

Timing
------

Placed timing uses placement parasitics and ideal clocks. The worst path now
runs from the ``scan_en`` pin, on the west edge near the north-west corner, to
the scan enables of bank 1's capture flops in the south-east corner, +0.53 ns
against its 5.0 ns budget (+0.88 ns from the north edge). Between registers the
SRAM read paths bind: ``u_dil.u_bank1.u_macro`` to ``u_dil.u_bank1.rdata[55]``
has +1.03 ns of slack, against +0.70 ns in the first placement.

Partition views
---------------

``make line-views`` writes the views that the top reads into
``build/rsd_line/views``: the abstract ``rsd_line.lef`` and the timing views
``rsd_line_slow.lib``, ``rsd_line_typ.lib`` and ``rsd_line_fast.lib``. Each
comes from the placed database in a layout session of its own, with one
corner's Liberty loaded, and from the placed constraints without their
``set_driving_cell`` lines (``rsd_line.sdc``). The abstract blocks Metal1 to
Metal5 over the whole outline and leaves TopMetal1 to the supply pins. The
views rest on a placed, not routed, partition with ideal clocks, so their arcs
and the top's figures that use them are estimates. As an example, the clock to
output of ``out_valid`` into the smallest load is 0.84 ns slow, 0.53 ns typical
and 0.35 ns fast.

Power grid
----------

With TopMetal1 straps every 100.8 um for each net, the grid analysis of the
placed design (default switching activity, 6.4 mW, slow corner) reported a
worst drop of 4.38 mV, 0.41 % of the supply, in a row segment west of the tag
store. The drop lies almost entirely in the Metal1 rails between straps, and a
strap pitch of 50.4 um cut it to 1.04 mV. The grid now repeats its TopMetal1
straps every 30.24 um for each net. On the final placement that gave 0.55 mV
worst on VDD and 0.62 mV on VSS, and 0.008 mV on average. Scaled to the
planned 30 mW, the worst is about 2.9 mV, or 0.24 % of 1.2 V against the
partition's share of 0.6 %.

Checks
------

``make line-floorplan-check`` passes on the corner window: 24 pins on the north
edge and 82 on the west edge, each on its group's edge. ``make
line-check-tests`` feeds each own check a good case and one bad case for each
fault from ``tests/cases``, and expects the bad ones to fail. The pin cases are
a pin below the west segment, a pin on the east edge and a byte-stream pin in
the west segment. All 16 cases behaved as expected. ``signoff run --early`` on
``3_place.def`` gave SIGNOFF PARTIAL with ``lock``, ``constrained``, ``sdc``
and ``exceptions`` passed and found no constraint fault.

What failed or was not run
--------------------------

The first equivalence run of the placed netlist against the RTL did not pass.
It ended inconclusive (exit 2) when its 900 s budget ran out, and the
synthesized netlist alone ended the same way. Three causes were found:

* ``u_tag`` read its 14-entry tables with 4-bit indexes, which the reference
  takes as unknown values, so the prover had to learn that the indexes stay
  below 14 before the tag store's address and mask points closed. The tables
  now have 16 rows, and rows 14 and 15 repeat rows 12 and 13 (+59 cells).
* The 8 bits of ``u_dil.recent[0]`` were never read in a reachable state, so
  synthesis removed them and the reference kept them. The register now starts
  at index 1.
* The tool's control rule stopped on the three registers that reset to 1,
  which the netlist builds from flops with a clear holding the complement
  (the kit's only flip-flop with a set pin is dont_use), and on the reset
  bypass of ``test_mode``. The job turns the rule off, so pulses on clocks and
  resets are not checked by this step.

=============================  ======================  =====================
Run                            Before                  After
=============================  ======================  =====================
placed netlist against RTL     exit 2 after 780 s      exit 0 in 4 s
synthesized cells              20,559                  20,618
synthesis slack (estimate)     -0.013 ns               +0.069 ns
=============================  ======================  =====================

Injected faults in copies of the placed netlist (a NAND made an AND, the
``test_mode`` reset multiplexer's inputs swapped) each gave exit 1, and an XOR
made an XNOR ran out of its 300 s budget with exit 2, which fails the step.

The clock tree, routing and sign-off past the early run were not run. The grid
figures come from the layout tool's own analysis with default activity, not
from the workload, and were not rerun on the corner window.
