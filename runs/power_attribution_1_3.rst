Release 1.3 power beyond the listed savings
===========================================

The peak workload's power fell by 5.94 mW from release 1.2 to release 1.3 at
the typical corner (196.22 to 190.28 mW), while the three items listed before
the change add up to 4.77 mW (partition trees 3.92, top tree 0.56, hold cells
0.29). This record measures where the rest came from, cell by cell, on the
routed layouts of both releases. Nothing here is a saving listed after the
fact. Every row is a measured part of the change.

Runs
----

The power is the grid report's, as in the recovery record (Release 1.3
recovery: measurements, section Power at the peak workload). It is the
testbench's peak workload over its window of 19,425 ns, each memory by its
counted accesses, on each layout with its own SPEF. The partition is
``u_line0``, and the chip figures take it four times.

Release 1.2 per instance. ``make recovery-power THREADS=4`` ran at commit
2e162b6, whose ``flow/reports`` and ``flow/grid`` equal those of 22c7a45, with
``LINE_RESULTS``, ``TOP_RESULTS`` and ``PARTITION_VIEWS`` set to the release
1.2 build (layouts of 4c2727f). The workload's activity, the memories' access
counts and energies, and the partitions' powers for the top were taken from
that build's grid folder. The activity and access files are byte for byte
those of release 1.3. Every class total equals the before column of the
recovery record:

==================  ====================  ====================
Class, mW           Partition, typ, fast  Top own, typ, fast
==================  ====================  ====================
Clock network       4.389, 5.547          4.604, 5.761
Registers           9.067, 11.067         5.052, 6.160
Logic               9.249, 11.648         2.613, 3.271
Hold and delay      0.025, 0.031          0.211, 0.266
Macros              21.045, 26.670        8.275, 10.649
Total               43.776, 54.963        20.755, 26.106
==================  ====================  ====================

Attribution. ``make power-attribution THREADS=4
ATTRIBUTION_BEFORE=<release 1.2 build> ATTRIBUTION_AFTER=<release 1.3 build>``
ran at commit aeaa432 in 32 s. It runs the same grid session on both releases
and both levels, writes every instance's power, its output nets' wire
capacitance, activity and loads, and every input pin's slew. On the release
1.3 layouts it then sets the release 1.2 slews, first on every register clock
pin, then on every other register input and, in the partition, on every input
pin of a cell that both layouts have, and reports the typical corner after
each step. Its sessions write the same instance reports as the release 1.3
build and the release 1.2 run above, byte for byte. ``make
power-attribution-check-tests`` passes, since the session fails, as it must,
on ``tests/cases/attribution_slews_no_clock.txt``, which gives no clock pin a
slew.

How the parts are taken
-----------------------

* Internal power of a cell that both layouts have with the same cell type is
  split by the slews set in turn: the register clock pins' share, the other
  inputs' share, and the rest, which is the output load.
* Switching power is split into the output nets' wire (activity times the
  wire capacitance of the SPEF, half of V squared) and the pins that the net
  drives.
* The wire of a repair buffer's net is given to the cell that drives the
  buffer chain. A register's output net is therefore counted with the buffer
  nets behind it. The part of that wire that moved between a register's own
  net and the buffers' nets is in both classes, with opposite signs.
* Resized cells, and gates that only one layout has, are taken whole.
* The top's synthesis netlist differs between the releases (16,452 cells
  against 16,411, numbered anew), since it reads the partition's new timing
  view. The top's gates are therefore taken as a whole, and only its registers
  take the other inputs' slews.

Every class's parts add up to its change to within 1 nW, and the script fails
otherwise. It also fails when a slew alone moves a cell's switching or leakage
power, when a register is in one layout only, and when a cell's wire draws
more than its switching power.

Results
-------

From ``build/attribution/attribution.json``. The chip column is four times
the partition plus the top. The setup repair buffers went from 2,694 to 2,554
in the partition and from 3,391 to 4,038 at the top.

=============================================  ==========  ========  ========
Class and mechanism, typ, mW                   Partition   Top       Chip
=============================================  ==========  ========  ========
**Registers**                                  -0.1231     -0.0979   -0.5902
wire of output nets and buffer nets behind     -0.1028     -0.1411   -0.5521
wire moved onto the buffers behind them        +0.0271     +0.0246   +0.1330
clock pin slew, internal                       -0.0422     -0.0232   -0.1921
pins driven by the output nets                 -0.0036     +0.0487   +0.0345
resized registers (9 and 106)                  -0.0015     -0.0058   -0.0118
other input slews, output load, leakage        -0.0001     -0.0012   -0.0017
**Logic**                                      -0.0383     -0.0992   -0.2523
gates in one layout only (restructured)        +0.0967     +0.0000   +0.3869
gates resized by the setup repair (102)        -0.0844     +0.0000   -0.3376
wire of buffer nets behind input ports         -0.0008     +0.1549   +0.1515
wire of buffer nets behind registers           -0.0271     -0.0246   -0.1330
wire of gates' nets and buffer nets behind     +0.0232     -0.2232   -0.1303
setup repair buffers, without their wire       -0.0336     +0.0114   -0.1231
wire of buffer nets behind macros              -0.0133     -0.0068   -0.0600
capacitance, slew, fanout and port buffers     +0.0058     +0.0127   +0.0357
wire of buffer nets behind clock, hold cells   -0.0001     -0.0231   -0.0236
gates kept, slews, load, leakage, pins         -0.0046     -0.0006   -0.0188
**Clock network**                              -1.0362     -0.8003   -4.9450
tree buffers, internal and leakage             -0.8805     -0.6197   -4.1417
tree buffers, pins driven                      -0.1262     -0.1264   -0.6313
tree buffers, wire                             -0.0204     -0.0258   -0.1074
clock gates (50 and 209)                       -0.0090     -0.0284   -0.0645
**Hold and delay cells**                       -0.0086     -0.1332   -0.1676
internal and leakage                           -0.0059     -0.0878   -0.1114
switching                                      -0.0027     -0.0454   -0.0561
**Macros**                                     0           0         0
**Total**                                      -1.2061     -1.1307   -5.9550
=============================================  ==========  ========  ========

