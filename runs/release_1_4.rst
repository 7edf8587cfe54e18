Release 1.4
===========

Release 1.4 lays the top out again to bring its tightest global-route area to
the goal of 100% of what detailed routing can fill. The RTL, the partition's
layout, the outline, the constraints and every target are those of release
1.3. The capture channels between facing macros each take one more gcell row
from the gaps beside the macros, the registers that drive the configuration
pins of ``u_line1`` and ``u_line2`` stand beside the top macro so that their
nets cross over it, the strips beside the macro column hold no cells, and the
repeaters of nets that only pass the channels move out of them after the
clock tree stage (``runs/top_congestion_1_4.rst``). A clean clone of commit
ac7aa5c, with ``build/`` a link to an empty folder and the lock folder beside
the checkout, ran ``make signoff`` in 159 minutes on four layout threads and
eight sign-off jobs, and ``signoff run --release`` followed at each level once
its ``make signoff`` verdict was in.

The partition is signed off, and its routed DEF is byte for byte that of
release 1.3. The top is not signed off: its ``make signoff`` run is SIGNOFF
OPEN with ``drc`` open only on the six density rules of the windows across the
notch, the ``tool:`` rows of ``signoff/pending``, and its ``--release`` run
fails on those rules. ``make signoff`` exited 2 on one of the project's own
bad-input tests, described under Open.

Verdicts
--------

==================================  ====================================  ==========================================
Run                                 ``rsd_line``                          ``rsd_top``
==================================  ====================================  ==========================================
``make signoff`` at ac7aa5c         SIGNOFF PASS, 30 passed               SIGNOFF OPEN, 30 passed, open ``drc``
                                                                          (six density rules, 33 markers)
``signoff run --release``           SIGNOFF PASS, 30 passed,              SIGNOFF FAIL, 30 passed, failed ``drc``
                                    13 minutes                            (the same six rules), 54 minutes
own scripts at ac7aa5c              every layout check and script         (the own scripts cover both levels)
                                    passed; every bad-input test
                                    failed as it must but the late
                                    clock buffer of ``make
                                    gate-check-tests``
``make density-windows``            (top only)                            PASS, 12 windows across the notch
                                                                          within every limit, 33 markers all
                                                                          on those windows
==================================  ====================================  ==========================================

``runs/signoff.csv`` was renewed in the release commit from ``--record`` runs
of the top's size, placement, routing, slack, constrained, exceptions, bench
and power groups on a working build whose routed DEF is byte for byte the
release's, and the record check of both release runs passed.

Steps and times
---------------

=========================================  ===========  ===========
Step                                       Start        Minutes
=========================================  ===========  ===========
partition synthesis, layout to GDS with    03:27        3
the hold ECO
partition fill                             03:30        7
partition sign-off                         03:37        20
top synthesis, layout with the hold ECO    03:30        27
(10), fill, beside the partition's
sign-off
partition ``--release``                    03:57        13
top sign-off, ``drc`` with the extra       03:57        57
rules and density 3,382 s
layout checks and their bad inputs         03:57        46
(antenna deck 577 and 1,217 s), beside
the top's sign-off
top ``--release``                          04:54        54
own scripts reading sign-off's results     04:54        73
and their bad inputs, beside the top's
``--release``
=========================================  ===========  ===========

``make signoff`` took 159 minutes in all (release 1.3: 141) and ended with exit
2, naming ``gate-check-tests``.

Before and after
----------------

The before column is release 1.3 (commit 60db6b3), the after column the clean
build of ac7aa5c. Power is the grid report's count of the peak workload over
the testbench's window of 19,425 ns, with sign-off's ``power`` beside it. The
classes and cells come from ``make recovery`` on each build.

=========================================  ===================  ===================
Figure                                     Release 1.3          Release 1.4
=========================================  ===================  ===================
top global route: edges over, tightest     0 edges, 110%        0 edges, 100%
area, die above 100%                       (0.2%)               (0.0%)
top global route wire                      2,935,598 um         2,932,624 um
top signal wire (sign-off)                 2.40 m               2.40 m
setup, slow, ``func`` and ``bist``         +1.328 / +1.232 ns   +1.328 / +1.307 ns
(partition / top)
setup, slow, ``shift`` and ``capture``     +29.001 / +3.147 ns  +29.001 / +2.630 ns
(partition / top)
hold, fast, every mode (partition / top)   +0.028 / +0.038 ns   +0.028 / +0.046 ns
capture reset removal at fast, top         +0.053 ns            +0.119 ns
flat, setup slow / hold fast, ``func``     +1.231 / +0.028 ns   +1.305 / +0.028 ns
flat, ``shift`` and ``capture`` setup      +3.145 ns            +2.629 ns
flat with the fill, setup / hold           +1.208 / +0.029 ns   +1.218 / +0.039 ns
top clock skew / slew at typical           0.255 ns / 128.3 ps  0.328 ns / 126.3 ps
top hold cells (clock tree, global         457 + 173 + 1        535 + 85 + 3
route, ECO)
top cells: logic / registers / clock tree  9,081 / 6,495 /      9,074 / 6,495 /
                                           1,493                1,441
