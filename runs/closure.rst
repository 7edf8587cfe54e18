Closure: both levels through sign-off, weaknesses settled
=========================================================

This pass settles the four throughput and interface weaknesses that the first
full pass left open, attempts the top's five surviving mutants, and closes the
timing that the changes moved. One RTL line changed. Everything else is
specification, testbench, layout scripts and the hand-off views. The figures
below come from the layouts built from commit d400eee in the working build
(partition and top on eight threads, which gives the same layouts as four) and
from the sign-off runs on them, unless a row names another run. The release
run from a clean checkout is recorded in ``release_1_0.rst``.

Deadline verdict
----------------

A symbol of exactly E bytes has its first byte read in the cycle in which the
next symbol's first byte is presented, which is its verdict's deadline. The
tag store raised its hold whenever the newest symbol's verdict was pending and
the read lay in it, so a verdict that arrived in that very cycle, or a verdict
defaulted there, still held the input for that read. With the input's ready
registered, each such symbol cost about two cycles.

The byte's flags are looked up one cycle after its read is issued, and by then
the entry holds the verdict or the default. The hold now leaves out the cycle
in which the verdict resolves or defaults the entry (``rtl/line/rsd_tag.sv``).
With symbols of at most E bytes no read waits for a verdict at all, which the
specification now derives (Addressing).

============================================  ==========  ==========================
Partition unit test ``deadline``              Rate        ``in_ready`` low (cycles)
============================================  ==========  ==========================
S = E, verdicts in the deadline cycle         100 %       0
S = E, every verdict missing                  100 %       0
S = E, early verdicts                         100 %       0
S = E + 1, verdicts at the deadline, I = 1    85.6 %      432 (outside the rule)
RTL before the change, S = E, I = 1           89.0 %      320 (the test fails)
============================================  ==========  ==========================

The partition's timing was not hurt: setup +1.131 ns against +1.097 ns before.

Gap rule
--------

The old rule asked for ceil(S/16) + 4 idle cycles after a symbol of S bytes. A
long symbol whose verdict comes at its deadline writes its tag words back in
the gap after the next symbol, so with a short symbol after a long one the rule
let the write-back fall behind without bound. The rule is now one on every two
consecutive gaps, g(s + 1) + g(s + 2) >= ceil(S_s/16) + ceil(S_(s+1)/16) + 8,
and the specification proves from it that at most three table entries are ever
live (Write-back). The peak workload sits exactly at its minimum (60 + 12 = 72).

==========================================  ==========  ==================
Partition unit test ``pairs`` (E = 896)     Rate        Live entries, most
==========================================  ==========  ==================
896/128, gaps 0/72, 72/0, 36/36, 60/12      100 %       3
896/2, gaps 0/65, 65/0, 32/33               100 %       3
random 2 to 896 bytes at the minimum        100 %       3
896/128, every gap 0 (below the rule)       96.3 %      13
896/128, pairs at half the minimum          99.2 %      13
896/2, every gap 0                          95.6 %      13
==========================================  ==========  ==================

Below the rule the table fills and the input is held, and no byte is lost,
repeated or misflagged. The testbench's demapper model used the old rule, which
broke the new one in 8 of the 12 top-level runs. It now gives each gap
ceil(S/16) + 4 of the longer of the two symbols before it, and the runs that
break a rule on purpose say so.

Third early verdict
-------------------

While the partition holds symbol s's first byte, the top holds at most one more
byte of the stream, in the second entry of the ingress skid buffer. Symbol
s + 2's error stream needs s + 1's first byte taken at the demapper port, so a
verdict for s + 2 can arrive early only when symbol s is one byte long. The
demapper requirements now ask for symbols of at least two bytes, and the
outcome table gives what a one-byte symbol costs. The ``verdicts`` run fills a
line's table so that symbol s waits at the partition input and sends each error
stream as early as the marker order allows: with two-byte symbols both early
verdicts are kept and none is counted missing, and with one-byte symbols the
third is ignored and counted, and status bit 8 marks its codewords, as the
outcome table states.

out_ready
---------

``out_ready`` reaches the output stage's flip-flops and clock gates through a
few gates, because a valid and ready receiver must answer in the same cycle.
The specification said so, but the partition's port constraints claimed that
every port was registered and that the partition took 5.0 ns of each cycle on
both sides. The comment now names the ports that are not registered and says
that the top takes the 5.0 ns. Sign-off gives the ``out_ready`` paths +1.91 ns
at the slow corner inside the partition's 3.4 ns. The new unit test
``outready`` changes ready in every cycle, in the cycle in which valid rises,
and holds it low with one and with both output entries full.

Partition views without wires
-----------------------------

Writing the top's hold ECO showed that the layout tool keeps an extraction
away from timing unless it is asked to (``extract_parasitics -for_timing``).
The partition's Liberty views had therefore been written with ideal wires:
clock to output 1.25 ns against 2.19 ns on the routed partition. The top had
been placed and repaired against those views, and its sign-off read them, so
its figures across the partitions' edges were optimistic; flat timing, which
reads the partitions' parasitics, had passed. The views are now written with
the extraction, and the top was rebuilt on them.

Hold ECO on the routed top
--------------------------

