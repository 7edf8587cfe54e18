The kit's antenna deck
======================

Sign-off's ``antenna`` check reads the antenna rules of the technology LEF, and
its ``drc`` runs the kit's main and extra KLayout decks. The kit also has a
separate antenna deck, which neither of them runs. ``make antenna-deck`` runs
it through the kit's own runner in its antenna-only mode (deep mode, three
threads), once on the partition's GDS and once on the top's hand-off GDS, in
which the partition cell holds the partition's own layout. The partition's GDS
is the one that its sign-off configuration names under ``[files] gds``, so the
check follows that file when fill is added. The kit's fill datatype (22 on
every layer, front-end fill included) is not read by the deck, and a floating
shape on a drawing layer reaches no gate, so fill cannot change the result. The
check reads the results database and fails on any marker, on a report that is
missing, cut short or without one of the deck's 31 rules, on a crash and on a
time-out (30 minutes for the partition, 90 for the top). ``make signoff`` runs
it among the own scripts.

What the deck counts
--------------------

The deck builds each net's connectivity one layer at a time, from contact up to
TopMetal2, and divides the area of each layer on the net by the net's gate area
(GatPoly over Activ). The cumulative sums are held to these ratios:

=======================  ============================  ======  ==========
Rule                     Area over gate area           Limit   Limit with
                                                               diffusion
=======================  ============================  ======  ==========
Ant.a                    GatPoly over field            200     200
Ant.c                    Cont                          20      20
Ant.b, Ant.e             Metal1 up to each metal       200     20,000
Ant.d, Ant.f             Via1 up to each via           20      500
=======================  ============================  ======  ==========

A net counts as protected when it carries more than 0.16 um2 of any source or
drain diffusion, a driver's as well as a diode's. Every net with a driver is
therefore held to the loose limits, and taking a diode off such a net cannot
fail. The nets held to the tight limits are those with gates and no diffusion,
which in a routed block are its input ports without an antenna diode. Ant.g to
Ant.i check the diodes' size and wells.

Results
-------

``make antenna-deck`` at commit 7b71446 on release 1.1's layouts (commit
f4153db, from its clean build):

==========  =======================  ========  =======  =========  ===========
Level       GDS                      Size      Markers  Run time   Peak memory
==========  =======================  ========  =======  =========  ===========
rsd_line    ``6_final.gds``          32.6 MB   0        422.9 s    2.64 GB
rsd_top     ``rsd_top.gds``, merged  67.4 MB   0        964.7 s    4.94 GB
==========  =======================  ========  =======  =========  ===========

From commit 602696e on, the two levels run as two jobs, because the deck runs
mostly on one core. At that commit, on one thread each, ``make antenna-deck``
took 14.0 minutes (partition 422.8 s, top 835.0 s, 0 markers at both). The
partition's run took the same time on one thread as on three.

No fault was found, so no layout stage changed. Both levels pass every rule.
The margin on the tight limit is small, though. The router's antenna repair
stops just under the technology LEF's cumulative ratio of 200, which is the
deck's limit too. By the abstracts' figures, 13 of the partition's 67 inputs
without a diode are over 180 and the largest (``in_data[6]``) is at 198.5, and
10 of the top's 131 are over 180, the largest at 195.7. The deck reports no
ratio on a net that passes, but its ratio for ``in_data[6]`` with the strip
below, 642.0 for 80 um2 of strip over 0.1807 um2 of gate, leaves about 199 for
the net as routed. Inside the chip every partition input is driven by the top,
so the tight limit binds only the top's own inputs there.

Bad inputs
----------

``make antenna-check-tests`` (commit 11d91e0, same layouts) draws a 400 um
strip on the pin layer of one input in a GDS copy, out through the die edge
where nothing else lies, so that it touches only that input's net. Each pin was
chosen so that its gate is reached through the pin's own layer, since the deck
counts a layer's metal only on the nets that exist once that layer is drawn.

==========================  ===============  =======================  ====================  ==========
Case                        Strip            Ratio at the gate        Markers               Run time
==========================  ===============  =======================  ====================  ==========
``in_data[6]``, partition   Metal4, 80.1     642.0 up to Metal4       8 (Ant.b_Metal4 to    452.4 s
                            um2                                       Ant.b_TopMetal2)
``apb_penable``, top        Metal3, 80.2     491.3 up to Metal3       10 (Ant.b_Metal3 to   440.0 s
                            um2                                       Ant.b_TopMetal2)
==========================  ===============  =======================  ====================  ==========

