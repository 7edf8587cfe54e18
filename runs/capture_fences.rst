SRAM capture registers at the pins
==================================

Cause
-----

At both levels the worst setup path at the slow corner is an SRAM read: the
macro's clock to output takes 6.8 ns of the 8.695 ns period. In release 1.2 the
top's worst path (+0.878 ns) ran from ``u_detect2.u_ref.u_macro/A_DOUT[45]``
through ``max_cap8670`` (``sg13g2_buf_1``, 54 fF, 0.34 ns) to its register.

The layout read the single-port macro's timing from the platform's copy of its
Liberty, which gives the read data pins a capacitance limit of ``6.4e-14`` in a
library whose unit is the picofarad. The kit's own file gives 0.064 pF. Every
read net was therefore over its limit for the repair, however short, and got a
buffer. On the routed 1.2 layouts the new check finds a ``rebuffer`` or
``max_cap`` cell on all 256 read nets of the top, on all 192 single-port read
nets of the partition and on 2 of its two-port macro's 16, with registers up to
276 um (top) and 724 um (partition) from their pins.

Fix
---

Both levels now take the single-port macro's timing from the kit. A hook ahead
of the first global placement gives each group of four read data registers an
exclusive fence of two rows beside the macro's keep-out, no wider than those
four pins' share of the pin edge. At the top the registers of two facing macros
then lie in one channel, and the detectors' read data leaves it at its west
mouth, since the placer now puts the detectors west of the macro column.
Logic placed in the channel as well overflowed the global route there (242 to
1,022 gcell edges in the trials), so a soft keep-out now holds each channel for
its two fences, and the top's global route keeps every track of Metal3 and
Metal5, the horizontal layers that carry the read data out.

``make capture-check`` reads both routed DEFs and fails on any buffer or
inverter between a read data pin and its register, on a register more than
150 um from its pin, and on a read pin that reaches no register. On the 1.2
layouts it fails with 256 faults at the top and 202 in the partition.
``make capture-check-tests`` runs it on the good and bad cases in
``tests/cases/capture_*.def``.

Results
-------

The after column is the build of commit de129d3: partition and top laid out
again, timed by ``signoff run --only slack`` (slack group alone). The before
column is release 1.2's sign-off.

====================================  ================  ================
Figure                                1.2               de129d3
====================================  ================  ================
top setup, slow, ``func``             +0.878 ns         +1.382 ns
top setup, slow, ``shift``            +3.827 ns         +2.702 ns
top hold, fast, ``func``              +0.106 ns         +0.073 ns
top hold, fast, ``capture``           +0.073 ns         +0.073 ns
partition setup, slow, ``func``       +1.131 ns         +1.297 ns
partition hold, fast, ``func``        +0.033 ns         +0.039 ns
partition hold, fast, ``capture``     +0.014 ns         +0.028 ns
buffered read nets, top and line      256, 194          0, 0
register to pin, mean, top            71 to 87 um       31 to 35 um
register to pin, mean, partition      40 to 120 um      31 to 53 um
top global route, edges over          1 (one track)     0
top global route, tightest area       107%              118%
====================================  ================  ================

The top's worst setup path is now ``u_detect3.u_ref.u_macro/A_DOUT[46]``
straight into ``u_detect3.u_ref.rdata[46]`` (11 fF), the partition's
``u_tag.u_store.u_macro/A_DOUT[36]`` into ``u_tag.u_store.rdata[36]``. The
scan shift setup of the top fell to +2.702 ns on a path delay bound from
``u_regs.snap_clear`` to a line counter. The placer now puts the detectors'
logic west of the macro column and most of the register file east of it, the
other way round from 1.2 (median x of ``u_detect0`` 385 um against 1,382 um,
of ``u_regs`` 1,416 um against 348 um).

Open and not run
----------------

The tightest area of the top's global route is 118% at the corner where the
line pins leave the notch (1684.8, 1036.8 um), so that target is not met. Soft
keep-outs at that corner and at the ends of the channels beside the macro column
moved the peak elsewhere (122 to 132%) in trials. Detailed routing of both
levels ended with no violation. The top flow's last antenna check listed 16
nets (1.2: 6), the partition's none.

Of sign-off, only the slack and electrical groups ran, and both passed at both
levels (``--only electrical``, 37 of 37 items each). Antenna, DRC, the views'
read-back, flat timing, fill and the timing with fill were not run on these
layouts.
