Hand-off views read back against sign-off
==========================================

The abstracts and timing views are read back the way their user will read them.
``make views-readback`` reads a level's LEF and its Liberty at the slow corner
(then at the fast corner, in a session of its own) into the timer, links a
wrapper that instantiates the block once with each signal pin on a port of its
own, and applies the block's boundary constraints. Three read-backs run:

===============  ====================================  ==========================================  =============================
Read-back        Views                                 Constraints                                 Compared with
===============  ====================================  ==========================================  =============================
``rsd_top``      ``rsd_top.lef``,                      ``constraints/rsd_top/boundary_func.sdc``   the top's ``func`` sign-off
``func``         ``rsd_top_func_{slow,fast}.lib``
``rsd_top``      ``rsd_top.lef``,                      ``constraints/rsd_top/boundary_shift.sdc``  the top's ``shift`` sign-off
``shift``        ``rsd_top_shift_{slow,fast}.lib``
``rsd_line``     ``rsd_line.lef``,                     ``constraints/rsd_line/boundary_func.sdc``  the partition's ``func``
``func``         ``rsd_line_{slow,fast}.lib``                                                      sign-off
===============  ====================================  ==========================================  =============================

For each port group, sign-off's figure is the worst of the endpoint paths in
its ``sta.tsv`` that start (inputs) or end (outputs) at one of the group's
ports, and the view's figure is taken at that same port. The read-back fails
when a view does not parse, when the LEF and the Liberty disagree on a pin,
when a port group has no path in the wrapper, or when a view is more optimistic
than sign-off by more than 0.05 ns at setup or hold.

How the views are written
-------------------------

Both levels' timing views now see the layout as sign-off does. The parasitics
are extracted in OpenROAD from the routed DEF with the kit's rule file and the
technology LEF's cut resistances, and one SPEF is written for each corner with
its capacitance scaled (``*C_UNIT`` 1.12 pF at slow, 1 at typical, 0.88 at
fast, resistance unscaled). Each of the six SPEF files (two levels, three
corners) is equal to the one that sign-off wrote for the same layout in every
line after the header's date and program lines. Each view is written in a
session of one corner with on-chip variation analysis, the constraints' 5%
derates, propagated clocks, and recovery, removal and clock-gating checks on.

The 1.0 views differed from this in three ways. The layout tool's own
extraction gave about 5% more capacitance a net than sign-off's. Its database
holds the platform's estimate of the cut resistances (2 ohm for Via1 to Via4,
0.4 for TopVia1, 0.22 for TopVia2), a tenth of the technology LEF's values,
which sign-off uses. The capacitance was not scaled at any corner. The
partition's clock-tree insertion delay in its slow view rose by about 0.1 ns
(``min_clock_tree_path`` 1.035 to 1.138 ns at the smallest input slew), and the
top was laid out again on the new partition views.

Counting the budgets
--------------------

Sign-off counts every port budget from the clock arrival at a reference
register nearest the mean register arrival. It takes that register's late
arrival for maximum input and minimum output delays and its early arrival for
the others, and these are the mean arrival times 1.05 and 0.95. The wrapper
does the same. Its clocks are propagated, so the view's arcs carry the block's
own clock latency, and each budget of the boundary constraints is moved by the
mean arrival that sign-off's report of that mode and corner gives
(``reference`` lines of ``sta.tsv``), times the derate of its side. The boundary
constraints themselves are unchanged, and count from the clock at the port.

==================  ===========  ==========
Mean arrival, ns    slow, setup  fast, hold
==================  ===========  ==========
top ``clk``         2.530        1.071
top ``pclk``        1.461        0.636
partition ``clk``   1.495        0.636
==================  ===========  ==========

Results
-------

The figures were first taken in a working build after commit aa5bfd5, with
the partition's release layout of 50180a6 and the top routed again on the new
partition views and timed by a sign-off run of the timing checks alone. The
``make signoff`` of release 1.1 (commit f4153db, from a clean checkout) built
the same layouts and read back the same figures to the last digit, against
its whole sign-off runs (top setup +0.878 ns, hold +0.106 ns). Difference is
the view's slack less sign-off's at sign-off's worst port of the group, setup
at ``slow_1p08V_125C`` and hold at ``fast_1p32V_m40C``. A positive difference
is optimism.

Top, functional mode. The 1.0 columns are the read-back of release 1.0, with
ideal clocks in the wrapper.

