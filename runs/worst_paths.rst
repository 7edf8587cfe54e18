Worst paths at sign-off
=======================

The tables in ``worst_paths_tables.rst`` list the ten worst setup and hold
endpoints of every mode at the slow and fast corners, at both levels, from the
whole sign-off runs of ``make signoff`` of release 1.4, a clean checkout of
commit ac7aa5c (``make worst-paths``). Setup counts recovery and output
checks, hold counts removal and output hold.

What limits setup
-----------------

At both levels the worst setup endpoints at the slow corner are still the
registers that capture an SRAM's output. At the top they are the detectors'
reference macros (``u_detect3.u_ref.rdata[47]``, +1.307 ns), in the partition
the tag store's macro (``u_tag.u_store.rdata[60]``, +1.328 ns). The macro's
clock to output at 1.08 V and 125 C takes 6.82 ns of the 8.695 ns period. Each
read pin now drives its capture register directly, from a fence beside the
pin (13.2 fF on the top's worst net), where release 1.2 had a
maximum-capacitance buffer on every read net (``runs/capture_fences.rst``).
Scan shift is not critical (+2.630 ns at the top, a path delay bound from
``u_regs.snap_clear`` to a line counter, and +29.001 ns in the partition).

Useful skew is the next step if more margin were needed on the read paths:
clock the macros earlier than their capture registers by a buffer tapped
higher in the tree. A register stage inside the macro's read path is not
available, and a second read stage would add a cycle to the deinterleaver and
detector pipelines.

What limits hold
----------------

The partition's worst hold endpoint at the fast corner is a BIST address pin
of a deinterleaver macro (``u_dil.u_bank0.u_macro/A_BIST_ADDR[8]`` from
``u_mbist.out_addr[8]``, +0.028 ns): the macros' hold requirement at their
pins is about 0.39 ns, and the BIST controller's registers sit close by. At
the top the worst is a scan path inside a detector
(``u_detect1.ready`` to the scan input of ``u_detect1.tone[0]``, +0.046 ns). Both lie just above the
hold ECO's margin of 0.02 ns and its 5 ps of padding, on the parasitics that
sign-off extracts (``runs/hold_eco.rst``). Flat timing of the top with its
partitions gives +0.028 ns, the partition's own BIST address path.

In ``capture`` the resets are timed inputs, and the ECO times them in a mode
of their own, so their removal checks at the reset synchronizers now lie
above its margin: ``rst_n`` at the partition's own synchronizer (+0.069 ns)
and ``presetn`` at the top's ``u_pclk_rst_sync`` (+0.119 ns).
