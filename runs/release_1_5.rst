Release 1.5
===========

Release 1.5 lays out the partition with the clock gates of design review row
H30 (the configuration registers, the constants derived from them and the
BIST controller, ``runs/clock_gating_groups.rst``), and the top again on the
new partition's views. The partition keeps its frozen outline, which its
floorplan now fixes instead of sizing it from the synthesized area (H31). The
top's RTL, floorplan, constraints and layout scripts are those of release 1.4.

A clean clone of commit 9e281e8, with ``build/`` a link to an empty folder and
the lock folder beside the checkout, ran ``make signoff`` on four layout
threads and eight sign-off jobs, and ``signoff run --release`` followed at
each level once its ``make signoff`` verdict was in. The routed DEF of both
levels is byte for byte that of the working build from which
``runs/signoff.csv`` was recorded.

The partition is signed off. The top is not: its ``make signoff`` run is
SIGNOFF OPEN with ``drc`` open only on the six density rules of the windows
across the notch, the ``tool:`` rows of ``signoff/pending``, tried again in
this release with the same result, and its ``--release`` run fails on those
rules. ``make signoff`` exited 2 on two of the project's own bad-input tests,
described under Open, and the top's global route misses the congestion goal
that release 1.4 met (``runs/top_congestion_1_5.rst``).

Verdicts
--------

==================================  ====================================  ==========================================
Run                                 ``rsd_line``                          ``rsd_top``
==================================  ====================================  ==========================================
``make signoff`` at 9e281e8         SIGNOFF PASS, 30 passed               SIGNOFF OPEN, 30 passed, open ``drc``
                                                                          (six density rules, 34 markers)
``signoff run --release``           SIGNOFF PASS, 30 passed,              SIGNOFF FAIL, 30 passed, failed ``drc``
                                    12 minutes                            (the same six rules), 56 minutes
own scripts at 9e281e8              every layout check and script         (the own scripts cover both levels)
                                    passed; every bad-input test
                                    failed as it must but the top's
                                    antenna strip of ``make
                                    antenna-check-tests`` and the flat
                                    hold at ``fr_ready`` of ``make
                                    views-check-tests``
``make density-windows``            (top only)                            PASS, 12 windows across the notch
                                                                          within every limit, 34 markers all
                                                                          on those windows
==================================  ====================================  ==========================================

``runs/signoff.csv`` was renewed in the release commit from a whole
``--record`` run of the partition and ``--record`` runs of the top's size,
placement, routing, slack, constrained, exceptions, bench and power groups on
the working build, and the record check of both release runs passed.

Steps and times
---------------

The run logs its steps without times; these come from the release script's
own record of the verdicts.

=========================================  ===========  ===========
Step                                       Start        Minutes
=========================================  ===========  ===========
``make signoff``: partition synthesis,     08:36        28
layout, fill and sign-off, with the top's
synthesis and layout beside it
top sign-off, ``drc`` with the extra       after the    3,448 s for
rules and density                          top's fill   ``drc``
partition ``--release``                    09:04        12
top ``--release``                          10:01        56
own scripts and bad inputs, after the      10:01        73
top's sign-off, beside its ``--release``
=========================================  ===========  ===========

``make signoff`` took 157 minutes in all (release 1.4: 159) and ended with exit
2, naming ``views-check-tests`` and ``antenna-check-tests``.

Before and after
----------------

The before column is release 1.4 (commit ac7aa5c), the after column the clean
build of 9e281e8. Power is the grid report's count of the peak workload over
the testbench's window of 19,425 ns, with sign-off's ``power`` beside it.

=========================================  ===================  ===================
Figure                                     Release 1.4          Release 1.5
=========================================  ===================  ===================
partition flops on the free-running clock  288 of 2,810         127 of 2,815
(synthesis)
partition flops behind a clock gate        2,522 of 2,810       2,688 of 2,815
(routed, ``make clock-gating``)            (89.8%), 50 gates    (95.5%), 54 gates
partition cells after synthesis / placed   20,552 / 23,956      20,706 / 24,189
partition cell area (sign-off)             385,827 um2          389,249 um2
partition die                              1,618.56 x 1,020.60  1,618.56 x 1,020.60
                                           um                   um (53.0% of the
                                                                core synthesized)
partition hold cells (clock tree, ECO)     161 + 4              236 + 3
top hold cells (clock tree, global         535 + 85 + 3         353 + 85 + 3
route, ECO)
top cells after synthesis / placed         16,452 / 23,872      16,396 / 24,045
top cell area (sign-off)                   579,060 um2          583,417 um2
top global route: edges over, tightest     0 edges, 100%        1 edge (Metal4),
area                                                            107%
top global route wire                      2,932,624 um         2,937,348 um
partition global route: edges over,        1 edge, 89%          0 edges, 92%
tightest area
setup, slow, ``func`` and ``bist``         +1.328 / +1.307 ns   +1.326 / +1.315 ns
(partition / top)
setup, slow, ``shift`` and ``capture``     +29.001 / +2.630 ns  +29.360 / +3.246 ns
(partition / top)
hold, fast, every mode (partition / top)   +0.028 / +0.046 ns   +0.032 / +0.036 ns
flat, setup slow / hold fast, ``func``     +1.305 / +0.028 ns   +1.313 / +0.031 ns
flat, ``shift`` and ``capture`` setup      +2.629 ns            +3.246 ns
flat with the fill, setup / hold           +1.218 / +0.039 ns   +1.268 / +0.029 ns
partition clock skew / slew at typical     0.160 ns / 105.3 ps  0.120 ns / 109.9 ps
top clock skew / slew at typical           0.328 ns / 126.3 ps  0.257 ns / 128.9 ps
peak power, typical, chip (grid report)    190.91 mW            188.98 mW
peak power, fast, chip (grid report)       239.89 mW            237.53 mW
peak power, typical, a partition / the     42.57 / 20.25 mW     42.28 / 19.52 mW
top's own (grid report, ``u_line0``)
sign-off ``power``, partition / top        11.87 / 60.24 mW     11.06 / 56.74 mW
static drop at 1.25 x peak, worst total    1.18% (VSS)          1.19% (VSS, ``u_line3``)
top's drop against its 1.25% share         1.03%                1.02%
current density, highest of 70% limit      36.1%                47.4% (a partition's
                                                                VDD Metal1 rail)