=====================  =========  =========  ===============  =========  =========  ================
Port group             Setup 1.0  Setup now  Setup port now   Hold 1.0   Hold now   Hold port now
=====================  =========  =========  ===============  =========  =========  ================
demapper inputs        +0.459     +0.007     dm1_byte_first   +0.103     -0.003     dm3_err_first
``dmN_byte_ready``     +0.349     -0.049     dm0_byte_ready   +0.150     -0.026     dm2_byte_ready
framer outputs         +0.133     -0.103     fr_data[2]       +0.145     -0.034     fr_data[12]
``fr_ready``           +0.450     +0.017     fr_ready         +0.110     -0.008     fr_ready (flat)
APB inputs             +0.591     +0.001     apb_paddr[7]     +0.120     -0.001     apb_pwdata[24]
APB outputs            +0.119     -0.038     apb_pslverr      +0.045     -0.020     apb_prdata[30]
scan inputs            +0.596     +0.004     scan_in[7]       +0.100     +0.005     scan_in[17]
scan and BIST outputs  +0.327     +0.009     scan_out[5]      +0.145     -0.019     scan_out[19]
=====================  =========  =========  ===============  =========  =========  ================

Top, scan shift mode, read back for the first time. Setup slacks are those of a
40 ns period, and every difference equals the functional one at the same port.

=====================  ==========  ===========  ==========  ======  ========  ==========
Port group             Setup view  Setup s.-o.  Difference  Hold    Hold      Difference
                                                            view    s.-o.
=====================  ==========  ===========  ==========  ======  ========  ==========
demapper inputs        33.425      33.418       +0.007      0.142   0.145     -0.003
``dmN_byte_ready``     34.660      34.709       -0.049      0.300   0.326     -0.026
framer outputs         34.115      34.218       -0.103      0.137   0.172     -0.034
``fr_ready``           32.373      32.356       +0.017      0.328   0.335     -0.008
APB inputs             22.131      22.129       +0.001      0.163   0.164     -0.001
APB outputs            29.892      29.930       -0.038      0.133   0.153     -0.020
scan inputs            33.163      33.159       +0.004      0.192   0.187     +0.005
scan and BIST outputs  33.516      33.507       +0.009      0.162   0.181     -0.019
=====================  ==========  ===========  ==========  ======  ========  ==========

Partition, functional mode, against the partition's own sign-off, read back
for the first time.

=====================  ==========  ===========  ==========  ======  ======  ==========
Port group             Setup view  Setup s.-o.  Difference  Hold    Hold    Difference
                                                            view    s.-o.
=====================  ==========  ===========  ==========  ======  ======  ==========
byte inputs            2.497       2.474        +0.023      0.085   0.096   -0.011
``in_ready``           2.600       2.657        -0.057      0.210   0.215   -0.005
verdict inputs         2.554       2.531        +0.022      0.096   0.107   -0.011
decoded outputs        2.225       2.265        -0.040      0.230   0.234   -0.004
``out_ready``          1.739       1.716        +0.023      0.114   0.125   -0.011
configuration inputs   2.468       2.444        +0.024      0.081   0.092   -0.011
event outputs          2.721       2.784        -0.063      0.137   0.146   -0.008
scan inputs            2.187       2.192        -0.005      0.077   0.077   -0.000
scan and BIST outputs  1.932       1.958        -0.026      0.249   0.252   -0.003
=====================  ==========  ===========  ==========  ======  ======  ==========

No group is more optimistic than sign-off by more than 0.024 ns.

What remains
------------

To separate the parasitics from the budget convention, the 1.0 views were also
read back with the convention above against the 1.0 sign-off reports. They
were still 0.08 to 0.40 ns optimistic at setup (``dmN_byte_ready`` +0.403, APB
inputs +0.369, scan outputs +0.383) and up to 0.14 ns at hold, and pessimistic
by similar amounts elsewhere, so the parasitics alone moved the block's clock
latency inside the arcs by several tenths of a nanosecond.

With the new views, inputs are within +0.024 ns at setup and +0.005 ns at hold.
Outputs read up to 0.103 ns pessimistic at setup and 0.034 ns at hold. For an
output, sign-off's launching register and its reference register share part of
their clock path, and sign-off removes the derate on that shared part (clock
reconvergence pessimism removal). The view hides both clock paths inside one
arc, so it cannot take that credit, and the amount depends on where the two
paths part in the tree.

Sign-off's report lists only the worst path of each endpoint, so a port whose
paths are never the worst at their endpoints has no figure there. In this
layout that is the hold of ``fr_ready``, whose endpoints in ``u_merge`` have
worse hold paths from other registers. For such a group the read-back takes
the port's worst slack from the flat timing of the same layout instead, which
reads sign-off's parasitics and counts the budgets from the same reference
registers (``ports.txt`` of each ``make flat-timing`` session). The table marks
those figures with "flat". The flat hold of ``fr_ready`` at the fast corner is
0.335 ns, and the view's 0.328 ns is 0.008 ns pessimistic against it.
Since release 1.3 sign-off lists a hold path at ``fr_ready``, so no group of
the top's ``func`` views falls back to flat timing, and the bad input of the
flat comparison takes ``fr_ready``'s paths out of a copy of sign-off's
reports to reach it.