On the rebuilt top, sign-off found one macro data pin short of hold at the fast
corner in every mode::

    fail hold/func/fast_1p32V_m40C: -0.005646 ns (at least 0),
    u_detect0.mem_wdata[45]$_DFF_P_/Q to u_detect0.u_ref.u_macro/A_DIN[45]

The flow's repair after global routing had left that path 0.1 ns in hand on
its own estimate. The route step now ends with a scripted ECO
(``flow/rsd_top/eco_hold.tcl``): it extracts the routed wires, repairs hold
with the flow's margin of 0.1 ns, locks every cell that it did not add or
resize, destroys the wires of every net whose pins changed, and routes them
again.

=====================================  ============  ============
Top, route step                        Before ECO    After ECO
=====================================  ============  ============
hold, flow's extraction, worst         +0.037 ns     +0.137 ns
setup, flow's extraction, worst        n/r           +0.559 ns
hold buffers added, cells resized      n/r           509, 191
nets routed again                      n/r           307
router violations                      0             0
sign-off hold, fast corner             -0.006 ns     +0.117 ns
sign-off setup, slow corner            +0.720 ns     +1.217 ns
=====================================  ============  ============

Top mutants
-----------

The top catches 25 of 30 mutants against 26, and 17 of 20 in control logic.
Each survivor was attempted as follows.

=======  ===========================================  ==========================================================
Mutant   Change                                       Outcome
=======  ===========================================  ==========================================================
2        ``u_detect3.cmp_scaled`` never reset          survives; no output change with ``test_mode`` low (proved)
14       tag store captures after a write too          survives; no output change with ``test_mode`` low (proved)
19       ``u_regs.u_snap_ack_sync.meta`` never reset   survives; no legal reset shows it at a port
20       ``u_line0.u_rst_sync.held`` never reset       survives; no reset, legal or not, shows it at a top port
12       partition BIST failure ignored at the top     survives; no legal port sequence makes a macro fail
=======  ===========================================  ==========================================================

**Proof time.** The top's configuration had ``patience = 4``. With
``patience = 40`` the mutant check gave the same proof commands, each under a
20 s CPU limit (``prlimit --cpu=20``), and its spread analysis under 34 s, in
both runs. Mutant 2's spread analysis finds its effect reaching other registers
at frame 546, and mutant 14's was undecided when it stopped. The patience key
does not reach these limits, so ``patience`` is back at 4.

**Own proofs.** ``make mutant-proofs`` (``flow/mutants``) builds a miter of
each mutant at the smallest scope that shows the claim, from all zeros with the
reset free, the SRAM macros' outputs shared by both copies and every output
compared in every cycle, and runs ABC's ``dprove`` with a limit of 20 minutes:

=======  ===============================  =====================  ====================  ========
Mutant   Scope                            Inputs                 Outcome               CPU
=======  ===============================  =====================  ====================  ========
2        ``rsd_detect``                   ``test_mode`` at 0     proved                0.9 s
2        ``rsd_detect``                   all free               differs in cycle 9    0.9 s
14       ``rsd_line``, decoder cut out    ``test_mode`` at 0     proved                7.9 s
14       ``rsd_line``, decoder cut out    all free               differs in cycle 11   0.3 s
14       ``rsd_line``, whole              ``test_mode`` at 0     undecided at 1,256 s  n/a
=======  ===============================  =====================  ====================  ========

With ``test_mode`` high every clock gate is open and registers load in every
cycle: mutant 2 then sets ``vd_erased`` while ``vd_valid`` is low in the cycle
after a reset, and mutant 14 lets the codeword register take a flag from the
word that a write-back just left on the tag store's output. Since
``test_mode`` is a free input of the top in the mutant check, the sign-off
tool could not set either aside with any amount of time. Whether either
difference reaches a top port in test mode was not checked. The bad input, a
compare that ignores the scaled error, is reported as differing in cycle 4
(``make mutant-proofs-check-tests``).

**Resets.** The interface document now gives every output's value at each
edge through each reset and its release, and the first edge at which each port
accepts a transfer. A monitor in every testbench run checks exactly that, at
every clk and pclk edge and 10 ps after each assertion, and the ``resets`` and
``transfer_reset`` runs assert the resets at any point of the clock period, in
mid-transfer, at exactly the minimum length and longer, alone and together
(28 ``rst_n`` and 27 ``presetn`` assertions in ``resets``, 75 offsets of an
apply and a snapshot in ``transfer_reset``). The port traces with mutant 19
and with mutant 20 equal those without a mutant at every sample (211,777 in
``resets``, 313,236 in ``transfer_reset``). For mutant 20, the top's own
synchronizer clears everything that receives ``u_line0``'s outputs at the
assertion, and ``u_line0`` clocks once more with its inputs at their reset
values, so not even a short pulse shows it at a top port. Mutant 19 shows only
if ``presetn`` is shorter than about 6 ns or ``clk`` stops during the reset.

**BIST failure.** A macro reads back wrong only when it is faulty, or when
``mbist_en`` changes, functional traffic is applied or the clocks stop during
the BIST, all of which the interface document forbids. No legal port sequence
plants a failure, so mutant 12 stays a survivor.

The pending row for ``rsd_top:mutants`` gives these causes.