The four lines' own totals fall by 1.2019 to 1.2061 mW, 4.8145 mW in all, so
the chip falls by 5.945 mW, 0.010 mW less than the column that takes
``u_line0`` four times. Against the listed items, the clock network fell by
0.465 mW more than expected (4.945 against 4.48), the hold cells by 0.122 mW
less (0.168 against 0.29), and the registers and logic, which were not
listed, by 0.590 and 0.252 mW. The release 1.3 record (Release 1.3, section
Power) gives 0.62 and 0.26 mW from figures rounded to 0.01 mW, 0.13 and 0.04
mW a partition.

The ten largest register and logic parts at chip level:

===  ==========  ==========================================================
#    Chip, mW    Part
===  ==========  ==========================================================
1    -0.552      register output nets with the buffers behind them, wire
2    +0.387      gates that only one layout has, restructured by the repair
3    -0.338      gates resized differently by the setup repair
4    -0.192      register clock pin slew, internal
5    +0.152      the top's input ports, wire of the buffer nets behind them
6    +/-0.133    wire moved between register nets and the buffers behind
                 them (in both classes, sums to zero)
7    -0.130      gates' nets with the buffers behind them, wire
8    -0.123      setup repair buffers, without their wire
9    -0.060      macros' read nets, wire of the buffers behind them
10   +0.036      capacitance, slew, fanout and port buffers
===  ==========  ==========================================================

Cause
-----

The registers' change is mostly wire. Their output nets, with the buffer nets
behind them, draw 0.552 mW less at the registers' own toggle rates, because
the registers and their loads were placed anew. In the partition the
deinterleaver's read data registers, which release 1.3 fences beside the bank
pins, give -0.041 mW, and ``head_data``, ``byte_data``,
``u_dil.read_position`` and ``u_dil.recent`` another -0.070 mW, against +0.016
mW at ``u_decoder.u_cwb.u_sram.b_rdata``. At the top the byte skid registers
of ``u_ingress0``, ``u_ingress3`` and the merge's lanes give -0.180 mW. 0.133
mW of that wire now hangs on the registers' own nets instead of repair
buffers, which shows as a rise in the register class and an equal fall in the
logic class.

The slower leaves account for the rest of the registers' change. The mean
rising slew at the registers' clock pins went from 43.5 to 72.3 ps in the
partition and from 47.4 to 76.4 ps at the top. The flop's clock pin energy in
the typical library is lowest near 0.1 ns (0.01107 at 0.019 ns and 0.01071 at
0.097 ns for ``sg13g2_sdfrbpq_1``, in the library's unit), so each flop's
clock pin takes about 1% less energy on every edge. That gives -0.192 mW. The
logic behind the registers moves by under 1 nW with it. Setting the release
1.3 slews on the release 1.2 layouts, once by hand with the same session
script, gives the same -0.0422 and -0.0231 mW.

The logic's change is the sum of large parts of both signs. At the top, the
fences put the detectors west of the macro column, and the ingress units of
lines 0, 1 and 3 followed them (the mean x of ``u_ingress1``'s error registers
went from 1,733 to 530 um). The line inputs now cross the top on buffered
nets from the notch (+0.155 mW), while the gates' nets and the ingress and
merge registers' outputs got shorter (-0.223 and -0.141 mW). In the partition
the macros' read nets lost their buffers (-0.013 mW). The setup repair chose
other cells in the two runs: 140 fewer buffers (-0.034 mW), 102 gates sized
otherwise (-0.084 mW), and other gates restructured (527 that only release 1.2
has, 535 that only release 1.3 has, +0.097 mW), -0.021 mW a partition in
all. These follow the timing that the repair saw, which the new tree and
placement changed.

Not separated
-------------

* The top's gates cell by cell, since its synthesis numbered them anew. They
  are taken as a whole (-0.0006 mW besides their wire).
* The restructured and resized gates into internal power and wire. Their
  activity is propagated from the annotated nets, and may differ between the
  layouts where the repair changed the logic.
* The wire from each input pin to its first cell. A net that a port drives
  belongs to no instance, so it is in no class in either release, and the
  +0.155 mW at the top's inputs holds only the wire behind the first buffer.
  Where release 1.2 had a long port net and release 1.3 a buffer near the
  pin, that row overstates the rise.
* The fast corner (-7.29 mW in all) was not split. The slews are set at the
  typical corner only.
* Lines other than ``u_line0`` cell by cell.
