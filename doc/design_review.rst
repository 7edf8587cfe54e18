=========================
Bowhead-RSD design review
=========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Findings R1 to R8 come
from that review and cases S1 to S5 from a second review of the plan. Findings
H1 and H2 come from reading the records of release 1.0, findings H3 to H14
from reading those of release 1.1 before release 1.2, findings H15 to H27
from the measurements of the release 1.2 layouts before release 1.3,
findings H28 and H29 from the release 1.4 layout, finding H30 from the
clock tree power of release 1.3, and findings H31 to H33 from the release
1.5 layouts. Each row gives the
failing case, its severity, the fix now in the specification, and the
testbench run or layout check that covers it.

The review found these sound as planned: the macro sizes and count, the 8 KB of
the two banks and the 8,192 codes of the tag store, the partition outline at 53%
utilization, the SRAM read path captured at the pin, the solver path, bank
alternation for I above 1, the latency totals of 34 and 46 cycles, the split of
the drop limit, the drop from the taps to the foot partition, the current
density in trunks, headers, taps and TopVia2, and the trunk-over-strap geometry
in both columns and orientations.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With I = N = 64, R = 16, D = 9 and 640-byte symbols, every other one
       erased, a codeword that ends 140 bytes into an erased symbol has 16 bytes
       that leave before that symbol's verdict. Decoded as clean, they are 16
       unknown errors against 8 correctable, although 16 erasures are
       correctable.
     - high
     - A verdict delay E on every branch, at least the longest symbol, with
       (D - 1)(I - 1) + E + 16 <= 8,192. The line holds while a leaving byte's
       verdict is pending.
     - workload (every codeword corrected with its full erasure load),
       verdicts (a symbol longer than E holds the line, flags checked)
   * - R2
     - With N = 255, 51 multipliers and 1,000-byte bursts, codewords waiting
       for verdicts held the output, so a burst's last codeword left about 230
       cycles after its verdict (54 to 61 with N = 64 and 34 multipliers).
     - high
     - With R1 the decoder never waits. Latency counts from the last byte
       leaving the deinterleaver, 48 cycles at the partition's ports with 34
       solver multipliers (32 with 51).
     - every run checks each codeword against 48 cycles and prints
       ``FIGURE decode_latency_cycles``, with a locked goal on its maximum
   * - R3
     - I = 255, D = 32 with 500-byte symbols, or I = N = 64, D = 127 with
       64-byte symbols, keep 19 to about 124 symbols in the memory. A 4-bit tag
       is reused while bytes of its earlier symbol are stored, and they take
       the wrong verdict.
     - high
     - The tag store holds only verdict codes (13 defaulted clean, 14 clean,
       15 erased). A symbol keeps one of 14 table entries only until its
       verdict code is written back for all its bytes, and an entry is reused
       only after that.
     - tags (I = N = 64, D = 127, short symbols, verdicts that differ
       between symbols 14 apart, every byte's flag checked)
   * - R4
     - The pin window lay between the tag macro and the codeword buffer, at
       least 403 um from the partition's west edge. Flipped, ``u_line2``'s
       window faced the notch edge, which the top does not own. Unflipped, it
       faced ``u_line1``'s across one 40 um channel, 190 horizontal tracks for
       about 200 nets.
     - high
     - The window moves to the partition's northwest corner. The byte stream
       and verdicts sit at the west end of the north edge, the other 82 pins at
       the north end of the west edge. ``u_line0`` and ``u_line1`` are placed
       MX, ``u_line2`` and ``u_line3`` R0, and the die's west margin is 35 um.
       Line pins sit on the notch edges near X, with the partitions set back by
       a channel. A window on the north edge alone still overflowed the top's
       global route by 1,123 tracks at ``u_line1`` and ``u_line2``.
     - floorplan check (pin sides, channel widths, orientations), top global
       routing without overflow
   * - R5
     - A line enabled between a symbol's ``err_first`` and ``byte_first``
       counts the two streams from different symbols. Every verdict lands on
       the neighbouring symbol and codewords are framed from an arbitrary byte.
     - medium
     - The ingress arms at the first symbol that starts on both streams in the
       stated marker order, numbers it 0 on both and passes the number with
       ``in_first``.
     - arming (enable inside that window, both marker orders, every erasure
       flag checked)
   * - R6
     - With 200-byte symbols, I = 16 and D = 161, holding ``fr_ready`` low for
       three symbol periods let the input fill spare memory until a new symbol
       took a tag whose bytes were still stored.
     - medium
     - One byte goes in and one comes out in the same cycle, and ``in_ready``
       falls whenever the output cannot move.
     - stall (``fr_ready`` low for several symbol periods in mid-traffic, no
       byte lost, duplicated or misflagged)
   * - R7
     - ``presetn`` while the ``clk`` side loads the configuration shadows can
       leave a mix of new and default bits, such as an I and D that are not
       co-prime. ``rst_n`` during a snapshot gives a mixed read or a false
       acknowledge.
     - medium
     - Each transfer register is written only by its own domain and not
       cleared by the other's reset, and the receiving side captures and then
       commits.
     - transfer_reset (each reset in every cycle of an apply and of a snapshot)
   * - R8
     - For RS(64,48) with nine byte errors the solver can return a locator of
       degree 8 or less whose roots partly fall on shortened positions. The
       failure shows only when the Chien search ends, after 63 bytes have left,
       some of them changed.
     - medium
     - A solver failure is marked from the first byte. A Chien failure is
       marked on the last byte, whose status is final.
     - uncorrectable (R/2 + 1 and more errors, status checked against the
       reference model)
   * - S1
     - The peak workload cannot exist with equal symbols. With 1,024-byte
       symbols, every other one erased, N = 64 and R = 16, codewords average 32
       erasures against a limit of 16. The decoder drops them, and the grid
       would be sized on activity without erasure solving or Forney correction.
     - medium
     - Erased symbols are one seventh as long as clean ones (128 and 896
       bytes). With I = N = 64 and D = 33 every codeword holds exactly 8
       erasures, and 4 errors are added.
     - workload (every codeword corrected, no erasure drop, no uncorrectable
       status)
   * - S2
     - One missing verdict stops the stream. With E equal to the symbol length
       and symbol 7's ``err_last`` lost, symbol 8's first byte waits for symbol
       7's verdict. A demapper that stops both streams when its bytes are
       blocked never sends the tone that would have declared it missing, and
       the line hangs.
     - high
     - The deadline is the next symbol's first byte presented at the
       partition. A verdict still pending then is taken as clean and counted,
       and ignored if it comes later.
     - verdicts (a lost ``err_last`` in mid-traffic, no hang,
       ``VERDICT_MISSING`` and status bit 8 checked)
   * - S3
     - A line restarted in mid-traffic loses alignment. With 100-byte symbols,
       N = I = 64 and D = 3, it arms at stream byte 100, byte 36 of a codeword,
       and frames every later codeword wrongly. Symbol and codeword starts
       coincide once in 16 symbols, and no port marked them.
     - high
     - ``dmN_byte_align`` marks every symbol whose first byte starts a
       codeword, and arming waits for one.
     - arming (``rst_n`` and a disable and enable in mid-traffic, every
       codeword checked against the encoder's framing)
   * - S4
     - A ``pclk`` reset during a transfer can commit a mixed value. If
       ``presetn`` falls just before the ``clk`` side captures an apply, a
       transfer register with a reset clears during the capture, and a running
       line commits some old and some cleared bits. Snapshots under ``rst_n``
       fail the same way.
     - high
     - Transfer data registers have no reset, are loaded only when the
       handshake is idle (also after a reset) and are held until acknowledged.
       Resetting a request cannot start a transfer.
     - transfer_reset, resets (each reset in every cycle of an apply and of a
       snapshot, at its minimum length, from a random start state)
   * - S5
     - I = 1 with an even D keeps reads in one bank. With I = 1, D = 128,
       N = 64 and E = 1,024, reads step by one byte, so bank bit 7 holds for
       128 reads while the writes need the same bank, and 128 input bytes wait
       on a write path sized for about 16.
     - high
     - The bank bit is address bit 0 whenever I = 1.
     - config (I = 1 with D = 128 and E = 1,024 at full rate, every byte
       checked)
   * - H1
     - The hand-off views and flat timing read the flow's nominal extraction,
       with a tenth of the technology LEF's cut resistances and no capacitance
       spread, while sign-off scales the capacitance by 1.12 at slow and 0.88
       at fast. The top's views were up to 0.60 ns more optimistic than
       sign-off at setup and 0.15 ns at hold, and the top's sign-off timed each
       partition through such views.
     - medium
     - Views of both levels and flat timing are written on sign-off's
       extraction, capacitance scale, derates and checks, one corner a
       session, and the read-back fails a port group that is more than
       0.05 ns optimistic.
     - ``make views-readback`` (top in ``func`` and ``shift``, partition in
       ``func``), ``make flat-timing`` (every mode at slow and fast)
   * - H2
     - No run ever showed the top a failing macro, so the path from a macro's
       BIST failure to ``mbist_fail`` had never been exercised. Mutant 12,
       which ignores every partition's failure at the top, survived.
     - medium
     - The testbench's SRAM models take a stuck read bit that the bench
       plants by instance, and a BIST run faults one macro of each kind in turn.
     - mbist_faults (a 512x64 macro in one partition, a 512x16 macro in
       another, a reference macro of the top; ``mbist_done`` at its edge and
       ``mbist_fail`` set)

   * - H3
     - After each load the tester pulses the clocks with ``test_mode`` high
       and ``scan_en`` low, a state that no sign-off mode timed. Pulsed
       together, ``clk`` and ``pclk`` make the register file's paths between
       them (``u_regs.apply_data``, the ``*snap_q`` registers, the
       synchronizers) same-edge paths whose hold depends on ``clk`` latencies
       of 0.93 to 1.22 ns at the fast corner and 2.16 to 2.70 ns at the slow
       one (flat timing of release 1.1), and the shared clock constraints waive that hold in
       both directions. In test mode the resets reach every reset pin through
       the bypasses with a bound and no hold check.
     - high
     - The tester pulses one clock in each capture cycle and holds the other
       still. A ``capture`` mode at both levels (``test_mode`` 1, ``scan_en``
       0, ``mbist_en`` 0, both clocks at 40 ns, the port budgets of
       ``shift``) has its own clock and port entries. The resets are inputs
       against their clocks, with recovery and removal at every reset pin.
       Every crossing entry names its modes, and capture's entry gives the
       one-clock reason.
     - sign-off's capture mode at both levels (``--only timing,crossings``
       at 707a6d9, partition +29.555 / +0.014 ns, top +3.827 / +0.073 ns),
       ``make flat-timing`` in capture at both corners (4150ecd),
       ``gate-timed-capture-slow`` and ``-fast`` (the held clock makes no
       pulse); Scan capture timing
   * - H4
     - The chip had Liberty views and boundary constraints of the top for
       ``func``, ``shift`` and ``bist`` only, so it could not time capture.
       The top's sign-off reads one partition view, written with
       ``test_mode`` at 0, in every mode, so test-mode paths across the
       partition boundary were timed by no sign-off run.
     - medium
     - ``make views`` writes the top's capture Liberty at three corners and a
       capture boundary constraint file, and the read-back compares them and
       a reset group with sign-off. Flat timing's ``shift`` and ``capture``
       figures are named as the run that covers the boundary's test-mode
       paths.
     - ``make views-readback`` (capture within +0.017 ns, resets within
       0.016 ns, 60a7992), ``views-check-tests`` (a ``rst_n`` budget 1.1 ns
       too loose fails by 1.116 ns), ``flat-check-tests`` (capture
       constraints without the resets' input delays); Scan capture timing
   * - H5
     - In scan shift every clock gate is open and the chains carry random
       data, but the grid was solved only at 1.25 times the peak workload.
       The top's own logic draws 51.2 mW in shift, 1.57 times its share of
       that load.
     - medium
     - ``make shift-power`` takes the activity of a gate-level shift run with
       random loads, gives each level's power at the fast corner beside the
       grid's load and solves the grid at the shift power. The block draws
       175.5 mW, 57% of 308.0 mW, with every drop below its value at the
       load, so the tester shifts all 20 chains at once at 25 MHz.
     - ``make shift-power`` and ``shift-power-check-tests`` (a clock gate
       held closed, ``test_mode`` low, a dump that ends inside the window),
       f447bf7; Power in scan shift
   * - H6
     - The gate checks replaced the kit's clock gate ``sg13g2_slgcp_1`` with
       a model without timing and gave every flip-flop a fixed clock-to-output
       delay of 0.1 ns. With an SDF every gated branch would clock early
       against sign-off's tree, so the memory BIST that the specification
       requires on the final netlist had never run with the routed wires'
       timing.
     - high
     - The runs with delays use the kit's cell and macro models as they are,
       with one SDF per corner from the flat analysis. A run fails on any
       entry that does not annotate, on a timed cell without an entry and on
       any timing-check violation but one at a scan flop's D pin while
       ``scan_en`` is high. ``make gate`` runs memory BIST, scan shift and a
       capture test with random loads at the slow and fast corners.
     - ``gate-timed-mbist``, ``-scan`` and ``-capture`` at slow and fast
       (``make gate`` at 9c99af1), ``gate-check-tests`` (six new bad inputs,
       among them a late clock buffer that only the capture compare
       catches); Gate-level simulation with delays
   * - H7
     - The integration notes, which the chip team reads first, still
       described the first pass. They said the top was not signed off and
       gave top setup and hold of +0.386 and +0.088 ns and a tightest gcell
       of 108%.
     - medium
     - The notes give each figure from the run that made it, release 1.1's
       ``make signoff`` unless the text names another. The sections on scan
       capture, shift power and gate simulation with delays give the figures
       of their runs on the layouts of release 1.1.
     - integration notes, read against the release 1.1 record and the
       records of the capture, shift power and timed gate runs. The figures
       of the release 1.2 runs are pending.
   * - H8
     - The top's sign-off excerpt came from a run before release 1.0 (SIGNOFF
       OPEN, with the BIST coverage exclusion that release 1.1 removed), and
       the partition's also predated release 1.1.
     - low
     - Both excerpts are to be renewed from the release 1.2 run, each naming
       its run and commit.
     - pending, the release 1.2 ``make signoff``
   * - H9
     - The README and the release 1.1 record gave the partition's mutants as
       29 of 30, but the clean-checkout ``make signoff`` of f4153db gave
       30 of 30 with one proved equivalent, and 18 of 20 in control logic
       with two set aside by rule.
     - low
     - Mutant 12 (``u_rst_sync.held`` stuck at 1) survived until commit
       d400eee added the bench's monitor of every port through each reset,
       which holds ``mbist_done`` to the 5,132nd edge. Every run since
       catches it in ``mbist``. The records give the figure as the runs give
       it.
     - sign-off ``mutants`` (release 1.0 ``--release`` at 50180a6, release
       1.1 ``make signoff`` at f4153db, 92198cb); Release 1.1, Mutants
   * - H10
     - The partition's coverage kept the two points of ``rsd_mbist`` for a
       BIST read that differs out, because the kit's macro models never fail,
       though the project's own models plant such a fault at the top.
     - medium
     - The partition's sign-off simulates the testbench's SRAM models and
       runs ``mbist_faults``, and the exclusion is gone. The planted fault's
       path is matched part by part, so that it holds in the netlists that
       sign-off flattens.
     - ``mbist_faults`` in the partition's bench and gate simulation
       (``--only bench,gatesim,coverage,mutants,rtl`` at 92198cb, 844 of 844
       lines and 331 of 331 branches, none excluded); Partition BIST with a
       faulty macro
   * - H11
     - Release 1.1 had no metal fill, and its sign-off did not check density.
       Every layer but GatPoly and TopMetal2 missed its global minimum, and
       with the flow's boundary on 189/4 the density deck would count the
       notch as empty.
     - high
     - Fill stages at both levels write new GDS files and leave the routed
       databases as they are. The partition fills its front end and Metal1 to
       Metal5, the top fills its own area and channels and TopMetal1 and
       TopMetal2 over the L, with no fill in the notch, under the taps or
       beside the TopMetal2 trunks, and draws the L on 189/0. The top's
       sign-off runs the kit's density deck. The deck counts the part of a
       window outside the L as empty and flags the windows across the notch,
       which stay open as tool rows with an own check in their place.
     - ``make line-fill``, ``make top-fill``, ``make fill-check`` (six bad
       inputs), sign-off ``drc`` with density at the top, ``make
       density-windows`` (four bad inputs); Fill and density
   * - H12
     - Sign-off extracts the routed database, which holds no fill, so no
       timing saw the fill's capacitance.
     - medium
     - ``make fill-timing`` puts each level's fill into a copy of its routed
       DEF as a grounded net, extracts it as sign-off does and times both
       levels. Grounded fill bounds floating fill from above.
     - ``make fill-timing`` (net capacitance +9.5% and +9.8% at the slow
       corner, worst setup and hold still met at both levels); Fill and
       density
   * - H13
     - Sign-off's ``antenna`` check reads the technology LEF's rules, and its
       ``drc`` leaves out the kit's separate antenna deck, so the deck had
       never run on the GDS. The top's LEF gave its pins antenna figures only
       by layer.
     - medium
     - ``make antenna-deck`` runs the kit's deck on the partition's GDS and
       on the top with its partitions merged, and fails on any marker or an
       unread report. The top's LEF gives each pin its total gate and
       diffusion areas, which the views' read-back holds to the routed DEF.
     - ``make antenna-deck`` (0 markers at both levels), ``make
       antenna-check-tests`` (long strips on input ports and broken
       reports), ``make views-lef`` and ``views-check-tests``; Kit antenna
       deck
   * - H14
     - A ``--release`` run of over 10,000 cells leaves out the kit's extra
       DRC rules, so no release record named the run that checked them.
     - low
     - The release record names the ``make signoff`` runs, whose ``drc``
       runs the main and the extra rules at both levels, with their times.
     - ``make signoff`` of release 1.2; Release 1.2
   * - H15
     - The top's hold ECO of release 1.2 added 982 buffers and resized 79
       cells for 9 endpoints under its 0.1 ns margin. From its sixth round no
       endpoint was under the margin, but the repair went on padding
       endpoints that met it narrowly, in the register file's counters and
       snapshots (946 endpoints in all).
     - medium
     - The last hold repair of each level is an ECO after detailed routing
       that gives one cell to each endpoint under its margin, on that
       endpoint's own pin, and to no other. The flow's repairs after the
       clock tree and at global route keep 0 and -0.01 ns.
     - Hold cells counted in every layout run (``final/hold_cells.txt``);
       ``make recovery``; Release 1.3, Hold repair
   * - H16
     - The flow repaired hold on estimated wires (partition) or on the layout
       tool's own extraction without sign-off's capacitance scale (top), so
       a 0.1 ns margin padded endpoints that sign-off found well clear, and
       could still leave others short.
     - medium
     - Each pass of the ECO writes the routed DEF, extracts it as sign-off
       does (the kit's rules, the technology LEF's cut resistances, C x1.12,
       x1 and x0.88) and times hold at the fast corner on that. Its margin,
       0.02 ns with 5 ps of padding, comes from the measured difference
       between its timing and sign-off's.
     - ``make hold-eco-check-tests`` (a margin the ECO cannot reach);
       sign-off ``slack`` at both levels; Release 1.3, Hold repair
   * - H17
     - The capture mode's reset removal checks (+0.014 ns at the partition's
       ``u_rst_sync``, +0.073 ns at ``u_pclk_rst_sync``) were timed only by
       sign-off, since the flow's constraints waive them, so no repair
       looked at them.
     - medium
     - The ECO loads the capture constraints as a second mode and repairs
       hold over both modes.
     - sign-off ``slack`` in ``capture`` at both levels; Release 1.3, Hold
       repair
   * - H18
     - The layout read the single-port macro's timing from a copy of its
       Liberty whose read pins carry a capacitance limit of 6.4e-14 in a
       library counted in picofarads, so every read net got a buffer, and
       the capture registers drifted up to 276 um (top) and 724 um
       (partition) from their pins. The top's worst path ran through such a
       buffer.
     - high
     - Both levels take the macro's timing from the kit. Each group of four
       read registers has an exclusive fence beside the macro's pins, and
       the channels between facing macros are held for their fences.
     - ``make capture-check`` (every read pin drives its register directly,
       within 150 um) and ``make capture-check-tests`` (four bad layouts);
       Release 1.3, SRAM read paths
   * - H19
     - The partition's abstract gave ``clk`` no total gate area and its nine
       inputs with a diode no total diffusion area, so the chip's antenna
       check could not see them.
     - medium
     - The abstract writes both, and the views' read-back holds every pin's
       totals to the routed DEF.
     - ``make views-lef`` and ``views-lef-check-tests``; Release 1.3,
       Hand-off views
   * - H20
     - Ten of the top's inputs, where the chip's wires land, had an antenna
       ratio over 180 of the tight limit of 200 (highest 195.7), with no
       diode at the pin.
     - medium
     - The antenna guard places a diode at every input port of the top. The
       partitions' inputs keep the diode that the top puts at every
       partition edge net.
     - ``make antenna-ports`` and its bad input, ``make antenna-deck``;
       Release 1.3, Antennas
   * - H21
     - Fewer cells leave more area to filler cells, and the front-end fill
       kept off every cell instance, so global Activ (35.2% against a
       minimum of 35%) had no room for a layout with fewer cells.
     - medium
     - The Activ fill reaches up to the cells' own shapes at the kit's
       spacings, in smaller shapes and strips.
     - ``make activ-density`` (fails below 35.2%) and its bad inputs, sign-off
       ``drc`` with density; Release 1.3, Fill and density
   * - H22
     - The clock trees aimed their leaves at the libraries' 84 ps and drove
       most of them with ``sg13g2_buf_8``, which cost power at the peak
       workload without a timing need.
     - low
     - The tree builder aims the leaves at 0.2 ns and uses buffers only.
     - ``make grid`` and sign-off ``power``; Release 1.3, Power
   * - H23
     - The top's global route ended with one gcell edge a track over its
       capacity and its tightest area at 107% of what detailed routing can
       fill. The placer had filled the dead-end channel above the notch with
       318 cells, whose nets left through the corner where the line pins do.
     - medium
     - A hard keep-out covers that channel, global placement aims at 0.85 of
       the routing capacity, and Metal2 keeps a quarter of its tracks back
       in the global route. No edge is over. The tightest area is 110%, above
       the goal of 100%, and stays open.
     - The top's global routing log in every layout run; Release 1.3,
       Congestion
   * - H24
     - The comment at the head of the top's antenna guard said that the
       partition's abstract carries no antenna areas, which has not been true
       since release 1.2.
     - low
     - The comment now gives the guard's reason as it stands.
     - Reading ``flow/rsd_top/antenna_guard.tcl``
   * - H25
     - The gate-level check placed a timing-check violation at a scan flop's
       D pin by its limit alone, since the simulator names no pin. On the
       release 1.3 netlists 2,147 violations had a limit within 1 ps of both
       D and the scan input or scan enable, so scan shift with delays failed
       though every one of them was at D.
     - medium
     - Where a limit fits D and another pin, the check runs the bench again
       with every edge at those pins printed, and counts a violation apart
       only if D alone changed at its event time.
     - ``make gate`` (six timed runs pass at both corners) and ``make
       gate-check-tests`` (equal limits at D and the scan input of one flop);
       Release 1.3: the three own checks that failed
   * - H26
     - The views' bad input for the flat comparison lowered flat hold at
       ``fr_ready``, but sign-off has listed a hold path there since release
       1.3, so the read-back never took flat timing and the bad input passed.
     - low
     - The bad input also takes ``fr_ready``'s paths out of a copy of
       sign-off's reports.
     - ``make views-check-tests``; Release 1.3: the three own checks that failed
   * - H27
     - The antenna deck's bad-input strips were widened to 30 um from the
       cell's edge and so joined the neighbouring pins, one with a diode, and
       the partition's pin reached its gate only through a higher metal. The
       partition's case passed the deck, and the top's failed only through
       the short.
     - medium
     - The plate begins 5 um outside the cell, the generator fails on a strip
       that touches another net, and each case uses a pin whose gate the
       pin's own layer reaches.
     - ``make antenna-check-tests`` (both strips fail the deck, and a plate
       at the edge fails the generator); Release 1.3: the three own checks that failed
   * - H28
     - The top's tightest global-route area stayed at 110% of what detailed
       routing can fill, at the west mouths of the channels between facing
       macros. Besides both macros' read and write data, those mouths carried
       nets that only pass the column: the configuration of ``u_line1`` and
       ``u_line2``, whose registers lay west of the column at a channel's
       height, and read-back nets between the line counters east of the column
       and the logic west of it.
     - medium
     - The configuration registers of partitions east of the column are
       placed beside the top macro, so their nets cross over it on Metal5, the
       strips beside the column hold no cells, repeaters of passing nets move
       out of the channels after the clock tree stage, and each channel takes
       one more gcell row from the gaps beside the macros. The tightest area
       is 100%, with no gcell edge over.
     - The top's global routing log in every layout run; Release 1.4
   * - H29
     - The gate check's late clock bad input named one leaf buffer of the
       top's clock tree, ``clkbuf_leaf_85_clk``. The tree of the release 1.4
       layout has no buffer of that name, so the edit changed nothing and the
       bad-input test stopped.
     - low
     - The case takes the leaf buffer of ``clk`` that drives the most flops
       from the SDF of each layout, and the check still fails on an edit that
       changes nothing.
     - ``make gate-check-tests`` (the capture test with delays fails on the
       late leaf); Release 1.4
   * - H30
     - 166 of the partition's 288 flops on the free-running clock (the
       configuration registers, the constants derived from them and the BIST
       controller) hold still through the peak workload but load in every
       cycle. Gated naively, a derived-constant gate that closes two edges
       after a configuration change leaves ``latency`` and ``block_step`` at
       their old values, and a BIST gate that closes as ``bist_mode`` falls
       leaves the controller mid-march with ``read_2`` set, so the next BIST
       run starts there and can report a failure.
     - medium
     - The configuration registers load only when a pin differs. The derived
       constants are clocked while ``settle_count``, set to 3 by reset and by
       every configuration load, is not zero. ``u_mbist`` is clocked in BIST
       mode and for four edges after it.
     - ``make gating-proof`` (every closed gate holds what its registers
       would load, from reset, every input free) and ``make
       gating-proof-check-tests`` (a settling counter or BIST tail one edge
       short fails, and the short counter differs from the partition before
       the gates); sign-off ``bench``, ``coverage`` and ``mutants`` at both
       levels; Release 1.5
   * - H31
     - The partition's floorplan script sized the core from the synthesized
       area at 53% utilization. The clock gates of H30 added 2,196 um2, and
       the first layout with them came out one row taller (1,618.56 x
       1,024.38 um, 1,658,020 um2, over the 1,652,000 um2 limit), and the
       top's macros, laid out from that partition, overlapped.
     - high
     - The partition's core is fixed at 1,608.96 x 1,005.48 um, which gives
       the frozen die of 1,618.56 x 1,020.60 um, and the script stops when
       the synthesized area fills more than 54% of it.
     - ``make line-check-tests`` (the release 1.5 area keeps the outline,
       and an area at 54.1% stops the floorplan); sign-off ``goals``;
       Release 1.5
   * - H32
     - The antenna deck's bad input for the top put a strip on the Metal3 pin
       of ``apb_paddr[1]``. In the release 1.5 layout that net climbs to Metal4
       before its gate, so the deck never joined the strip to a gate and
       passed it, and the check tested nothing.
     - low
     - The strip's pin comes from each layout's routed DEF: the case keeps its
       pin where the net stays on the pin's layer and below, else takes the
       first such input with the case's prefix, and stops when there is none.
     - ``make antenna-check-tests`` (the strip fails the deck, and a pin
       choice with no such input stops); Release 1.5
   * - H33
     - The views' bad input set flat timing's hold at ``fr_ready`` to 0.1 ns.
       The release 1.5 layout gives 0.131 ns there, so the view was only
       0.031 ns more optimistic than the bad flat figure, within the
       read-back's tolerance of 0.05 ns, and the check passed it.
     - low
     - The bad input lowers the layout's own flat hold at ``fr_ready`` by
       0.1 ns, twice the tolerance.
     - ``make views-check-tests`` (the read-back finds the view 0.100 ns
       optimistic); Release 1.5
