Release 1.3: the three own checks that failed
=============================================

``make signoff`` of release 1.3 (commit 60db6b3) failed three of the
project's own scripts: the gate simulation with delays in scan shift at the
slow corner, and the bad-input tests of the views' read-back and of the kit's
antenna deck. None of the three was a fault of the layouts. Each check had
lost its grip on the new layouts, and each is mended below. The layouts, RTL
and constraints are those of release 1.3.

Gate simulation with delays
---------------------------

The simulator writes each timing-check violation with its instance, check,
times and limit, but names no data pin. A setup or hold violation at a scan
flop's ``D`` while ``scan_en`` is high is counted apart, because the flop then
takes ``SCD``, and the check found the pin by matching the violated limit with
the flop's limits in the SDF. On the release 1.3 netlists, 2,147 violations on
101 flops had a limit within 1 ps of both ``D`` and ``SCD`` (2,077) or ``D``
and ``SCE`` (70), so they could not be counted apart and the run failed.

A second run of the bench, with every edge at ``D``, ``SCD`` and ``SCE`` of
two of those flops printed (``u_regs.apply_capture[0][11]`` and
``u_regs.u_snap_req_sync.meta``), showed that each violation's event time is
exactly that of an edge at ``D``. At ``u_regs.apply_capture[0][11]``, for
example, ``D`` changes at 182.148 ns and the flop's clock edge follows at
182.460 ns. The bench clocks ``clk`` and ``pclk`` from one source, so each
shift of the ``pclk``-domain registers reaches the ``D`` of their ``clk``-domain
capture registers shortly before the ``clk`` edge. ``SCD`` changed 0.37 to 0.48 ns
after that edge.

The check now does this by itself. Where a violation's limit fits ``D`` and
another pin, it runs the bench once more with every edge at those pins of
those flops printed (``GATE_WATCH``), and counts the violation apart only if
``D``, and no other candidate pin, changed at the event time. A new bad input,
``tests/cases/gate_sdf_shared_limit.sed``, sets the setup limits of both
``SCD`` and ``D`` of the first flop to 25 ns. It fails on the 17 violations
that the edges place at ``SCD``, while its ``D`` violations are counted apart.

``make gate gate-check-tests`` on the release 1.3 build at commit 2e162b6:

==================  ===========  ================================  ============
Run, with delays    Verdict      Violations, all at D in shift     Placed by
                                                                   edges
==================  ===========  ================================  ============
BIST, slow          PASS, 31 s   0                                 0
scan shift, slow    PASS, 46 s   6,768 on 223 flops                2,147
capture, slow       PASS, 486 s  322,221                           102,149
BIST, fast          PASS, 21 s   0                                 0
scan shift, fast    PASS, 31 s   315 on 10 flops                   123
capture, fast       PASS, 421 s  14,928                            5,851
==================  ===========  ================================  ============

Both capture runs compared 64,304 unloaded bits with the run without delays
and found none different (768 unknown in the reference and 1,408 from the
macros' read data masked, 16,370 changed by the captures). The second run of
the bench adds 20 to 30 s to a scan run. All fifteen bad inputs failed their
checks.

Views' read-back
----------------

The read-back compares each port group's slack in the top's views with
sign-off's worst path at the group's ports, and falls back to flat timing
only for a group that sign-off's report leaves out. Since release 1.3 sign-off
lists a hold path at ``fr_ready``, so the bad input that lowers flat hold at
``fr_ready`` to 0.1 ns never reached the comparison and passed. The test now
also takes ``fr_ready``'s paths out of a copy of sign-off's reports
(``tests/cases/views_signoff_no_fr_ready.sed``), so flat timing stands in
and the read-back fails: the view is 0.073 ns more optimistic than flat timing
at ``fr_ready``, over the tolerance of 0.05 ns. ``make views-check-tests``
passes with all thirteen bad inputs failing (release 1.3 build, commit
bb3dfcc).

Kit's antenna deck
------------------

The bad input draws a strip of 400 um on an input pin, widened to 30 um
outside the cell, and must fail the kit's deck. The plate began at the cell's
edge, so it joined the pins beside the strip's own, which lie 1.92 um apart on
the partition's north edge. A connectivity extraction of a clip of the
partition's strip layout showed the strip's net reaching a diode (2.0154
um2 of diffusion) of a neighbouring input and 2.48 um2 of gate poly, which
kept its ratio under the deck's limit for a net with a diode. The first
choice of pin, ``in_data[6]``, also reaches its gate only through Metal5, and
the deck counts a Metal4 strip only against gates that Metal4 and the layers
below join. At the top, ``apb_penable`` reaches its gate on Metal4, so its
Metal3 strip had failed only through the same short.

The plate now begins 5 um outside the cell. The strip generator fails when
the strip or the plate touches a shape of another net, and a new case with the
plate at the edge fails there (9 shapes of other nets). The cases use pins
whose gate the pin's own layer reaches: ``in_symbol[0]`` of the partition
(Metal4, no diode) and ``apb_paddr[1]`` of the top (Metal3, with the top's
diode). ``make antenna-check-tests`` passes on the release 1.3 layouts
(commit 9cb722a): the partition's strip fails with 8 markers in Ant.b_Metal4
to Ant.b_TopMetal2 at the gate of ``input3271``, the top's with 10 markers in
Ant.e_Metal3 to Ant.e_TopMetal2, and all eight checks failed on their bad
inputs.

Density rows, tried again
-------------------------

The six ``tool:`` rows of the top (AFil.g2 and M1Fil.h to M5Fil.h, the
density windows across the notch) were run again with sign-off 1.6d:
``signoff run signoff/rsd_top.toml --only drc`` on the release 1.3 layout
flagged the same 33 markers (6, 5, 6, 6, 5 and 5) in 2,605 s, so the rows
stay.

make signoff again
------------------

``make signoff THREADS=4 SIGNOFF_JOBS=8`` ran from a clean clone of commit
9cb722a with an empty build, as the release run did, and exited 0 after
181 min (22:42 to 01:44 UTC, beside a CI run and trial layouts of the top).
The routed DEFs of both levels are byte for byte those of the release run,
and sign-off's figures are the same.

================================  ==============================================================
Step                              Result
================================  ==============================================================
sign-off, ``rsd_line``            SIGNOFF PASS, 30 passed
sign-off, ``rsd_top``             SIGNOFF OPEN, 30 passed, open ``drc`` (the six ``tool:`` rows)
``make gate``                     every run passes, the six timed runs as in the table above
                                  (scan capture 637 s at slow and 546 s at fast)
kit's antenna deck                0 markers at both levels (671.5 s and 1,309.4 s)
bad-input tests                   every one fails as it must: gate 15, views 13, antenna 8,
                                  flat timing 6, fill 6, grid 5, top 5, density windows 4,
                                  capture 4, shift power 3, Activ 2, antenna ports 2
make signoff                      "every level and script passed", exit 0
================================  ==============================================================

``signoff run --release`` was not run again, since the layouts are those of
the release run, where the partition passed and the top failed on the same
``tool:`` rows.
