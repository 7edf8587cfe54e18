Release 1.5.1: the decode latency counted from the deinterleaver
================================================================

Release 1.5.1 is commit 3f51a38. It is release 1.5 (9e281e8) with the
testbench's port delay at 6 cycles, so that the decode latency counts from
the codeword's last byte leaving the deinterleaver, as the requirement does,
and with runs/signoff.csv taking the new latency figure. The RTL, constraints,
floorplans and layout scripts are those of 9e281e8. The documents after it
(specification, interface, integration notes, README) state the new count
and the grid figures of the layouts below.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Run
     - Result
   * - ``signoff run --only bench --record`` at both levels, working tree of
       3f51a38
     - 16 of 16 items pass at the top and 15 of 15 at the partition;
       ``bench_decode_latency_cycles`` 48 at both, written to runs/signoff.csv
       in place of 47
   * - ``make signoff``, clean checkout of 3f51a38, empty build, THREADS=4,
       SIGNOFF_JOBS=8
     - exit 0 after 206 minutes (18:02 to 21:28 UTC, with both ``--release``
       runs beside it from 19:58): "every level and script passed"
   * - its partition sign-off
     - SIGNOFF PASS, 29 passed (``lock`` not applicable: the clean checkout
       had no lock beside it)
   * - its top sign-off
     - SIGNOFF OPEN, 29 passed, open ``drc`` on the six ``tool:`` rows only
       (34 markers: AFil.g2 6, M1Fil.h 5, M2Fil.h 7, M3Fil.h 6, M4Fil.h 5,
       M5Fil.h 5), drc 4,530 s
   * - its own scripts and bad inputs
     - all pass, and every bad input fails as it must (gate 15, views 13,
       antenna 9, flat 6, fill 6, grid 5, top 5, density windows 4, capture 4,
       shift power 3, Activ 2, antenna ports 2), the two mended in release 1.5
       among them (views ``flat_low``: 0.100 ns optimistic at ``fr_ready``;
       antenna ``rsd_top_long_input``: 10 markers, Ant.e_Metal3 among them)
   * - ``signoff lock`` in that checkout
     - LOCK PASS, 0 of 14 locked files changed, with the lock placed beside
       the checkout after ``make signoff`` had started
   * - ``signoff run --release`` of the partition, same build
     - SIGNOFF PASS, 30 passed (lock included), 15 minutes
   * - ``signoff run --release`` of the top, same build
     - SIGNOFF FAIL, 30 passed (lock included), failed ``drc`` on the same six
       rows and 34 markers, since a release run allows no open row, 76
       minutes (drc 4,563 s)
   * - ``make grid-record``, same build
     - runs/grid_report.rst (PASS, 0 of 122 figures over their limits)

Figures
-------

Every figure of the sign-off record agrees with runs/signoff.csv, which was
recorded from release 1.5's layouts: the record check passed at both levels
(19 of 19 items). At the top: setup +1.315 ns, hold +0.036 ns, sign-off power
56.74 mW, cell area 583,417 um2; at the partition: setup +1.326 ns, hold
+0.032 ns, 11.06 mW. The partition's hold repair inserted 236 buffers at the
clock tree stage and its ECO 3, as in release 1.5.

Decode latency, top testbench, every run: 48 cycles, the bound, in each of
the twelve runs (``apb``, ``arming``, ``config``, ``mbist``, ``mbist_faults``,
``resets``, ``stall``, ``tags``, ``transfer_reset``, ``uncorrectable``,
``verdicts``, ``workload``), over 2,498 codewords measured and 316 left out
after framer stalls or input holds. The specification's budget gives 48 at
34 solver multipliers, with no margin.

Grid at 1.25 times the peak workload (``make grid``, fast corner, 296.9 mW):
worst total drop 14.32 mV, 1.194% (VSS, from the taps to ``u_line3``'s
cells), VDD 1.104%; partition at most 0.205%, top at most 1.015%; highest
current density 47.4% of the 70% limit (a Metal1 rail of a partition's VDD).
Each tap's current and drop is in runs/grid_report.rst. In scan shift
(``make shift-power``, 169.8 mW at fast): 0.637% VDD and 0.744% VSS in total,
current density 25.4%.

Antenna deck: 0 markers in 31 rules at both levels (partition 712.0 s, top
with the partitions merged 1,465.3 s). Gate simulations with the delays of
both corners: all six pass with no timing check fired. Mutants: partition 30
of 30 and 18 of 20, top 26 of 30 and 17 of 20, the survivors of release 1.5.

Not run
-------

No layout was changed, so no trial layout, power attribution or congestion
run was made, and the routed DEFs were not compared with release 1.5's,
whose build is no longer on the machine; the sign-off figures agree with its
record.