Failure on bad inputs
---------------------

``make views-check-tests`` runs each check of the views on a bad input, and
each must fail with its own message.

=============================  ======================================================================  =================================================================
Check                          Bad input in ``tests/cases/``                                           Message
=============================  ======================================================================  =================================================================
read-back, pins of both views  ``views_lef_without_pin.sed``, the top's LEF without ``scan_in[19]``    pins only in the Liberty: scan_in[19]
read-back, port groups         ``views_boundary_no_apb.sdc``, no APB budgets                           no max path for the port group apb_inputs
read-back, tolerance           ``views_boundary_loose_framer.sed``, framer output budget 4.0 ns        FAULT framer_outputs max: the view at fr_data[2] is 0.597 ns more
                                                                                                       optimistic than sign-off, over the tolerance of 0.050 ns
read-back, flat reference      no flat timing of the layout                                            views: missing flat timing .../func_slow/ports.txt
read-back, flat tolerance      ``views_flat_fr_ready_low.awk``, flat hold of ``fr_ready`` 0.1 ns       FAULT framer_ready min: the view at fr_ready is 0.073 ns more
                               below the layout's (release 1.4 and before: set to 0.1 ns), with        optimistic than flat timing, over the tolerance of 0.050 ns
                               ``views_signoff_no_fr_ready.sed`` on a copy of sign-off's reports       (release 1.4)
LEF report, notch              ``views_lef_notch_blocked.sed``, a Metal3 obstruction in the notch      10000.000 um2 of obstructions on Metal3 lie in the notch
LEF report, taps               ``views_taps_shifted.toml``, one VDD source 32 um east of its tap       the sign-off source VDD on TopMetal2 at (864, 3208) is on 0 pins
GDS check, extent              the partition's GDS against the top's die                               the bounding box of rsd_line is (0,0;1618.56,1020.6), not the die
=============================  ======================================================================  =================================================================

Antenna areas of the abstracts
------------------------------

``make views-lef`` holds each pin's total gate and diffusion areas and its
partial metal by layer to the routed DEF, at both levels from release 1.3 (the
top's LEF had this read-back from commit 383785d). The partition's abstract
left out two totals. It skipped the clock net, whose net type is not a signal,
and it took the pin of each antenna diode for a gate without gate area. It now
sums both totals over every pin of a net, as the top's abstract does.

==========  ====================================  ===========  ======================  ================
Level       Layout                                Pins held    Gate, diffusion areas   Partial metal
==========  ====================================  ===========  ======================  ================
rsd_line    release 1.2, old abstract             106          11 faults               177 match
rsd_line    release 1.2, commit c7d4301           106          76 and 39, all match    177 match
rsd_top     top laid out again at commit 31e09f6  308          183 and 308, all match  499 match
==========  ====================================  ===========  ======================  ================

The eleven faults of the old abstract were ``clk`` without its 0.7254 um2 of
gate area and the nine inputs with a diode without their 2.0154 um2 of
diffusion (``cfg_parity[2]`` to ``[4]``, ``scan_in[0]`` to ``[3]``,
``vd_symbol[4]``, ``vd_valid``)::

    FAULT rsd_line: input pin clk has no gate area
    FAULT rsd_line: pin scan_in[0] has diffusion area 0 um2, the routed layout 2.0154

``make views-lef-check-tests`` (run by ``views-check-tests``) sees the
read-back fail on four abstracts with one area removed:

===========================  ===================================================  ==========================================================
Level                        Bad input in ``tests/cases/``                        Message
===========================  ===================================================  ==========================================================
rsd_top                      ``views_lef_no_gate_area.sed``                       input pin apb_paddr[0] has no gate area
rsd_top                      ``views_lef_no_partial_metal.sed``                   pin apb_paddr[0] has 0 um2 of partial metal on Metal3
rsd_line                     ``views_lef_line_no_clock_gate.sed``                 input pin clk has no gate area
rsd_line                     ``views_lef_line_no_diode_diffusion.sed``            pin scan_in[0] has diffusion area 0 um2, the routed layout
                                                                                  2.0154
===========================  ===================================================  ==========================================================

The read-back of the timing views (``views-readback``) was not run again on
branch ``r13-antenna``, since the abstracts' text changed and their timing
did not.

What was not checked
--------------------

The typical views, and the top's views in BIST mode (none is written), were not
read back. The partition's views serve every mode but were compared with its
functional sign-off only. The wrapper has no wires, and its drivers and loads
are those of the boundary constraints (``sg13g2_buf_4``, 10 fF).
``views-readback`` refuses sign-off reports older than the routed level, and
flat timing older than the routed top, so it fails until both have run on the
current layout.
