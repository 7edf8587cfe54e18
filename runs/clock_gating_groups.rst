Clock gates on the configuration, derived constants and BIST controller
=======================================================================

Cause
-----

In release 1.3, 288 of the partition's 2,810 flops take the free-running clock
(``runs/clock_tree_power.rst``). Three groups among them hold their value
through the peak workload but load in every cycle: the configuration
registers at the pins (44 flops, loaded from ``cfg_*`` and ``mbist_en``), the
constants derived from them in ``u_dil`` and ``u_decoder`` (85 flops, loaded
from the configuration registers) and the BIST controller ``u_mbist`` (37
flops, cleared in every cycle while ``bist_mode`` is low). No enable existed in
the RTL for synthesis to find.

Fix
---

Each group now sits behind an ``rsd_cg`` gate with ``test_mode`` as its test
enable. ``u_cfg_cg`` opens when a ``cfg_*`` pin or ``mbist_en`` differs from
its register. ``u_dil.u_derive_cg`` and ``u_decoder.u_derive_cg`` open while
``settle_count`` is not zero. That counter is set to 3 by reset and by every
configuration load, because ``latency`` and ``block_step`` are three registers
from ``depth`` and ``ileave`` (``span_low``, then ``span``, then the two).
``u_mbist_cg`` opens while ``bist_mode`` is high and while ``bist_tail`` runs
down from 4 after it falls. The controller clears its state at the first of
those edges, ``out_addr``, ``out_value`` and ``read_1`` follow at the second,
``expect_1`` and ``read_2`` at the third and ``expect_2`` at the fourth. The
reset synchronizer stays on the free-running clock, and the top's RTL and
``rsd_mbist`` are unchanged.

Proofs
------

``make gating-proof`` runs two proofs, both from reset with every input free,
``test_mode`` included:

* The gate invariants (``flow/gating/gate_lemmas.sv``) state, stage by stage
  as the counters run down, that a closed gate holds exactly the value its
  registers would load: the configuration pins equal their registers while
  ``u_cfg_cg`` is closed, ``span_low``, ``span_high``, ``last_column``,
  ``bank_bit`` and the decoder's ``length`` and ``parity`` match the
  configuration from ``settle_count`` 2 down, ``span`` from 1 and ``latency``
  and ``block_step`` at 0, and ``u_mbist`` reaches idle in four steps once
  ``bist_tail`` is 3 or less with ``bist_mode`` low. SBY's k-induction on
  Yices proves them at a depth of 4 in 13 s at commit a90c892.
* The sequential comparison of the partition against 22305de
  (``flow/mutants/prove.py --reference``) holds ``rst_n`` low in the first
  cycle and compares every port and every macro pin in every cycle. The
  solver, syndrome, Chien, codeword buffer and tag units, which the change
  leaves as they are, are cut out, so their inputs are compared as well, and
  the macros are black boxes. The engine's own correspondence pass left the
  miter undecided after 900 s, and its bounded search reached 8 cycles (frame
  9 did not finish). Held constants equal the recomputed ones only five edges
  into an induction, and each step compares the interleaver products over
  every depth and length, so a correspondence pass of five frames with 20,000
  conflicts a call now runs first. In a run on the miter of the first
  comparison, written again with its names kept, that pass reduced all 1,522
  flip-flops and the miter was proved equal in 1,357 s of CPU. The run of
  ``make gating-proof`` with the sources of commit 60b98fb and a limit of
  2,400 s was still in that pass after 35 minutes of CPU and gave no answer.
* With the limit raised to 3,600 s, ``make gating-proof`` ran again at commit
  b8b4ed5 on one thread. The invariants passed again (13 s). The comparison
  gave no answer. The engine was stopped at its CPU limit after 3,659 s,
  still in the correspondence pass, and the make run ended with exit 2 after
  3,680 s::

      prove: UNDECIDED after 3659.3 s CPU, 124 MB (exit 137)
      make: *** [flow/gating/gating.mk:27: gating-proof] Error 2

The comparison with 22305de is therefore not passed by the make target. It
was proved only in the earlier run on the miter written again with its names
kept. The make target's passing proof is that of the gates' invariants.

``make gating-proof-check-tests`` applies ``tests/cases/gating_settle_short``
(the counter set to 2) and ``gating_bist_tail_short`` (the tail set to 3).
Each breaks an invariant in the base case, so the proof fails on a reachable
trace. The comparison reports the short counter as differing in cycle 7:
``u_tag.read_ahead`` and ``u_tag.read_position`` take a ``latency`` that was
never updated (753 s of CPU in ``make gating-proof-check-tests``).