power in scan shift, fast                  171.4 mW             169.8 mW
global Activ                               36.53%               36.57%
kit antenna deck, partition / top          0 / 0 markers        0 / 0 markers
views against sign-off, most optimistic    +0.007 / +0.016 ns   +0.013 / +0.004 ns
setup / hold
=========================================  ===================  ===================

The top's worst setup path at slow still runs from a detector macro's read pin
straight into its capture register (+1.315 ns). In flat timing the worst path
into a partition is new: from the top's shadow register
``u_regs.g_shadow[1].shadow_q[4]`` through ``u_line1``'s configuration
compare to the enable of its new gate ``u_cfg_cg`` (+2.330 ns at slow, with
the partition's clock 1.032 ns later than the top's).

Power
-----

Release 1.3 listed 4.77 mW of savings and the clock gates of H30 were listed
at 2.24 mW for the chip before any layout (``runs/clock_gating_groups.rst``),
7.01 mW in all. Against release 1.2's 196.22 mW, the peak workload's power at
the typical corner by the grid report's count is now 7.24 mW lower (188.98
mW), 1.03 times the listed sum, within a tenth, and it did not rise. The parts
of this release's fall of 1.93 mW against release 1.4 are not those listed:

* The partitions fell by 1.19 mW (0.29 mW each against 0.56 listed). The 166
  flops behind the new gates draw 404 uW less in each partition, as listed,
  but the rebuilt clock tree gave back only 40 uW of the 178 uW listed for its
  leaves, and the other registers and the logic drew 75 and 54 uW more, which
  was not listed and whose cause was not established (record Clock gates for
  the configuration, derived constants and BIST, section Measured in release
  1.5).
* The top's own power fell by 0.73 mW (20.25 to 19.52 mW), in its logic at the
  new placement and repair, which release 1.5 did not list. It gives back
  release 1.4's rise of 0.63 mW.

So the goal's sum is met with a part that was not listed, and the gates saved
half of what was listed for them.

Gate simulation with delays
---------------------------

All six timed runs pass, and no timing check fired in any of them: BIST,
shift and capture at the slow and at the fast corner (release 1.4 counted 864
violations in shift and 41,034 in capture at the fast corner apart, all at a
scan flop's D pin while it takes its scan input). The capture test compared
64,304 unloaded bits with the run without delays at both corners, with 368
unknown and 1,808 macro read bits masked.

Open
----

* ``make antenna-check-tests`` failed on one bad input. The top's case put a
  strip on the Metal3 pin of ``apb_paddr[1]``, and in the new layout that net
  climbs to Metal4 before its gate, so the deck never joins the strip to a
  gate and passed the strip. Commit 7478358 takes the pin from each layout's
  routed DEF: the case keeps its pin where the net stays on the pin's layer
  and below, else takes the first such input with the case's prefix, and a
  pin choice with no such input fails. ``make antenna-check-tests`` with that
  change on the release build took ``apb_paddr[9]``, and the deck failed the
  strip with 10 markers in five rules, Ant.e_Metal3 among them; the
  partition's strip failed with 8 markers, and all nine bad inputs failed, as
  they must. ``make signoff`` was not run again after the two mends.
* ``make views-check-tests`` failed on one bad input. The case set flat
  timing's hold at ``fr_ready`` to 0.1 ns and expected the read-back to find
  the view more than 0.05 ns optimistic there. In this layout flat timing
  gives 0.131 ns and the view 0.131 ns, so 0.1 ns lay within the tolerance
  and the read-back passed. Commit fbaebe3 lowers the layout's own figure by
  0.1 ns instead. ``make views-check-tests`` with that change on the release
  build: the case fails with the view 0.100 ns more optimistic than flat
  timing, and all thirteen bad inputs fail, as they must.
* The top's tightest global-route area is 107% with one Metal4 gcell edge one
  track over, against the goal of 100% and none over that release 1.4 met
  (``runs/top_congestion_1_5.rst``).
* The six density ``tool:`` rows of the top, as in releases 1.2 to 1.4.
* The partition's hold cells rose from 165 to 239: 131 sit before the banks'
  write data (98 before), 18 before the codeword buffer's addresses (2), and
  42 before the configuration registers' inputs (19), whose clock now comes
  through ``u_cfg_cg``.

Not run
-------

``make power-attribution`` against release 1.4 stopped on the five registers
that are new in this release, so the registers' and the logic's rise in the
partition is not split by mechanism. ``make gating-proof`` was not run again;
its comparison with the RTL before the gates stays without an answer, and its
invariants passed on the same RTL. ``make recovery`` was not run on the
release build; the per-instance power above comes from ``make recovery-power``
on the working build, whose routed DEF is byte for byte the release's.
