Worst paths at sign-off
=======================

The tables in ``worst_paths_tables.rst`` list the ten worst setup and hold
endpoints of every mode at the slow and fast corners, at both levels, from the
whole sign-off runs of ``make signoff`` of release 1.5, a clean checkout of
commit 9e281e8 (``make worst-paths``). Setup counts recovery and output
checks, hold counts removal and output hold.

What limits setup
-----------------

At the top the worst setup endpoints at the slow corner are still the
registers that capture an SRAM's output, the detectors' reference macros
(``u_detect2.u_ref.rdata[59]``, +1.315 ns). The macro's clock to output at
1.08 V and 125 C takes 6.82 ns of the 8.695 ns period, and each read pin
drives its capture register directly, from a fence beside the pin
(``runs/capture_fences.rst``). In the partition the worst endpoint is new in
release 1.5: the enable of the configuration registers' clock gate
``u_cfg_cg``, from the input ``cfg_length[3]`` through the compare with its
register (+1.326 ns at slow, within the port's budget); the tag store's read
data follow at +1.372 ns. Scan shift is not critical (+3.246 ns at the top and
+29.360 ns in the partition).

Useful skew is the next step if more margin were needed on the read paths:
clock the macros earlier than their capture registers by a buffer tapped
higher in the tree. A register stage inside the macro's read path is not
available, and a second read stage would add a cycle to the deinterleaver and
detector pipelines.

What limits hold
----------------

The partition's worst hold endpoint at the fast corner is a write data pin of
a deinterleaver macro (``u_dil.u_bank0.u_macro/A_DIN[1]`` from
``u_dil.group_data[1]``, +0.032 ns): the macros' hold requirement at their
pins is about 0.39 ns. At the top the worst are the demapper inputs into the
ingress registers (``dm2_err_data[4]`` to ``u_ingress2.err_data[4]``,
+0.036 ns). Both lie just above the hold ECO's margin of 0.02 ns and its 5 ps
of padding, on the parasitics that sign-off extracts (``runs/hold_eco.rst``).
Flat timing of the top with its partitions gives +0.031 ns.

In ``capture`` the resets are timed inputs, and the ECO times them in a mode
of their own, so their removal checks at the reset synchronizers lie
above its margin: ``rst_n`` at the partition's own synchronizer (+0.042 ns)
and at the top's ``u_clk_rst_sync`` (+0.198 ns).
