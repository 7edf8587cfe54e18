Worst paths at sign-off
=======================

The tables in ``worst_paths_tables.rst`` list the ten worst setup and hold
endpoints of every mode at the slow and fast corners, at both levels, from the
whole sign-off runs on the layouts of commit d400eee (``make worst-paths``
after ``make signoff``). Setup counts recovery and output checks, hold counts
removal and output hold.

What limits setup
-----------------

At both levels the worst setup endpoints at the slow corner are the registers
that capture an SRAM's output. At the top they are the detectors' reference
macros (``u_detect3.u_ref.rdata[2]``, +1.217 ns), in the partition the
deinterleaver's and tag store's macros (``u_dil.u_bank1.rdata[60]``,
+1.130 ns). The macro's clock to output at 1.08 V and 125 C takes 6.79 ns of
the 8.695 ns period, and the rest of the path is the wire to a register beside
the macro and its setup::

    u_detect3.u_ref.u_macro/A_CLK         2.106  clock arrival at the macro
    u_detect3.u_ref.u_macro/A_DOUT[2]     8.899  clock to output 6.793
    u_detect3.u_ref.rdata[2]/D            9.022
    capture clock 10.729, uncertainty -0.260, pessimism +0.087, setup -0.318
    slack                                 +1.217

The first pass's worst top path, from ``u_detect0.tone`` to
``u_detect0.cmp_limit`` at +0.386 ns, is no longer among the worst: the top was
rebuilt on partition views with wire delays and with the hold ECO, and the
placer and repair met it with more room. Scan shift is not critical (+3.589 ns
at the top, +28.155 ns in the partition).

If margin were needed on the SRAM read paths, the next steps would be to clock
the macros earlier than their capture registers by a buffer tapped higher in
the tree (useful skew of up to about 0.3 ns, which the capture registers' own
slack toward the logic allows), and to keep the capture registers within a few
microns of the output pins. A register stage inside the macro's read path is
not available, and a second read stage would add a cycle to the deinterleaver
and detector pipelines.

What limits hold
----------------

The partition's worst hold endpoint at the fast corner is a BIST address pin of
a deinterleaver macro (``u_dil.u_bank0.u_macro/A_BIST_ADDR[6]``, +0.033 ns):
the macros' hold requirement at their pins is about 0.39 ns, and the BIST
controller's registers sit close by. At the top the worst is a statistics
snapshot register (``u_regs...snap_q[12]``, +0.117 ns) behind the hold ECO,
which repaired every top endpoint to 0.1 ns on the flow's extraction. Flat
timing of the top with its partitions gives +0.060 ns at the fast corner
(``make flat-timing``). More hold margin would come from a larger margin in the
partition's repair after global routing, at the cost of more delay cells.
