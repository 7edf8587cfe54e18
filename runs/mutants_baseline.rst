Mutant baseline on the top
==========================

The first mutant run on ``rsd_top`` (commit d96535c) stopped before drawing any
mutant. With no mutant on, every one of the twelve testbench runs failed on the
RTL as the sign-off tool's Yosys reads and writes it back, although all twelve
passed on the RTL itself::

    error run: with no mutant on, run test=workload of rsd_tb does not pass on the
    RTL as Yosys reads it: BENCH FAIL, after: ERROR [cycle 3992] line 3
    codeword 0 byte 3: got d7 V-------, expected ab V---C---

Cause
-----

The detector merged its tracked reference byte into the write-back word with a
variable-offset slice on the left of an assignment
(``work_updated[8*cmp_lane +: 8] = ref_new``). Yosys reads that correctly, as a
mask and a shift, and writes the shift back as a part-select with a negative
start (``ref_new[$signed(-8*cmp_lane) +: 64]``). That form is legal Verilog, but
the simulator (Verilator 5.046) ignores the negative start and warns
``SELRANGE``. Every lane but lane 0 then lost its update, later tones in those
lanes exceeded the stale reference, clean symbols were taken as erased, and the
decoder received false erasures. Reading each unit alone through the same
steps and swapping it into the RTL simulation pointed at ``rsd_detect`` only,
and replacing just the four such lines in the written netlist made all twelve
runs pass.

Fix
---

The write-back word now selects each lane by a compare with a fixed slice
(commit 82dc873). The function is unchanged: Yosys ``equiv_simple`` and
``equiv_induct`` proved the old and new module equal. The Yosys-read netlist of
the new RTL passed all twelve runs, and the mutant check then drew its mutants.

=================================  ===================  ===================
Run                                Before               After
=================================  ===================  ===================
RTL, twelve runs                   12 pass              12 pass
Yosys-read RTL, twelve runs        0 pass               12 pass
Mutants over all modules           not drawn            22 of 30 caught
Mutants in control logic           not drawn            passed
=================================  ===================  ===================

The fault lies in the chain from Yosys's written netlist to the simulator, not
in the design. Only this construct was found; no other variable-offset slice
stands on the left of an assignment in the RTL.
