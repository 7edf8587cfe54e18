=========================
Bowhead-RSD design review
=========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Findings R1 to R8 come
from that review and cases S1 to S5 from a second review of the plan. Findings
H1 and H2 come from reading the records of release 1.0. Each row
gives the failing case, its severity, the fix now in the specification, and the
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
       entering the decoder, 47 cycles at the partition's ports with 34
       solver multipliers (31 with 51).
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
