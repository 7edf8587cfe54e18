Hand-off views read back against sign-off
==========================================

The top's abstract and its functional timing views are read back the way the
chip will use them. ``make views-readback`` reads ``rsd_top.lef`` and
``rsd_top_func_slow.lib`` (then ``rsd_top_func_fast.lib``, in a session of its
own) into the timer, links a wrapper that instantiates ``rsd_top`` once with
each of its 308 signal pins on a port of its own, and applies
``constraints/rsd_top/boundary_func.sdc``. The clocks stay ideal at the wrapper's
ports, so the timer puts the block's registers on the clock edge through the
clock-tree paths of the timing view, as a balanced chip tree would. The session
fails when either view does not parse, when the LEF and the Liberty disagree on
a pin, or when a port group has no path.

The figures come from the layouts routed from the working tree after commit
ab4a735, the views that ``make views`` built from them, and a sign-off run of
the slack check alone (``signoff run signoff/rsd_top.toml --only slack``) on
the same routed top. Its ``func`` reports were passed as ``VIEWS_SIGNOFF_slow``
and ``VIEWS_SIGNOFF_fast``. Sign-off's figure for a group is the worst of the
endpoint paths in its ``sta.tsv`` that start (inputs) or end (outputs) at one of
the group's ports. The view's figure is taken at that same port.

Results
-------

Slack in ns, setup at ``slow_1p08V_125C`` and hold at ``fast_1p32V_m40C``. The
port is the one of sign-off's worst path in the group.

=====================  ==============  ======  ========  ==========  ===============  =====  ========  ==========
Port group             Setup port      View    Sign-off  Difference  Hold port        View   Sign-off  Difference
=====================  ==============  ======  ========  ==========  ===============  =====  ========  ==========
demapper inputs        dm3_err_first   2.553   2.095     +0.459      dm3_err_data[9]  0.248  0.145     +0.103
``dmN_byte_ready``     dm0_byte_ready  3.537   3.188     +0.349      dm2_byte_ready   0.474  0.323     +0.150
framer outputs         fr_data[54]     3.102   2.969     +0.133      fr_data[4]       0.318  0.173     +0.145
``fr_ready``           fr_ready        2.400   1.949     +0.450      fr_ready         0.256  0.146     +0.110
APB inputs             apb_paddr[7]    3.531   2.940     +0.591      apb_paddr[8]     0.265  0.146     +0.120
APB outputs            apb_prdata[31]  10.039  9.920     +0.119      apb_pready       0.222  0.177     +0.045
scan inputs            scan_in[9]      2.986   2.390     +0.596      scan_in[16]      0.248  0.148     +0.100
scan and BIST outputs  scan_out[11]    2.748   2.420     +0.327      mbist_fail       0.307  0.163     +0.145
=====================  ==============  ======  ========  ==========  ===============  =====  ========  ==========

In six of the eight groups the view's worst setup port is the same as
sign-off's. In the other two the view's own worst figures are 3.101 ns at
``fr_data[1]`` and 2.739 ns at ``scan_out[8]``.

Why they differ
---------------

Every group has more slack in the views than in sign-off, by 0.12 to 0.60 ns for
setup and 0.05 to 0.15 ns for hold. The views carry the kit's one nominal
extraction, while sign-off scales the capacitance by 1.12 at the slow corner and
by 0.88 at the fast one. Sign-off also counts the budgets from the mean register
clock arrival with 5% OCV on the clock paths (2.09 ns for ``clk`` and 1.41 ns for
``pclk`` at the slow corner), whereas the timing view stands for each tree by its
minimum and maximum clock-tree paths (1.53 and 1.89 ns for ``clk``, 1.17 and
1.29 ns for ``pclk``). The views therefore overstate the boundary slack. Keep at least 0.6 ns of setup and 0.15 ns of hold slack at the
block's ports when the chip is timed on the views, or time the block flat with
its netlist and SPEF.

Failure on bad inputs
---------------------

``make views-check-tests`` runs each check of the views on a bad input, and
each must fail with its own message.

=============================  ====================================================================  =================================================================
Check                          Bad input in ``tests/cases/``                                         Message
=============================  ====================================================================  =================================================================
read-back, pins of both views  ``views_lef_without_pin.sed``, the top's LEF without ``scan_in[19]``  pins only in the Liberty: scan_in[19]
read-back, port groups         ``views_boundary_no_apb.sdc``, no APB budgets                         no max path for the port group apb_inputs
LEF report, notch              ``views_lef_notch_blocked.sed``, a Metal3 obstruction in the notch    10000.000 um2 of obstructions on Metal3 lie in the notch
LEF report, taps               ``views_taps_shifted.toml``, one VDD source 32 um east of its tap     the sign-off source VDD on TopMetal2 at (864, 3208) is on 0 pins
GDS check, extent              the partition's GDS against the top's die                             the bounding box of rsd_line is (0,0;1618.56,1020.6), not the die
=============================  ====================================================================  =================================================================

What was not checked
--------------------

Only the functional mode was read back, at the slow and fast corners. The shift
views and the typical corner were written but not timed in the wrapper. The
wrapper has no wires, and its drivers and loads are those of the boundary SDC
(``sg13g2_buf_4``, 10 fF). Sign-off's ``sta.tsv`` lists each endpoint's worst path
only, so an input port whose paths are never the worst at their endpoint does
not show in sign-off's figure. ``views-readback`` refuses sign-off reports older
than the routed top, so it fails until sign-off has run on the current layout.
