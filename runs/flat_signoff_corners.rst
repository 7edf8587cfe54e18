Flat timing on sign-off's parasitics
=====================================

``make flat-timing`` links the top's routed netlist over the partition's, so
that all four copies of ``rsd_line`` are timed gate by gate, and times every
mode at the slow and fast corners in a session of its own. Until release 1.0
it read the SPEF that the flow's own extraction wrote, once for both corners.
That extraction uses a tenth of the technology LEF's cut resistances and no
capacitance spread, so the slow corner was timed with too little wire delay
and the fast corner with too much.

Flat timing now reads, at each corner, the SPEF that each level's sign-off run
extracted from the same layout: ``parasitics/slow_1p08V_125C.spef`` and
``parasitics/fast_1p32V_m40C.spef`` of the top's run, and the partition's
under each of ``u_line0`` to ``u_line3`` (``read_spef -path``). These carry the
technology LEF's cut resistances and the capacitance scaled by 1.12 at slow and
0.88 at fast. A SPEF older than its level's routed DEF fails the run. Each
session times with on-chip variation, the constraints' 5% derates, propagated
clocks and recovery, removal and clock-gating checks, reads the constraints
behind the built trees, and reads the parasitics again after the constraints,
as sign-off does. The checks are unchanged: every loaded net annotated,
``check_setup`` clean, and no negative setup or hold slack. Each session also
writes every port's worst setup and hold slack (``ports.txt``), which the
views' read-back takes where sign-off's report lists no path of a port.

Results
-------

The figures were first taken in a working build after commit aa5bfd5, with
the partition as released (50180a6) and the top routed again on the
partition's new views, and the ``make signoff`` of release 1.1 (commit
f4153db, from a clean checkout) gave the same figures on the SPEF of its whole
sign-off runs. The 1.0 figures are those of the release run, on the flow's
extraction. Slacks in ns.

==========  ==========  ==========  ==========  ==========
Mode and    Setup WNS   Setup WNS   Hold WNS    Hold WNS
corner      1.0         now         1.0         now
==========  ==========  ==========  ==========  ==========
func slow   +1.163      +0.877      +0.205      +0.234
shift slow  +3.776      +3.826      +0.205      +0.234
bist slow   +1.163      +0.877      +0.205      +0.234
func fast   +3.034      +2.700      +0.060      +0.033
shift fast  +6.505      +6.602      +0.060      +0.033
bist fast   +3.034      +2.700      +0.060      +0.033
==========  ==========  ==========  ==========  ==========

TNS is 0 and no endpoint fails in any session. Every loaded net is annotated
(80 drivers without a load carry no parasitics), and ``check_setup`` finds no
problem. The summary's last line::

   PASS: every mode and corner meets setup and hold, fully annotated and constrained

The worst setup path is the top's own, the read of ``u_detect2``'s reference
memory into its capture flop (+0.877 ns, the same as sign-off's +0.878 ns on
the partition's views). The worst hold path is the partition's own, the BIST
address of ``u_line1``'s bank 0 (+0.033 ns, the partition's sign-off gives
+0.033 ns). Across the partition boundary, at the slow corner:

==============================  ==========  ==========
Boundary path                   1.0         now
==============================  ==========  ==========
top into partition, setup       +4.884      +4.642
top into partition, hold        +0.913      +1.087
partition into top, setup       +3.424      +3.855
partition into top, hold        +0.939      +0.641
==============================  ==========  ==========

At the fast corner the boundary hold slacks are +0.315 ns into and +0.258 ns
out of the partitions. The mean clock latency of the partitions' registers is
0.149 ns below the top's at slow (2.381 against 2.529 ns) and 0.026 ns below at
fast. No ECO was needed.

``make flat-check-tests`` passes: each of its five bad inputs fails the run
with its own fault (a short period, a missing top SPEF, a partition SPEF
without one inner net, no bound on the asynchronous inputs, and a top SPEF
older than the routed top). The annotation case now drops the partition's
first net without a port, since a port's net is driven from the top and the
top's parasitics annotate its driver.

What was not checked
--------------------

The typical corner is not timed flat.
