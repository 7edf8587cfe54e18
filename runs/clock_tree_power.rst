Clock tree power at the peak workload
=====================================

At the peak workload the decoder is busy in nearly every cycle. Of the
partition's 50 clock gates, 20 are open in 93.5% or more of the cycles of the
workload window, and the memories are accessed as often as the data flow asks.
What can be cut without an RTL change is therefore mostly in the clock network
itself. On the release 1.2 layouts the tree builder aimed every leaf at the
libraries' slew of 84 ps and drove most leaves with ``sg13g2_buf_8``, so the
tree's 522 buffers drew 4.22 mW of the partition's 39.03 mW by the timing
engine, and the top's 1,311 buffers 4.10 mW of its own 14.61 mW.

The figures below are the grid report's count at the typical corner over the
workload window of 19,425 ns (``make grid``), with sign-off's ``power`` beside
them. The "before" figures come from the release 1.2 build (commit 23545c5),
the "after" figures from the layouts of commit 9d94566.

Avoidable items
---------------

The expected savings were estimated before any change, from the release 1.2
layouts with the workload's activity. The tree settings were tried on the
placed release 1.2 databases with placement parasitics.

=========================================  ==========  ==========  ==========================
Item                                       Expected    Measured    Action
=========================================  ==========  ==========  ==========================
partition tree, leaves at a 0.2 ns slew    3.92 mW     4.16 mW     cut (commit 4e6cc09)
top tree, leaves at a 0.2 ns slew          0.56 mW     0.61 mW     cut (commit 9d94566)
top rebuilt on the new partition views     not listed  0.21 mW     follows from the above
partition flops behind no clock gate       2.8 mW      n/r         needs an RTL change
clock gates inferred by synthesis          0.3 mW      n/r         not taken, breaks shift
hold cells of release 1.2                  0.29 mW     n/r         cut by the hold repair
gates open most of the window              none        n/r         nothing to cut at peak
memories by counted accesses               none        n/r         every access is needed
=========================================  ==========  ==========  ==========================

The listed cuts were expected to save 4.48 mW and saved 4.77 mW, 6.5% more.
With the rebuild of the top on the new partition views the peak workload's
power fell by 4.97 mW, from 196.22 to 191.25 mW.

Partition flops behind no clock gate
------------------------------------

288 of the partition's 2,810 flops take the ungated clock. They draw 0.84 mW,
and the 44 leaf buffers that drive only them another 0.50 mW. 241 of them hold
their value through the whole window:

================================================  =====  ============================================
Group                                             Flops  Why no gate
================================================  =====  ============================================
configuration registers at the pins               44     loaded in every cycle, no enable in the RTL
constants derived from the configuration          85     loaded in every cycle, no enable in the RTL
memory BIST                                       37     the outer branch is a clear while
                                                         ``mbist_en`` is low, so no enable to take
other control and input pin registers, quiet      73     small groups, most loaded in every cycle
reset synchronizer                                2      must stay ungated
================================================  =====  ============================================

Synthesis with clock-gate inference, tried on the partition, finds no enable
among these 288 flops. It only adds 26 gates in front of 128 bits of
``u_decoder.u_synd.position``, which sit behind ``u_accumulate_cg`` already and
load on every erased byte, about half the cycles of this workload. That saves
about 0.07 mW a partition, and the inferred gates have their scan enable tied
low, so those flops would stop in shift. It was not taken.

Gating the configuration, derived and BIST groups (166 bits, about 4.2 uW each
with their share of the leaves) would save about 0.7 mW a partition, 2.8 mW in
all. That needs an RTL change and was not made.

Hold cells
----------

Release 1.2 has 245 hold cells in each partition (0.021 mW) and 1,936 in the
top (0.207 mW), 0.29 mW in all, 0.15% of the peak workload's power. The new
layouts have 261 in each partition and 1,332 in the top.

Before and after
----------------

==========================  ==================  ==================
Figure                      Release 1.2         Commit 9d94566
==========================  ==================  ==================
u_line0, typical            43.78 mW            42.74 mW
u_line1, typical            43.98 mW            42.94 mW
u_line2, typical            43.84 mW            42.80 mW
u_line3, typical            43.87 mW            42.83 mW
top own, typical            20.76 mW            19.94 mW
total, typical              196.22 mW           191.25 mW
total, fast                 246.42 mW           240.35 mW
partition tree buffers      522, 4.22 mW        551, 3.25 mW
top tree buffers            1,311, 4.10 mW      1,297, 3.38 mW
sign-off power, partition   12.66 mW            11.94 mW
sign-off power, top         64.16 mW            63.40 mW
==========================  ==================  ==================

Sign-off's ``power`` falls by 0.72 mW in the partition and 0.76 mW at the top,
less than the report's count, because it averages over the whole run of
56,923 ns from reset. The tree runs through the whole run, but the gated
clocks behind it run less there than in the window, and the memories are
counted as ``runs/grid_report.rst`` explains.

Timing and grid
---------------

``signoff run signoff/rsd_line.toml --only
size,equiv,rtl,structure,crossings,slack,electrical,clocks,power`` and the
same for the top both passed every item at commit 9d94566. ``make
flat-timing``, on the parasitics of those runs, passed every mode and corner.

============================  ===========  ============
Figure                        Release 1.2  Commit 9d94566
============================  ===========  ============
partition setup, slow         +1.131 ns    +1.053 ns
partition hold, fast          +0.033 ns    +0.045 ns
partition capture hold, fast  +0.014 ns    +0.040 ns
partition clock skew          0.138 ns     0.223 ns
partition clock slew          62 ps        122 ps
top setup, slow               +0.878 ns    +1.039 ns
top hold, fast                +0.106 ns    +0.104 ns
top capture hold, fast        +0.073 ns    +0.104 ns
flat setup, slow              +0.877 ns    +1.039 ns
flat hold, fast               +0.033 ns    +0.045 ns
============================  ===========  ============

The partition's worst setup path is still the read of ``u_dil.u_bank0`` into
``rdata[5]``. It lost 0.05 ns on the wire after the memory's output pin and
0.013 ns of pessimism removal, not on the tree's slew, so it is below release
1.2's figure by placement alone.

``make grid`` solved the grid at 1.25 times the new peak power (300.4 mW at
the fast corner) and passed all 122 figures, with the worst total drop 1.306%
on VSS (1.319% before). ``make shift-power`` gave 170.9 mW at the fast corner
in scan shift (175.5 mW before), 0.569 of the grid's load, and the grid at
that power passed all 122 figures with the worst drop 0.738%.

Not run
-------

The fill, the kit's antenna deck, DRC, LVS, density, the views' read-back and
the gate-level simulations were not run on the new layouts, nor were
sign-off's bench, coverage and mutants, since no RTL changed. The partition's
last global route pass ends with 2 tracks over on 2 gcell edges (1 before),
and the top's with 1, as before. Detailed routing ended with no violation at
both levels.