top setup repair / capacitance, slew,      4,042 / 458 / 629    3,716 / 639 / 631
fanout buffers / antenna diodes
top cell area (sign-off)                   580,113 um2          579,060 um2
peak power, typical, chip (grid report)    190.28 mW            190.91 mW
peak power, fast, chip (grid report)       239.13 mW            239.89 mW
top own, typical: clock network /          3.80 / 4.95 /        3.83 / 5.02 /
registers / logic / hold / macros          2.51 / 0.08 /        3.04 / 0.09 /
                                           8.27 mW              8.27 mW
sign-off ``power``, partition / top        11.87 / 60.09 mW     11.87 / 60.24 mW
static drop at 1.25 x peak, worst total    1.18% (VSS)          1.18% (VSS)
top's drop against its 1.25% share         1.03%                1.03%
current density, highest of 70% limit      36.1%                36.1%
power in scan shift, fast                  171.4 mW             171.4 mW
global Activ                               36.36%               36.53%
kit antenna deck, partition / top          0 / 0 markers        0 / 0 markers
=========================================  ===================  ===================

The top's worst setup path at slow runs from
``u_detect3.u_ref.u_macro/A_DOUT[47]`` straight into its capture register
``u_detect3.u_ref.rdata[47]`` on a net of 13.2 fF (+1.307 ns). The worst hold
at fast is a scan path inside a detector, ``u_detect1.ready`` to the scan
input of ``u_detect1.tone[0]`` (+0.046 ns). Scan shift and capture are
limited by the path from ``u_regs.snap_clear`` to a line counter
(+2.630 ns in a 40 ns period).

Power
-----

Release 1.4 lists no saving, and its peak workload power rose by 0.63 mW
(0.33%) at the typical corner, all of it in the top's own logic. Per
instance, against release 1.3's ``make recovery``, the setup repair buffers
draw 0.33 mW more (3,716 buffers against 4,042, but more of them on busy
select nets of the top's unnamed logic, the highest 25.6 uW each), and the
top's unnamed logic itself 0.20 mW more at its new placement. Sign-off's
``power`` of the top rose by 0.15 mW. The peak power stays 5.31 mW below
release 1.2's 196.22 mW, 1.11 times the 4.77 mW that release 1.3 listed.

Gate simulation with delays
---------------------------

All six timed runs pass. At the slow corner no timing check fired in BIST,
shift or capture (release 1.3: 6,768 in shift and 322,221 in capture, all at a
scan flop's D pin in shift). At the fast corner 864 violations in shift and
41,034 in capture, all at a scan flop's D pin while it takes its scan input,
are counted apart as before. The capture test compared 64,304 unloaded bits
with the run without delays at both corners, with 768 unknown and 1,408 macro
read bits masked.

Open
----

* ``make gate-check-tests`` failed on one bad input. The late clock buffer
  case named ``clkbuf_leaf_85_clk``, which the clock tree of the new layout
  does not have, and the check stopped since the edit changed nothing in the
  SDF, which is the failure the check must give for a stale bad input. The
  case now takes the leaf buffer of ``clk`` with the most flops from each
  layout's SDF (``tests/gate/late_clock.py``, commit 62d362d). ``make
  gate-check-tests`` with that change on the release build picked
  ``clkbuf_leaf_46_clk`` (8 flops), and the capture test with delays failed on
  it with 1,868 unloaded bits differing from the run without delays. All
  fifteen bad inputs failed their checks, as they must. ``make signoff`` was
  not run again after the change.
* The six density ``tool:`` rows of the top, as in releases 1.2 and 1.3.
* The peak power's rise of 0.63 mW against release 1.3, and the fall against
  release 1.2 at 1.11 times the listed savings.

Not run
-------

The partition was not laid out again, since its inputs did not change, and
its sign-off figures are those of release 1.3 on the same layout. No RTL
changed, so no mutant run was needed for this release.
