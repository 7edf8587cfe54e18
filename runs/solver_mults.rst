Solver multiplier count
=======================

The key-equation solver can be built with 51 GF(256) multipliers (one
iteration a clock) or 34 (two clocks an iteration). Both were synthesized for
the slow corner with the project's synthesis script and the partition's layout
constraints, on the RTL of commit 768ccf8 with only the default of
``SOLVER_MULTS`` changed.

============  ===========  ==========  ==============  ===================
SOLVER_MULTS  cells        registers   area (um2)      worst slack (ns)
============  ===========  ==========  ==============  ===================
51            22,937       2,755       873,598         -0.298 (estimate)
34            20,559       2,810       855,835         -0.013 (estimate)
============  ===========  ==========  ==============  ===================

The area includes the four macros (538,788 um2). The rule is to take the count
that comes nearest the planned 18,000 cells a partition, so ``SOLVER_MULTS`` is
34. The partition is still 14% over the plan. Synthesized alone, the decoder
takes 13,362 cells at 34 multipliers, the tag store 4,295 and the
deinterleaver 2,218.

At 34 the decode latency is 46 cycles in the decoder's unit bench and 47 at the
partition's ports, where the output stage adds a cycle. That leaves one cycle
against the bound of 48. At 51 it was 30 and 31.
