Sign-off function and early runs
================================

These are excerpts of the sign-off command's reports on the trial netlist,
from the CI runs on commits 04ce370 and cddf90d in a clean clone (the same
results in both). No lock folder lay beside
that clone, so ``lock`` was not applicable there; it passes in the working
tree.

Top, ``--only lock,design,bench,mutants``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 55 s
    OPEN  mutants      1 of 2 items passed, 477 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    figures: bench_burst_rate_pct=100 bench_decode_latency_cycles=47
    SIGNOFF PARTIAL rsd_top (not signed off): 3 passed; open: mutants

Partition, ``--only lock,design,bench,mutants`` (tested through the top's
testbench as ``dut.u_line0`` to ``dut.u_line3``)::

    PASS  bench        15 of 15 items passed, 51 s
    PASS  mutants      2 of 2 items passed, 223 s (206 s on cddf90d)
    figures: bench_burst_rate_pct=100 bench_decode_latency_cycles=47

Early runs on the placed designs, and the partition's equivalence::

    equivalence: placed rsd_line against the RTL, exit 0 after 5 s

    rsd_line:  PASS  constrained  26 of 26    PASS  exceptions  3 of 3    PASS  sdc  29 of 29
    rsd_top:   PASS  constrained  26 of 26    PASS  exceptions  3 of 3    PASS  sdc  30 of 30

Not run: coverage (from RTL freeze on), gate-level simulation, equivalence and
every layout, timing and deck check, because neither level has a clock tree or
a routed layout yet.
