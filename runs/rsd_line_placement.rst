Line partition: first placement
===============================

The line partition was synthesized at the slow corner, floorplanned from its
synthesized area, given scan flops and four chains, and placed through
detailed placement with the stock flow at the slow and fast corners. You can
rebuild every figure below with ``make line``.

Results
-------

====================================  =========================================
Figure                                Result
====================================  =========================================
Synthesized cells, all                20,559 (``SOLVER_MULTS`` = 34)
Logic cells, buffers and ties aside   19,660
Registers                             2,810
Synthesized area with macros          855,835 um2 (macros 538,789 um2)
Die                                   1,618.56 x 1,020.60 um
Utilization at the floorplan          52.9 % of the core, macros included
Utilization once placed               56.6 % (scan flops and placement repair)
Scan chains                           4, of 702, 703, 702 and 703 flops
Placed WNS, slow corner               +0.70 ns
Placed TNS, slow corner               0
Worst path                            bank 1 ``A_DOUT[60]`` to its capture flop, +0.70 ns
Grid drop, estimated                  0.62 mV worst (VSS) at 6.4 mW, 0.06 %
====================================  =========================================

The same RTL with ``SOLVER_MULTS`` = 51 gave 22,619 cells (21,662 logic
cells), 2,800 registers and 875,301 um2.

Timing
------

Placed timing uses placement parasitics and ideal clocks. The SRAM read paths
bind: ``u_dil.u_bank1.u_macro`` to ``u_dil.u_bank1.rdata[60]`` has 6.96 ns of
macro clock to output, 0.40 ns in a repair buffer ahead of the capture flop,
and +0.70 ns of slack. The codeword buffer's read data follow at +0.77 ns.
Next come the paths from ``scan_en``, whose 5.0 ns budget the layout
constraints time at the core period, to the scan enables of the same capture
flops (+0.88 ns).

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

``make line-check-tests`` feeds each own check a good case and one bad case
for each fault from ``tests/cases``, and expects the bad ones to fail. All 15
cases behaved as expected. ``make line-early`` gave SIGNOFF PARTIAL with
``lock``, ``constrained``, ``sdc`` and ``exceptions`` passed.

What failed or was not run
--------------------------

The equivalence check of the placed netlist with the RTL does not pass. It
ends inconclusive (exit 2) when its 900 s budget runs out, and the synthesized
netlist alone ends the same way, so the layout steps are not the cause. A
check that pairs registers by name names two causes in the RTL: the 8 bits of
``u_dil.recent[0]`` are never read in a reachable state, so synthesis removes
them and the reference keeps them, and ``u_tag`` reads its 14-entry tables
with 4-bit indexes, which the reference takes as unknown values.

The clock tree, routing and sign-off past the early run were not run. The grid
figures come from the layout tool's own analysis with default activity, not
from the workload.