On the release 1.3 layouts both cases passed the deck, first at the pin's
width and then with the strip widened to 30 um outside the cell. The wide
plates began at the cell's edge and joined the neighbouring pins, one with a
diode, and ``in_data[6]`` now reaches its gate only through Metal5. Since
commit 9cb722a the plate begins 5 um outside the cell, the generator fails on
a strip that touches another net, and the cases are ``in_symbol[0]`` of the
partition (11,930.1 um2 on Metal4: 8 markers, Ant.b_Metal4 to
Ant.b_TopMetal2) and ``apb_paddr[1]`` of the top (11,930.2 um2 on Metal3,
with the top's diode: 10 markers, Ant.e_Metal3 to Ant.e_TopMetal2). The
record Release 1.3: the three own checks that failed gives the cause.

The top's case leaves the four partitions out of the copy, which halves the
run. A one-off run of the check on that copy without the strip passed (0
markers, 462.8 s on one thread), so every marker comes from the strip. At the
partition, the copy without the strip is the GDS of the results above. The
check also fails on a GDS that is missing, on a file that is not a layout (the
runner stops without a report), on a time-out of 5 s, on a results database
cut short and on one written by another deck. With the two strips as two jobs
(commit 602696e, one thread each) the checks failed as they must in 7.3
minutes (partition 431.7 s, top 419.1 s, the same markers), and with the
layout that is not one added all seven did, in 7.9 minutes.

In ``make signoff`` the deck therefore adds about 14 minutes to the own scripts
and its bad inputs about 7 minutes to the checks of bad inputs.

The top's antenna areas in its abstract
---------------------------------------

The abstract writer gives the top's pins their partial metal area by layer, and
the gate and diffusion area that each layer reaches, but no totals. The top's
abstract now adds each signal and clock pin's total gate area (from the cells'
LEF, and for a partition pin from the partition's own abstract) and its total
diffusion (drivers and antenna diodes, as the deck counts them), as the
partition's abstract does. The LEF read-back lists every pin's areas as
OpenROAD reads them, and ``make views-lef`` (commit 383785d) holds them to the
routed DEF. Each input needs a gate area and each output a diffusion area, and
the totals and each layer's partial metal (the metal that reaches the pin
through that layer and the layers below it, less the pin shape) must match
within 0.0005 um2 and 0.005 um2 plus 0.1%. On release 1.1's layout all 308
pins' totals and all 513 partial metal areas match. The partial metal is
smaller than the net's whole metal where the route climbs before it reaches a
gate: ``apb_paddr[0]`` carries 0.024 um2 on Metal3 and 18.034 um2 on Metal4,
where its net has about 8.0 and 18.0 um2 in all. ``make views-check-tests``
fails on a copy of the abstract without the gate area of ``apb_paddr[0]`` and
on one without its partial metal.

Until release 1.2 the partition's abstract had no total gate area on ``clk``
(0.7254 um2 of gates) and no total diffusion on the nine inputs with an
antenna diode. From commit c7d4301 it carries both, and ``make views-lef``
holds its pins to the partition's routed DEF as well (the record Views against
sign-off, Antenna areas of the abstracts).

The top's inputs from release 1.3
---------------------------------

The router's repair leaves an input without diffusion just under the tight
ratio, and the chip's own wire to the port adds metal over the same gate area.
The top's antenna guard therefore puts a diode beside each input port whose
net has none yet, before the global route, and ``make antenna-ports``
(``flow/antenna/port_ratios.py``) reads every input of the top's abstract. It
takes the writer's largest cumulative area ratio (``ANTENNAMAXAREACAR``) and
fails on a port above 90% of the deck's limit for its net: 180 without
diffusion, 18,000 with more than 0.16 um2 of it (and 18 or 450 on the via
ratio). It also fails on an input without a total gate area or without a
ratio, and on a missing abstract.

=====================================  ======  ============  ========  ===========================
Layout                                 Inputs  With a diode  Over 180  Highest without a diode
=====================================  ======  ============  ========  ===========================
release 1.2                            183     52            10        195.7 (``dm3_byte_data[2]``)
top laid out again at commit 31e09f6   183     183           0         none
=====================================  ======  ============  ========  ===========================

The guard placed 183 diodes at the ports beside its 449 at the partition
edges, and the router then inserted no diode of its own (release 1.2: 34 at
global route and 18 at detailed route). The highest ratio on a port with its
diode is 796.7 (``scan_in[8]``). ``make antenna-ports-check-tests`` sees the
check fail on a copy of the abstract in which ``apb_paddr[4]`` is as release
1.2 routed it (``tests/cases/antenna_port_over_ratio.sed``: no diffusion,
ratio 195.4) and on a missing abstract::

    FAIL rsd_top: input apb_paddr[4] at ratio 195.4, above 180 without a diode

The layout run that placed the diodes ended with the same routing results as
release 1.2 (0 detailed-route violations, 0 antenna violations), but its
routing-stage setup repair strung 16 buffers on the ``test_mode`` reset tree,
which left the layout's worst setup slack at +0.273 ns (recovery at
``u_regs.g_config[1].line_cfg2_q[15]``, slow corner, the flow's own
extraction) against +0.829 ns in release 1.2. The placement was the same in
both runs. Sign-off did not run on this layout. ``make antenna-deck-top`` on
its hand-off GDS with the new fill (commit 08bea42, three threads) found 0
markers in 31 rules in 1,126.1 s. The partition's layout did not change, and
its deck was not run again.

drc with the extra rules
------------------------

Sign-off's ``drc`` runs the kit's extra rules (272 of its 862 KLayout rules,
in six parts of one core each) unless ``--release`` is given for a design of
over 10,000 cells. Both levels are over that count (20,552 and 16,411 cells
synthesized, 94,366 with the partitions), so the ``--release`` runs of release
1.1 left the extra rules out at both levels. The run that checked them is the
clean-checkout ``make signoff`` of f4153db, whose ``drc`` reports and logs are
in its build:

==========  ==============  ===============  =================  ==================
Level       ``drc`` check   Extra rules,     Extra rules, sum   Main rules, sum
                            first to last    of the six parts   of the three parts
==========  ==============  ===============  =================  ==================
rsd_line    908.5 s         11.7 min         31.1 min           6.2 min
rsd_top     1,475.8 s       16.0 min         47.1 min           9.7 min
==========  ==============  ===============  =================  ==================

Every part of both levels reported 0 markers. The main parts ran alongside the
extra ones and ended 2.6 minutes (partition) and 5.0 minutes (top) before the
last extra part, so the extra rules added at least that much to each ``drc``
check. The ``--release`` runs' own ``drc`` times were not in the build that
was read.

Not checked
-----------

Apart from the top's run above, this record's deck runs are on release 1.1's
layouts. The deck's ratios near the tight limit were read from the
markers of the bad inputs and from the abstracts' figures, since the deck
reports no ratio on a net that passes.