Sign-off function checks
------------------------

``signoff run signoff/rsd_line.toml --only design,bench,coverage,mutants`` and
the same for ``rsd_top``, at commit 20842f1 with ``-j 4``:

=======  ========  ===========================  ==========================  ==========================
Level    Bench     Coverage, lines / branches   Mutants, all modules        Mutants, control logic
=======  ========  ===========================  ==========================  ==========================
line     15 of 15  100 % / 100 %                30 of 30 (1 equivalent)     18 of 20 (2 set aside)
top      16 of 16  100 % / 100 %                26 of 30                    17 of 20
=======  ========  ===========================  ==========================  ==========================

No mutant survives that did not survive in release 1.3. The partition's
survivors are 96 (``u_decoder.enable`` stuck at 1 in ``running & enable``) and
109 (``u_decoder.running`` never reset), and the top's are 2, 14, 19, 20, 90,
102 and 106, the same changes as before at shifted line numbers. The top's
draw is unchanged. In the partition's draw of all modules, two mutants of the
configuration registers (``ileave[4]`` inverted, ``u_decoder.parity[4]``
stuck at 0), both caught before, gave way to ``'live & room'`` inverted in
``u_decoder.cw_ready`` and ``u_dil.group_data[19]`` stuck at 0, both caught.

Flops on the free-running clock
-------------------------------

``make line-ungated-flops`` counts, in the synthesized netlist, the flops
whose clock pin is not on a clock gate's output:

==============================  ===========  ==============
Figure                          22305de      a90c892
==============================  ===========  ==============
flops                           2,810        2,815
on the free-running clock       288          127
clock gates                     50           54
cells after synthesis           20,556       20,710
worst slack after synthesis     +0.473 ns    -0.090 ns
==============================  ===========  ==============

The 161 fewer are the 166 gated flops less the two new counters (5 flops).
Synthesis times with ideal clocks and wires by fan-out. Its worst path after
the change runs from ``u_decoder.u_kes.state[1]`` to
``u_decoder.u_kes.bpoly[0][4]``, which the change does not touch, and moved
with the mapping of the solver.

Expected saving, listed before layout
-------------------------------------

No layout of these gates had been made when this listing was written. It is
taken from the release 1.3 build (commit 60db6b3) at the peak workload and
the typical corner, over the workload window of 34,684 to 54,109 ns, by ``make
gating-saving GATING_SAVING_BEFORE=<release 1.3 build>`` at commit f7e7ef0.
The script finds the flops behind the four new gates in this branch's
synthesized netlist, the same flops in the routed release 1.3 partition, and
the clock tree leaves that drive them. It prices each item with the grid
session's power per instance (``make recovery-power``, activity of
``u_line0``), which is the split of the grid report's own count. In the
window every ``cfg_*`` pin and ``mbist_en`` of all four lines has a toggle
density of 0, and the testbench configures the lines once before the workload
starts, so the gates stay closed throughout.

=============================================  =====  ============  ==============
Item                                           Count  Expected, uW   Sign-off's, uW
=============================================  =====  ============  ==============
**Saved**
clock pins of the gated flops                  166    408.9         810.4
leaves that clock only gated flops             15     116.5         113.7
those leaves' input pins and parent wire       15     18.2          18.2
shared leaves, gated flops' pins and wire      14     42.8          41.3
**Added**
clock gates with the enable held low           4      -6.9          -7.2
the gates' clock pins on free-running leaves   4      -4.4          -4.4
counter flops on the free-running clock        5      -16.2         -28.3
comparator and counter logic, leakage          78     -0.012        -0.012
gated clock nets while closed, leakage         22     -0.004        -0.004
**Partition**                                         558.9         943.6
**Chip, four partitions**                             2,235         3,774
=============================================  =====  ============  ==============

The expected saving is 0.56 mW a partition and 2.24 mW for the chip, 1.3% of
the partition's 42.57 mW and 1.2% of the chip's 190.28 mW at the typical
corner. The chip figure takes ``u_line0`` four times.

The flops' clock pins, the 15 leaves and the closed gates are read from the
instance report. Each gated flop draws 2.46 uW there, which is the library's
clock pin energy for ``sg13g2_sdfrbpq_1`` near 0.1 ns of slew (0.0107 in its
unit on each edge) at 115 MHz, since its data and output hold still. A closed
gate is taken as the mean of the 12 release 1.3 gates whose enable holds low
through the window. The counters' inputs hold still once they run out, but
their five flops stay on the free-running clock, so they are priced as gated
flops' clock pins. Only the comparator and the counters' logic draw leakage
alone.

The other rows are estimates. A leaf's wire is split among its sinks by
count, both for the parent nets of the 15 leaves that go and for the 14 shared
leaves, whose switching power is cut by the gated flops' share of the load.
Pin capacitances and leakage come from the typical library. The new gates' and
counters' clock pins take the mean wire per sink of the 29 leaves (1.57 fF).
The comparator and counter logic is the 78 cells in the fan-in of the gates'
enables and the counters in this branch's synthesized netlist. A closed gate
holds its output low, so the gated nets do not switch, and their 22 leaf
buffers (eight sinks each) add leakage only. The shared leaves' own internal
power, which falls a little with the lighter load, and the new tree that the
tree builder makes around the gates are not estimated.

Sign-off's own instance table (from ``power``, averaged over the whole run of
56,923 ns from reset) gives the leaves within 3% of the grid session but 4.88
uW for each gated flop, twice the grid session's figure. That difference was
not examined here. The listing takes the grid session's figure, because the
saving will be measured as the change in the grid report's partition power
once the gates are laid out. Other changes of that layout, such as placement
and timing repair, will move that figure as well, as the record Release 1.3
power beyond the listed savings shows.

The expected 0.56 mW is below the 0.7 mW a partition in the record Clock tree
power at the peak workload (section Partition flops behind no clock gate) for
three reasons:

* That figure averaged all 288 flops on the free-running clock of release
  1.2 (0.84 mW, 2.92 uW each), including those that change in the window. A
  flop that holds still draws 2.46 uW, 0.08 mW less over 166 flops.
* Release 1.3 built its leaves for a 0.2 ns slew. The leaves that clock only
  these flops are 15 of ``sg13g2_buf_2``, at 113.7 uW in sign-off's table,
  where release 1.2 had 16 (eight ``sg13g2_buf_8``) at 174.2 uW.
* It deducted nothing for the gates, the counters and the comparator, 0.03 mW
  here.

Measured in release 1.5
-----------------------

Release 1.5 (commit 9e281e8) lays the gates out. The partition's grid power
at the peak workload and the typical corner fell from 37.83 to 37.54 mW for
``u_line0`` (0.29 mW, 1.19 mW over the four partitions) against the 0.56 mW
listed above, by the grid session's count on the release 1.4 build (commit
ac7aa5c, the same partition layout as release 1.3) and on the working build
of the release 1.5 commit. Per instance, from ``make recovery-power`` on both
builds (saved positive):

===========================================  ============  ============
Item, ``u_line0``                            Expected, uW  Measured, uW
===========================================  ============  ============
clock pins of the 166 gated flops            408.9         404.2
clock tree buffers and wire                  177.5         39.5
the four gates                               -6.9          -6.9
counter flops (5)                            -16.2         -13.4
logic, the new comparator included           0.0           -53.9
the other 2,644 registers                    0.0           -75.3
**Partition**                                558.9         294.2
===========================================  ============  ============

The flops behind the new gates drew 409.0 uW on release 1.4 and 4.8 uW now,
as listed, and the 35 buffers of the gated trees draw nothing while the gates
are closed. The clock tree fell by 39.5 uW where the 15 leaves that clocked
only those flops, and the gated flops' share of 14 more, were expected to
give 177.5 uW: the tree builder rebuilt the whole partition's tree (520 clock
buffers against 555), so the leaves are not the same. The other registers
drew 75 uW more and the logic 54 uW more; neither was listed, and their
causes were not established here. ``make power-attribution``, which splits
such changes by mechanism, stops on the registers that are new in this
release (``bist_tail``, ``settle_count``) and was not run in another form.

Not run
-------

When this record was first written no layout had been made, so timing, the
clock tree, power and the grid were not measured with the gates, the path
from the ``cfg_*`` pins through the compare to ``u_cfg_cg``'s enable was
timed only in synthesis, and the gate-level simulations, scan and the
equivalence of a netlist were not run. Release 1.5 runs all of these in
``make signoff`` (``runs/release_1_5.rst``). The comparison with 22305de in
``make gating-proof`` gave no answer within its limit of 3,600 s, so it is
not passed, and it was not run again for release 1.5.
