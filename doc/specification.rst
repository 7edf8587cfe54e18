==========================
Bowhead-RSD specification
==========================

Bowhead-RSD is the Reed-Solomon decoder of a four-line VDSL2 and ADSL2+
receiver. It deinterleaves each line's byte stream, marks the bytes of every DMT
symbol that the impulse-noise detector has judged erased, and corrects errors
and erasures before the bytes go to the framer. It is built in IHP SG13G2 for a
115 MHz core clock, has about 83,000 cells and 20 SRAM macros, and sits in an L
shaped outline beside the demodulator's FFT.

Ports, the register map and what you observe at them are in the Bowhead-RSD
interface document. This document gives the architecture, the algorithms, the
floorplan, the clocking and the budgets behind them. The code and the
interleaver follow ITU-T G.993.2, *Very high speed digital subscriber line
transceivers 2*, clause 9.3 (forward error correction) and clause 9.4
(interleaving).


Levels and instances
====================

=========  ============  ==========================  ======  ==========================================
Level      Module        Instances                   Cells   Macros
=========  ============  ==========================  ======  ==========================================
partition  ``rsd_line``  ``u_line0`` to ``u_line3``  18,000  3 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``
                                                             (banks 0 and 1, tag store),
                                                             1 x ``RM_IHPSG13_2P_512x16_c2_bm_bist``
                                                             (codeword buffer)
top        ``rsd_top``   1                           11,000  4 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``
                                                             (detector references)
=========  ============  ==========================  ======  ==========================================

The cell counts are the plan's, and the top's count excludes the partitions.
The partition is hardened once and placed four times with no parameter
override. It contains these units.

=============  ===========================================================
Unit           Function
=============  ===========================================================
``rsd_dil``    deinterleaver, two 512x64 banks, one byte each way a clock
``rsd_tag``    tag store and symbol table, each leaving byte's erasure flag
``rsd_synd``   syndromes and erasure locator as bytes arrive, double-buffered
``rsd_kes``    key-equation solver for errors and erasures, up to R = 16
``rsd_cwb``    codeword buffer, two codewords in the two-port 512x16
``rsd_chien``  Chien search and Forney correction on the way out
``rsd_mbist``  March test of the four macros through their BIST ports
=============  ===========================================================

The top holds ``rsd_ingress`` (register slices on each line's streams beside
the pins, and arming), four ``rsd_detect``, ``rsd_regs`` (APB slave, register
file, statistics counters and the two clock-domain transfers), ``rsd_merge``
(the 64-bit framer stream) and its own ``rsd_mbist``.

The solver's multiplier count is the parameter ``SOLVER_MULTS`` of
``rsd_kes``. At 51 the solver does one iteration per clock. At 34 it takes two
clocks per iteration and still meets the decode bound. The first synthesis gave
22,937 cells a partition at 51 and 20,559 at 34, so the value is 34, the one
nearer the planned 18,000.

Size per module
---------------

``make module-sizes`` synthesizes each level again with its units kept as
modules, with the libraries, constraints and register policy of the flow's own
synthesis, and prints these tables into ``build/module_sizes``. Cells are
standard cells summed over every instance of a module, without the macros and,
at the top, without the partitions. The plan gives only the level totals.

=========================  =========  ======  =========  =======
``rsd_line``               Instances  Cells   Registers  Planned
=========================  =========  ======  =========  =======
``rsd_dil``                1          2,414   550
``rsd_tag``                1          4,378   618
``rsd_synd``               1          2,098   534
``rsd_kes``                1          8,318   450
``rsd_chien``              1          2,646   415
``rsd_cwb``                1          215     35
``rsd_decoder`` glue       1          30      14
``rsd_mbist``              1          442     37
input, output stage, glue  1          442     157
sum, modules kept                     20,983  2,810
flat synthesis                        20,552  2,810      18,000
=========================  =========  ======  =========  =======

=========================  =========  ======  =========  =======
``rsd_top``                Instances  Cells   Registers  Planned
=========================  =========  ======  =========  =======
``rsd_ingress``            4          536     172
``rsd_skid``               8          620     264
``rsd_detect``             4          5,506   1,620
``rsd_merge``              1          140     65
``rsd_regs``               1          9,241   4,331
``rsd_mbist``              1          493     37
reset synchronizers, glue  1          94      6
sum, modules kept                     16,630  6,495
flat synthesis                        16,433  6,495      11,000
=========================  =========  ======  =========  =======

The flow synthesizes each level flat (``make line-synth``, ``make top-synth``)
and optimizes across the module boundaries, which saves 431 cells in the
partition and 197 at the top. The registers are the same, because synthesis
keeps every register of the RTL. Flat, the partition is 14% over the plan and
the top 49%. In the partition the solver and the tag store take 60% of the
cells. At the top the register file alone takes 9,241 cells, of which 4,331
are flip-flops: three copies of the 32 statistics counters (counters, snapshot
transfer register and readable registers, 3,072 flip-flops) and four of the 292
configuration bits (registers, apply transfer register, capture and shadows,
1,168 flip-flops). The register file and the four detectors together exceed
the top's plan. The routed layouts of the first full pass
(``runs/first_pass.rst``) were built from 20,614 cells a partition, before the
last change to the tag store's read, and 16,420 at the top (16,428 in
``make top-synth``'s count, which includes the four macros and the four
partitions).


Clocks, resets and modes
========================

Clocks
------

========  ===================  =============  =====================================
Clock     Period in ``func``   In ``shift``   Domain
          and ``bist``         and capture
========  ===================  =============  =====================================
``clk``   8.695 ns (115 MHz)   40 ns          partitions, ingress, detectors,
                                              merge, statistics counters
``pclk``  20 ns (50 MHz)       40 ns          APB slave and register file
========  ===================  =============  =====================================

The two clocks are asynchronous to each other. Setup uncertainty is 0.26 ns
and hold uncertainty 0.05 ns on both clocks in every mode. Setup is closed at
the slow corner (1.08 V, 125 C), hold at the slow and fast corners, with 5% OCV
derates on cells and nets. Only ``rsd_regs`` crosses between the clocks, through
the apply and snapshot handshakes described under Register transfers.

The top's clock tree drives each partition's ``clk`` pin early by the
partition's own insertion delay, as its timing view gives it, so that the
registers of both levels see the clock at the same mean time. Every port budget
counts from that mean arrival.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously and released through ``rsd_rst_sync``, two flip-flops
in its own domain. Every ``rsd_line`` synchronizes the raw ``rst_n`` itself, so a
partition can leave reset one cycle before or after the top. Nothing crosses in
that cycle, because every line is disabled after a reset. In ``test_mode`` the
synchronizers are bypassed, and the tester drives every reset pin from the
ports (see Scan capture).

A reset of one domain leaves the other running. ``rst_n`` stops all four lines
and returns their configuration to the defaults. ``presetn`` returns the
register file to its defaults but does not disturb the lines, which run on
configuration shadows in the ``clk`` domain. No port accepts a transfer while
the logic behind it is in reset. The interface document lists what each reset
does at the ports.

The minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 8 ``pclk`` cycles
for ``presetn``, with both clocks running at their functional periods. Every
register with a reset clears at assertion, so the length is set by what the
other domain and the macros must see:

* A handshake signal that one reset drops must be sampled low by the other
  domain's two-stage synchronizer. That takes two edges of the receiving clock
  plus one for the asynchronous arrival, 3 x 20 = 60 ns for the acknowledges
  that ``rst_n`` drops and 3 x 8.695 = 26.1 ns for the requests that ``presetn``
  drops.
* After ``rst_n`` a pending snapshot request is served again, which rewrites
  the snapshot transfer register. That can happen no earlier than
  (16 + 2 + 2) x 8.695 = 173.9 ns after ``rst_n`` falls (the reset, its
  synchronizer and the request's synchronizer). A ``pclk`` capture that the
  dropped acknowledge may still start ends within 60 ns, so the capture always
  reads a stable register.
* A transfer that the ``clk`` side had already begun when ``presetn`` dropped
  its request (synchronize, capture, commit, raise and drop the acknowledge)
  ends within about 8 ``clk`` cycles, 70 ns. The ``pclk`` side can load the
  transfer register again only after 8 + 2 ``pclk`` cycles, 200 ns, so the
  load never overlaps the capture.
* Every macro sees at least 16 cycles with its enables low, more than the one
  idle cycle that its datasheet asks for around a change of ``A_BIST_EN``.
* The ingress skid buffers, the merge and every pipeline carry valid bits
  with a reset, so data registers without a reset are never used after one.

So 16 ``clk`` cycles (139.1 ns) exceed the 60 ns that ``rst_n`` needs by more
than twice, and 8 ``pclk`` cycles (160 ns) exceed the 70 ns that ``presetn``
needs by more than twice.

Modes
-----

===========  =============  ===========  ============  ==============================
Mode         ``test_mode``  ``scan_en``  ``mbist_en``  Use
===========  =============  ===========  ============  ==============================
``func``     0              0            0             normal operation
``shift``    1              1            0             scan shift at 25 MHz on both
                                                       clocks
``capture``  1              0            0             one scan capture pulse on
                                                       ``clk`` or on ``pclk``
``bist``     0              0            1             memory BIST at 115 MHz
===========  =============  ===========  ============  ==============================

The mode pins are static in each mode and are held by case analysis in the
sign-off constraints. Change ``mbist_en`` only while ``rst_n`` is low.
``test_mode`` = 1 serves scan shift and capture only: it opens every clock
gate, so registers that hold through a gate load on every edge, and the
functional ports are not defined.


Data flow
=========

For each line the demapper delivers a byte stream and a 12-bit per-tone error
stream, both marked at the first and last element of every DMT symbol. The
ingress takes the byte stream through a two-entry skid buffer and the error
stream through one register stage. Bytes then go to the line's partition on
``in_*`` with the symbol number on ``in_symbol``, and errors go to the line's
detector. At the end of each symbol the detector sends its verdict to the
partition on ``vd_*``. In the partition the deinterleaver reorders the bytes,
the tag store attaches each byte's erasure flag as it leaves, and the decoder
corrects the codeword. The decoded bytes with their status leave on ``out_*``,
pass a two-entry skid buffer in the merge, and reach the framer as one 16-bit
lane of ``fr_data``.

Marker order
------------

The arming and the symbol numbers rely on this order at the demapper ports:

* Both streams carry the same symbols in the same order.
* A symbol's ``dmN_err_first`` comes no later than its ``dmN_byte_first`` (the
  same cycle is allowed).
* A symbol's ``dmN_byte_first`` comes before the next symbol's
  ``dmN_err_first``.
* ``dmN_byte_align`` is set with ``dmN_byte_first`` on every symbol whose first
  byte starts a codeword. Because N is a multiple of I, that byte also starts
  an interleaver block.

The timing that the demapper must also keep (the gap between bursts and the
verdict deadline) is listed in the interface document.

Arming
------

A line that is disabled or not yet armed accepts and discards its bytes
(``dmN_byte_ready`` is 1 outside reset) and ignores its errors, so the
demapper is never blocked by it. A line is armed in these steps:

1. The apply commits the line's enable (0 to 1).
2. The detector writes ``REF_INIT`` into all 512 words of its reference, which
   takes 512 cycles, and then reports ready.
3. The ingress waits for a ``dmN_err_first`` and passes that symbol's errors
   to the detector as a trial, because its align bit is not known yet. A
   ``dmN_byte_first`` in the same cycle or later belongs to the same symbol. A
   further ``dmN_err_first`` before it starts a new trial.
4. If that ``dmN_byte_first`` has ``dmN_byte_align`` = 1, the symbol is armed.
   Otherwise the trial is dropped and the ingress waits for the next
   ``dmN_err_first``.

The tones of every trial, a dropped one's included, reach the detector and
step its references. Only a dropped trial's verdict is discarded.

The armed symbol is symbol 0 on both streams. The ingress holds the trial's
verdict until the symbol is armed and then sends it to the partition as symbol
0's verdict. It can therefore reach the partition before symbol 0's first byte
has been accepted, and the partition keeps it (see Verdicts). The verdict of a
dropped trial is discarded and is not counted. The armed symbol's bytes go to
the partition from its ``dmN_byte_first`` on. Each stream then counts symbols
modulo 32 at its first marker, which gives the verdict number on the error side
and ``in_symbol`` on the byte side. Input byte k = 0 is the armed symbol's
first byte, and interleaver block 0 and codeword 0 start there.
``dmN_byte_align`` is not looked at again until the line is armed anew. A line
is rearmed only after it is disabled and enabled, or after ``rst_n``.

Waiting for the error marker first keeps both counts on the same symbol when
the enable commits between a symbol's two first markers. Waiting for the align
marker keeps codewords framed correctly when a line restarts in mid-traffic,
since symbol and codeword starts coincide only now and then (with 100-byte
symbols and N = 64, once in 16 symbols).


Deinterleaver
=============

Addressing
----------

Input byte k is written to byte address k mod 8,192. Deinterleaved byte m, the
j-th of its interleaver block (j = m mod I), stands at stream position
p = m + (D - 1) j and is read from address p mod 8,192 in the cycle in which
input byte k = m + L enters the deinterleaver, with

::

   L = (D - 1)(I - 1) + E

This is the deinterleaver of G.993.2 clause 9.4 with every branch delayed by E
more bytes. One byte goes in and one comes out in the same cycle, and the first
L input bytes release nothing. If the output cannot move, because the decoder
cannot accept or the byte due to leave still has a pending verdict, no byte
goes in or out. ``in_ready`` is a register, so it falls in the next cycle, and
up to two bytes accepted after the hold began wait in a two-byte buffer at the
partition input.

E is at least the longest symbol burst. A byte at position p is read when
input byte p + E + (D - 1)(I - 1 - j) arrives, which is at least E bytes later
and so no earlier than the next symbol's first byte. The presentation of that
byte is the deadline for the verdict (see Verdicts), after which the verdict is
known or taken as clean. A read in the cycle in which the verdict arrives, or
in the deadline cycle itself, goes ahead, because the byte's flags are looked
up one cycle after the read is issued, when the entry already holds the
verdict or the default. A symbol's first byte, at position p0, is read when
input byte p0 + E or a later one arrives, and with S <= E that is the next
symbol's first byte (S = E) or a later byte (S < E). So no byte of a symbol is
read while its verdict can still be pending, and a verdict never holds the
input of a line whose symbols are at most E bytes long, whether it comes early,
in its deadline cycle or not at all.

A longer symbol, which breaks the demapper requirements, is read while its
verdict is pending. Its reads then hold the input until the verdict arrives or
the deadline passes. The deadline can still pass when the symbol is at most
E + 1 bytes long, because the next symbol's first byte can then be presented
while the input is held. A longer symbol whose verdict is missing can hold the
line until it is disabled.

Memory rule
-----------

The newest input address is k, and the oldest byte still to be read is at
position k - L (j = 0). Every byte between them must still be in the 8 KB of
the two banks, with a margin of 16:

::

   (D - 1)(I - 1) + E + 16 <= 8,192

   examples   I = 64,  D = 33,  E = 896:   32 x 63 + 896 + 16   = 2,928
              I = 255, D = 32:             31 x 254 + 16        = 7,890,  so E <= 302
              I = 1:                       E + 16 <= 8,192,           so E <= 8,176

The margin of 16 bytes is needed because the bypass below matches a read
against the 16-byte group being filled by its group address alone. Every byte
of that group's previous pass through the memory must therefore have been read
before the group's first new byte arrives, which holds when L + 16 <= 8,192.

Banks
-----

The bank bit b is the position of the lowest set bit of D, except that b = 0
whenever I = 1. An address's bank is its bit b, and its address inside the bank
is the other 12 bits (word = upper 9, byte lane = lower 3).

Inside an interleaver block consecutive reads lie D bytes apart, and adding D
flips bit b, so reads alternate between the banks. At a block boundary the step
is 1 - (D - 1)(I - 1), which can leave bit b unchanged and gives at most one
pair of reads in the same bank per block. With I = 1 every step is 1 (p = m),
so bit 0 alternates while bit b of an even D would stay fixed for 2^b reads
(128 for D = 128), which would starve the writes. D is not used in the
addressing when I = 1, so any D is legal there.

Combining writes and bypass
---------------------------

Input bytes are collected in groups of 16 at consecutive addresses, one tag
word's worth. When a group's last byte arrives, the group moves to a waiting
register and is written as whole 64-bit words with every mask bit set. For
b < 4 the group holds one word of each bank, and for b >= 4 both of its words
lie in the same bank. A word is written in a cycle whose read uses the other
bank, or that has no read. Reads change bank at every step inside a block and
repeat a bank only across a block boundary, never twice running, so each bank
is free in at least one of any three cycles. The two writes of a group
therefore end long before the next group is complete, 16 input bytes later.

A read of a byte that is not yet in a bank is served from registers. These hold
the bytes of the group being filled (the last 15 input bytes and the byte
entering in the same cycle) and the group waiting for its writes. This bypass
covers short delays, for example I = 1 with a small E.

Every macro output is captured in a flip-flop at the macro's pin edge before
any logic. The address is registered into the macro at edge t and the data is
captured at edge t + 1. The same rule holds for the tag store, the codeword
buffer and the detector references. The timing reason is under Timing budgets.


Tag store and symbol table
==========================

The tag store is a 512x64 macro that holds 16 four-bit codes a word (word =
address >> 4), one for each of the 8,192 byte addresses. It holds verdict codes
only:

====  ==============================================
Code  Verdict
====  ==============================================
13    taken as clean at its deadline (verdict missing)
14    clean
15    erased
====  ==============================================

A symbol whose codes are not yet written is found in a symbol table of 14
entries in flip-flops. Each entry holds a valid bit, the start address, the end
address (which follows the symbol's bytes up to the last), a complete bit, an
erased bit and a defaulted bit. Only the newest entry can still wait for its
verdict, so its symbol number modulo 32 and a pending bit are kept once, beside
the table. The table has 16 rows, of which 14 are used. Rows 14 and 15 repeat
rows 12 and 13, so a 4-bit index never reads outside the table.

A symbol takes the next entry in ring order when its first byte is accepted at
``in_*``. A byte leaving the deinterleaver looks its address up in every live
entry. If entries cover it, the newest of them gives the byte's erased and
verdict-missing flags. Two entries cover one address only when the older
symbol's bytes were written a whole pass (8,192 bytes) earlier and its codes
are still waiting, and the byte being read is always the newer one. If no entry
covers the address, the flags come from the code in the tag store. Every byte
that leaves belongs to a symbol that either has a live entry or has been
written back, so the store's contents after power-up are never used.

Write-back
----------

The tag store is read once for every byte that leaves, which uses every cycle
of a burst. Once a symbol's last byte is in and its verdict is known or
defaulted, its verdict code is written over its address range, one word a
cycle with a nibble mask. Codes are written only in cycles in which no tag read
is possible, which are the cycles without an input byte waiting to enter the
deinterleaver, mostly the gap between bursts. Symbols are written back in
order, and an entry is freed when its last word is written.

``in_ready`` falls when the table holds 13 entries, whatever byte comes next,
and rises again once a write-back has freed an entry. Because ``in_ready`` is
registered, one more symbol can still start after it falls, so all 14 entries
can be live.

A symbol of S bytes covers at most W(S) = ceil(S/16) + 1 tag words, because
partial words at its two ends can add one word to the count of whole words.
Each word takes one cycle without an input byte. The verdict of symbol s can
come as late as its deadline, the first byte of symbol s + 1, so in the worst
case its write-back starts in the gap after s + 1, behind whatever is left of
older symbols. With g(s) the number of cycles without a byte taken in the gap
after symbol s, the demapper requirement is a rule on every two consecutive
gaps:

::

   g(s + 1) + g(s + 2) >= W(S_s) + W(S_(s+1)) + 6        for every symbol s
                        = ceil(S_s/16) + ceil(S_(s+1)/16) + 8 cycles

   peak workload, 896 and 128 bytes:    60 + 12 = 72  >=  56 + 8 + 8 = 72
   equal symbols of 64 bytes:            8 +  8 = 16  >=   4 + 4 + 8 = 16

The six cycles are margin; the proof below needs none of them. The rule lets
one gap of a pair be as short as zero, as long as the other makes up for it.

With every verdict at its deadline, the write-back is a queue served in order,
one word in each cycle without an input byte, and the W(S_s) words of symbol s
join it when symbol s + 1 starts, before gap g(s + 1). The words still waiting
at the end of gap g(n) are at most the largest sum of W(S_(i-1)) - g(i) over
gaps i = m to n, taken over every m, or none. Taken in pairs from m, each pair
of terms is W(S_(i-1)) + W(S_i) - g(i) - g(i + 1) <= -6 by the rule, so an even
number of terms sums to at most zero and an odd number to at most
W(S_(n-1)) - g(n). At the end of every gap at most W(S_(n-1)) words wait, and
none of them belongs to symbol n - 2 or an older one, because the queue is
served in order and every word of symbol n - 1 would then wait as well. When
symbol n + 1 starts, at most three entries are live: its own, symbol n's,
whose verdict is due, and symbol n - 1's if its write-back is not yet done.
The table never comes near the 13 entries at which ``in_ready`` falls, so the
write-back never costs rate. A verdict that comes earlier only moves the
write-back forward.

Tag and verdict-code lifetimes
------------------------------

An entry is live from its symbol's first byte until the end of that symbol's
write-back, however long the symbol's bytes then stay in the deinterleaver.
After the write-back the verdict code in the tag store carries the flags, so
the number of live entries does not depend on D and I. With D = 127, I = 64 and
64-byte symbols about 124 symbols are in the memory at once, with at most three
live entries.

With the peak workload's symbols of 896 and 128 bytes, a long symbol whose
verdict comes at its deadline and is followed by a short one ends its
write-back in the second gap after its own:

::

   long symbol  57 words,  short symbol  9 words
   gap after the short symbol  12 cycles:  12 words of the long symbol
   gap after the next long     60 cycles:  45 + 9 = 54 words, both freed

   live entries at most 3 of 14

A verdict code in the tag store stays valid until its address is written by
the next pass through the memory, 8,192 input bytes later. By the memory rule
every byte is read at least 16 bytes before that. An entry is reused only after
it is freed, so a byte never takes another symbol's verdict. The entries
beyond three absorb a demapper that breaks the gap rule. A full table holds
the input, which costs rate but never data.


Verdicts
========

The detector sends each symbol's verdict (``vd_valid``, ``vd_erased``) with the
symbol number that the error stream counted (``vd_symbol``). The partition
handles it as follows:

* A verdict whose number matches the newest entry while that entry's verdict
  is pending resolves it. No other entry can be pending.
* A verdict for one of the two symbols after the newest entry, whose first
  bytes have not been accepted yet, is kept in a two-entry early register and
  used when that symbol's first byte is accepted. After the line is enabled
  the register waits for symbols 0 and 1, so symbol 0's verdict is kept when it
  comes before symbol 0's first byte.
* Any other verdict is late and is ignored. This covers a verdict for a symbol
  already resolved or defaulted, and a duplicate.

The deadline for symbol s's verdict is the cycle in which symbol s + 1's first
byte is presented at ``in_*`` (``in_valid`` and ``in_first``, accepted or not).
If s's verdict is still pending then, s is taken as clean, its entry is
flagged defaulted and ``ev_verdict_missing`` pulses. Its bytes carry the
verdict-missing status, and its code in the tag store is 13. Its verdict is
ignored if it arrives later. A verdict that arrives in the deadline cycle
itself is used. Because the deadline needs only ``in_valid`` and ``in_first``,
the decoder never waits for a verdict. Whether a pending verdict can hold the
input is covered under Addressing.

The early register holds two verdicts. One would be enough while the byte
stream reaches the partition without delay, but the partition can hold symbol
s's first byte at its input (``in_ready`` low at a symbol start, after a long
framer stall or with a full symbol table) while the demapper completes symbol
s + 1's error stream. The verdicts of s and s + 1 then both arrive before s
is in the table, and both are kept.

Two entries are enough when every symbol has at least two bytes. A verdict
for symbol s + 2 needs its error stream, whose first tone the demapper sends
only after symbol s + 1's first byte has been taken at ``dmN_byte`` (marker
order). While the partition holds symbol s's first byte, the top holds at most
two bytes that the partition has not taken: that byte in the head of the
ingress skid buffer, which drives ``in_*``, and one more in its second entry,
after which ``dmN_byte_ready`` is 0. Symbol s + 1's first byte can be among them only when
symbol s is a single byte. With symbols of two bytes or more, no verdict
arrives for a symbol more than two ahead of the newest entry. With one-byte
symbols, a third early verdict can arrive; it is ignored, and its symbol is
taken as clean at its deadline and counted as a missing verdict. The demapper
requirements therefore ask for symbols of at least two bytes.

The verdict of symbol s must reach the partition no later than its deadline.
At the demapper ports this means that symbol s + 1's first byte is accepted no
earlier than ``VD_CYCLES`` - ``INGRESS_CYCLES`` cycles after symbol s's last
tone (see Fixed delays).


Decoder
=======

Code
----

Arithmetic is in GF(256) with the primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02. Deinterleaved bytes
m = cN to cN + N - 1 form codeword c. Its bytes B_0 to B_(N-1), in stream
order, form c(x) = sum of B_t x^(N-1-t), so byte t is at position p = N - 1 - t,
and bytes with t >= N - R are parity. The generator's roots are alpha^0 to
alpha^(R-1), as in G.993.2 clause 9.3. The syndromes are S_j = c(alpha^j) for
j = 0 to R - 1, and f is the number of bytes flagged erased.

The decoder works on syndromes scaled to the codeword's first byte,

::

   T_j = S_j alpha^(-(N-1)j) = sum of B_t alpha^(-jt)

in which byte t has the locator alpha^-t. A byte flagged erased at stream
index t adds the factor (1 + alpha^-t x) to the erasure locator Gamma(x). The
syndrome unit keeps the locators of the 16 newest erased bytes of a codeword.

If f > R, all erasures of the codeword are dropped (f = 0, Gamma = 1), the
codeword is decoded for errors alone and ``ev_erasure_drop`` pulses when its
solver starts. The bytes' erased status bits still show the input flags. With
R = 0 the bytes pass unchanged.

Key equation
------------

The solver runs the Berlekamp-Massey iteration for errors and erasures. An
inversionless form gives the same L and a scaled Psi.

::

   Psi = Gamma;  B = Gamma;  L = f
   for r = f .. R-1:
       Delta = sum over i = 0..L of Psi_i T_(r-i)      (terms with r - i < 0 left out)
       if Delta == 0:          B = x B
       elif 2L <= r + f:       P = Psi - Delta x B;  B = Psi / Delta;  L = r + 1 + f - L;  Psi = P
       else:                   Psi = Psi - Delta x B;  B = x B

   Omega(x) = T(x) Psi(x) mod x^R,   T(x) = sum of T_j x^j

The solver has 16 iteration slots. Its first f slots multiply the stored
erasure factors into Psi and B, which builds Gamma, and the Berlekamp-Massey
iterations r = f to R - 1 follow. The error evaluator is formed after the last
slot.

Chien search and Forney correction run over t = 0 to N - 1, which is stream
order. Because of the scaling, the search evaluates Psi(alpha^t) and starts at
the first byte with no start-up multiplication for the shortened code. At a
root (Psi(alpha^t) = 0) the error value is

::

   e = alpha^-t Omega(alpha^t) / Psi'(alpha^t)

and the byte is XORed with e.

Failure rules
-------------

======  ==================================  ==================================
Step    Failure                             Outcome
======  ==================================  ==================================
solver  2L > R + f                          Uncorrectable from the codeword's
                                            first byte. No byte is changed.
Chien   the number of roots among t = 0 to  Uncorrectable on the last byte
        N - 1 differs from L, the solver's  only. Earlier bytes may have been
        length                              changed. A root at the last byte
                                            is corrected as at any other.
Forney  Psi'(alpha^t) = 0 at a root         That byte is left unchanged.
                                            Uncorrectable on the last byte
                                            only.
======  ==================================  ==================================

A failure that shows only in the Chien search is known only after the last
root position, when up to N - 1 bytes have left. The status of a codeword's
last byte is therefore final, and a consumer that must not pass wrong bytes
waits for it.

Status
------

Every output byte carries a status byte (bit layout in the interface
document). First, last and parity follow the byte position. Corrected is set
on a byte that was changed. Erased shows the byte's input flag. Uncorrectable
follows the failure rules above. Verdict missing is set on every byte of a
codeword that holds a byte whose verdict was defaulted. That flag needs the
whole codeword, so the syndrome unit collects it with the erasure count and
the solver hands it to the output with the codeword, before the first byte
leaves.

Decode latency
--------------

The decode latency of a codeword runs from the cycle in which its last byte
leaves the deinterleaver (``rsd_dil``'s read data, with the tag store's erased
and missing flags beside it, at its output) to the cycle of ``out_valid`` with
its first byte. It is at most 48 cycles. The last byte leaves after its
verdict, so this also bounds the time from the later of the last byte and the
last verdict.

========  ======  ============================================================
51 mult.  34      Step, in cycles
          mult.
========  ======  ============================================================
1         1       register that hands the byte to the decoder (``cw_data``,
                  ``cw_valid``)
2         2       last syndrome update and solver start
16        32      16 solver iteration slots
8         8       error evaluator, two coefficients a clock
4         4       handover, buffer read and Forney pipeline to the decoder's
                  output register
1         1       partition output stage
32        48      total at the partition ports
16        0       margin to the bound of 48
========  ======  ============================================================

The solver runs all 16 slots whatever R and f are, so the latency is the same
for every codeword. Each slot is one clock at 51 multipliers and two at 34.
Rows two to five are the decoder's own latency, which its unit testbench
measures as 46 cycles at 34 multipliers.

At the ports the latency of codeword c on line N is measured, while nothing
stalls, as

::

   latency = t(fr_data lane N valid with the codeword's first byte)
           - t(dmN_byte accepts stream byte k = cN + N - 1 + L)
           - PORT_DELAY_CYCLES

where k counts from the armed symbol's first byte and ``PORT_DELAY_CYCLES``
is that of Fixed delays.

A framer stall delays the codewords behind it. Bytes that leave the
deinterleaver while the line's output is held wait in the decoder and the
output stage, and the line makes that time up only in gaps of its output, so
a codeword can reach ``out_*`` more than 48 cycles after its last byte left
the deinterleaver, long after ``out_ready`` was last low. The bound of 48
cycles holds for a codeword that leaves the deinterleaver while no earlier
byte of its line waits behind a framer stall. The testbench measures only
such codewords: it leaves out a codeword that met a stall after its releasing
byte, or whose predecessor's last byte left at the bound or later.

The decoder never waits, so one codeword's output never delays the next
codeword's start. For N of 64 and more the partition delivers one byte per
clock. For N below 64 it may hold its input between codewords.


Detector
========

Each line's detector tracks an 8-bit noise reference for each of 4,096 tones in
its 512x64 macro, eight tones a word (word t >> 3, byte lane t & 7). Tone t
counts from ``dmN_err_first``. Tones from 4,096 on are neither compared nor
counted. For each tone:

::

   scaled = min(255, err >> SHIFT)
   exceed = scaled > ref + MARGIN                 (9-bit compare)
   not exceed:  ref moves one step toward scaled  (+1, -1 or unchanged)
   exceed:      ref unchanged, count + 1          (13-bit count)

At the tone with ``dmN_err_last`` the symbol is erased when count > THRESH,
and the verdict is issued ``VD_CYCLES`` after that tone is accepted. The
references of tones 0 to 7 (word 0) are kept in a register, so a new symbol
never waits for the macro. Later words are read one word ahead into a working
register and written back after their last lane. A symbol that ends inside a
word, or loses its ``dmN_err_last``, leaves its open word in the working
register, and that word is written back when the next symbol starts. A symbol
can therefore start in the cycle after the previous symbol's last tone. When a
line's enable commits, its detector writes ``REF_INIT`` into every word before
the line can arm. A symbol that loses its ``dmN_err_last`` issues no verdict,
and the next ``dmN_err_first`` starts the next symbol.


Merge
=====

Each line's ``out_*`` enters a two-entry skid buffer with a registered
``out_ready``. The output register holds one 16-bit lane per line (lane N is
``fr_data[16N+15:16N]``) with the lane's valid in its bit 15, and ``fr_valid``
is the OR of the lane valids. When ``fr_valid`` and ``fr_ready`` are both 1,
every valid lane is consumed. When the register is empty or consumed, it loads
the head of every non-empty skid buffer, and 0 into every other lane. Lanes are
independent, so the framer takes each lane by its valid bit. A stall of
``fr_ready`` fills the skid buffers, and the partition, the ingress and finally
``dmN_byte_ready`` hold in turn, without loss.


Register transfers
==================

The configuration lives in the ``pclk`` register file, and the lines run on
shadows in the ``clk`` domain. Statistics count in the ``clk`` domain and are
read from snapshots in the ``pclk`` domain. Each direction uses a four-phase
handshake with a request, an acknowledge and a transfer register. These rules
keep every value whole when either reset falls in any cycle of a transfer:

* A transfer register has no reset and is written only by its own domain, and
  only when the handshake is idle (request low and synchronized acknowledge
  low), including after a reset. It stays unchanged until acknowledged.
* The receiving side captures the transfer register into its own flip-flops
  and commits in the next cycle.
* Each handshake signal is reset only by the reset of the domain that drives
  it. Resetting a request only lowers it, so a reset never starts a transfer.

Apply (``pclk`` to ``clk``). A write of 1 to ``APPLY`` bit 0 while idle copies
all four lines' ``LINE_CFG``, ``LINE_CFG2``, ``DET_CFG`` and ``DET_INIT`` into
the transfer register and raises the request. The ``clk`` side synchronizes
the request, captures, commits and raises the acknowledge, and drops it when
the request falls. For each line, if the enable is 1 before and after the
commit, every field of the line keeps its old value. Otherwise all fields take
the new values, and a line whose enable goes from 1 to 0 is flushed. All four
lines commit in the same cycle.

Snapshot (``clk`` to ``pclk``). A write of 1 to ``SNAP`` bit 0 while idle
raises the request, with ``CLEAR`` (bit 1) held beside it. The ``clk`` side
copies all 32 counters into the transfer register in one cycle, clears them if
``CLEAR`` is set, and raises the acknowledge. The ``pclk`` side, on the
synchronized acknowledge rising while its request is high, captures the
transfer register into the readable statistics registers and drops the
request.

The outcome of each reset in each phase is tabled in the interface document.


Memory BIST
===========

With ``mbist_en`` = 1 the ``rsd_mbist`` controller of each level runs March C-
after reset on its macros through their BIST ports at ``clk``:

::

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

The controls are broadcast to every macro of the level, so all macros are
tested together. The controller keeps one idle cycle (``A_BIST_MEN`` and
``B_BIST_MEN`` low) before and after ``A_BIST_EN`` changes, as the macro
datasheet asks, and ties ``A_DLY`` and ``B_DLY`` to 1. A read is compared after
its capture flip-flop. The march takes 10 x 512 = 5,120 cycles, and each
controller raises its registered ``mbist_done`` a few cycles after it, with
``mbist_fail`` valid from then on. A partition registers ``mbist_en`` at its
pin, so its march runs a cycle behind the top's. The top's controller reports
done only once all four partitions are done. Its result then passes one more
register at the top's pins, where done is the top's done and every
partition's done, and fail is the top's fail or any partition's fail. A fail
of a partition can therefore reach the top's ``mbist_fail`` a cycle before
``mbist_done`` rises. BIST must pass in simulation on the final netlists.


Scan and clock gating
=====================

Every flip-flop is scanned. A partition has four chains (``scan_in[3:0]``,
``scan_out[3:0]``). The top has 20: chains 4N to 4N + 3 go straight through
``u_lineN``, chains 16 to 18 hold the top's ``clk`` registers and chain 19 its
``pclk`` registers, so no chain mixes the clocks. No chain ends on the first
stage of a synchronizer. The scan ports are declared in the RTL with the
outputs tied to 0, and the chains are stitched by location in layout.
``scan_en`` gets its own buffer tree.

Every register group with an enable is clock-gated through ``rsd_cg``, a
wrapper around ``sg13g2_slgcp_1`` whose ``SCE`` is ``test_mode``, so every gate
is transparent in test mode. Clock gates, synchronizers, reset synchronizers and
SRAMs are only used through their wrappers.

Three groups of ``rsd_line`` hold their value through normal operation and
would otherwise load the same value in every cycle. Each has a gate whose
enable is made for it:

===================================================  =====  ===========================================================
Gate                                                 Flops  Enable
===================================================  =====  ===========================================================
``u_cfg_cg``                                         44     a ``cfg_*`` input or ``mbist_en`` differs from its register
``u_dil.u_derive_cg`` and ``u_decoder.u_derive_cg``  85     ``settle_count`` is not zero
``u_mbist_cg``                                       37     ``bist_mode`` is high or ``bist_tail`` is not zero
===================================================  =====  ===========================================================

The first gate holds the configuration registers at the pins (``enable``,
``ileave``, ``depth``, ``length``, ``parity``, ``delay`` and ``bist_mode``).
The second holds the deinterleaver's constants (``span_low``, ``span_high``,
``span``, ``latency``, ``block_step``, ``last_column``, ``bank_bit``) and the
decoder's copies of ``length`` and ``parity``. ``settle_count`` is set to 3 by
reset and by every load of the configuration registers and then counts down,
because ``latency`` and ``block_step`` are three registers from ``depth`` and
``ileave``. The third holds the BIST controller ``u_mbist``. ``bist_tail`` is
set to 4 by reset and in every cycle of BIST mode, and counts down once
``bist_mode`` falls. The controller clears its state at the first of those
edges, and its macro controls and read compare stages need three more to reach
idle. Flop counts are those of synthesis.

Whenever one of these gates is closed, its registers already hold the value
that they would load, so every port of ``rsd_line`` behaves as it did with the
groups on the free-running clock, cycle for cycle, from reset, configuration
changes while enabled included. ``make gating-proof`` proves this invariant for
every input sequence from reset, stage by stage as the counters run down. 127
of the partition's 2,815 flops stay on the free-running clock, the reset
synchronizer and the two counters among them.

Scan capture
------------

A scan test loads the chains, captures once and unloads them, with
``test_mode`` at 1 and ``mbist_en`` at 0 throughout. Test mode keeps every
clock gate transparent and bypasses both reset synchronizers.

1. Load. ``scan_en`` is 1, and ``clk`` and ``pclk`` pulse together at 40 ns
   until the longest chain is full.
2. Capture. ``scan_en`` falls. The tester then gives exactly one pulse on
   ``clk`` with ``pclk`` held still, or exactly one pulse on ``pclk`` with
   ``clk`` held still.
3. Unload. ``scan_en`` rises, and the chains shift out on both clocks as in
   the load, while the next load shifts in.

Only one domain captures at a time because paths run between the clocks in
``rsd_regs``: from the apply transfer register ``u_regs.apply_data`` into
``clk``, from the statistics snapshot registers (``*snap_q``) into ``pclk``,
and through the handshake synchronizers. Pulsed together, these would be
same-edge paths whose hold depends on the ``clk`` tree's latency of 0.9 to
1.9 ns. Pulsed one at a time, no path between the clocks is launched and
captured by one capture pulse, so capture timing leaves them out, as shift
timing does. The gate-level capture test checks that the held clock stays
still. The bound that the clock constraints put on every path between the
clocks still holds in capture, as in every mode.

In capture ``rst_n`` and ``presetn`` reach every reset pin through the
bypasses. They are timed as tester inputs against their own clocks, with the
budget of the scan ports (3.1 ns at the top's pins, 5.0 ns at a partition's),
and recovery and removal are checked at every reset pin. The tester changes
them only at its input time after a clock edge and holds them over the
capture pulse.

Sign-off times the ``capture`` mode at both levels, setup at the slow corner
and hold at the fast one. It covers every functional path of each clock at
40 ns with the clock gates transparent, the macros on their functional ports
and the resets through the bypasses. The top's sign-off reads the partition's
timing view, which is written with ``test_mode`` at 0 for every mode, so it
does not see test-mode paths across the partition boundary. Flat timing of
the top with its partitions times those paths, and its ``shift`` and
``capture`` figures are the covering run for them. The chip gets Liberty views
and boundary constraints of the top in capture, read back against sign-off
like the others.

Scan does not cover the following.

* At-speed capture at 115 MHz. It needs an on-chip clock controller that turns
  the tester's slow clock into launch and capture pulses at the functional
  period, and the design has none. Delay faults are therefore not tested by
  scan.
* Fault coverage. No ATPG tool is installed, so no patterns are generated and
  no stuck-at coverage is measured. The gate-level capture test with random
  loads checks the capture procedure on the routed netlist, not coverage.


Floorplan
=========

Partition size
--------------

::

   3 x 512x64      3 x 784.48 x 191.34     =   450,307 um2
   1 x 512x16 2P       402.61 x 219.77     =    88,482 um2
   macros                                  =   538,789 um2
   cells           18,000 x 21.6 um2       =   388,800 um2
   at 53 %         927,589 / 0.53          = 1,750,168 um2
   outline         1,650 x 1,060 um        = 1,749,000 um2

The cell size of 21.6 um2 is the average that the outline allows at 53%
utilization including the macros. The outline also fits the macros
themselves. The two banks take 2 x 784.48 = 1,569 um of the 1,650 um south
edge. The tag macro and the codeword buffer take 784.48 + 402.61 = 1,187 um of
the north edge, which leaves 463 um for the pin window and keep-outs. The macro
rows are 191.34 and 219.77 um tall, which leaves a band of 649 um, about 171
rows of 3.78 um, for the logic. The outline snaps to the 0.48 um site and the
3.78 um row, and its exact size is fixed at RTL freeze from the first placed
partition.

Inside the partition, in its own frame, the banks stand along the south edge
with their pins facing north (MX), and the tag macro and the codeword buffer
along the north edge with their pins facing south (R0), the tag macro at the
west. No macro is rotated, so every macro's supply pins stay upright on Metal4.
The 106 signal pins, ``clk`` included, lie in a window that wraps the
partition's northwest corner. The byte stream and the verdicts (``in_*`` and
``vd_*``, 24 pins) sit on the north edge at x 20 to 100 um, beside the tag
macro. The other 82 pins (``clk``, ``rst_n``, ``out_*``, ``cfg_*``, ``ev_*``
and the test ports) sit on the west edge at y 800.6 to 1,000.6 um. Each group
faces the other end of its nets in the top: the byte stream and verdicts come
from the ingress and detectors at corner X, and the rest go to the register
file, the merge and the die's west edge. In the first placed partition the tag
macro stands 160 um from the west edge, beside the window. The deinterleaver fills the west of the
band between the macro rows, and the solver and Chien logic its east, next to
the codeword buffer. Partitions route on Metal1 to Metal5.

Die size and outline
--------------------

The outline is an L in a box of three rows of two cells, with the southeast
cell left to the FFT. Channels between cells are 40 um.

::

   width    30 + 1,650 + 40 + 1,650 + 30              = 3,400 um
   height   20 + 1,060 + 40 + 1,060 + 40 + 1,060 + 20 = 3,300 um
   notch    x > 1,720, y < 1,080:  1,680 x 1,080 um   = 1.814 mm2
   L area   3.400 x 3.300 - 1.814                     = 9.406 mm2
   macros   16 x 150,102 + 4 x 88,482 um2             = 2.756 mm2
   cells    83,000 x 21.6 um2                         = 1.793 mm2
   overall  4.549 / 9.406                             = 48 %

The 30 um margins on the west and east edges hold pins and their routing, and
the 20 um north margin holds the supply headers. As placed from the first
partition (1,618.56 x 1,020.60 um), the die is 3,322.00 x 3,223.00 um. The
partition keeps that outline through later RTL changes: its floorplan fixes
the core at 1,608.96 x 1,005.48 um and stops if the synthesized area fills
more than 54% of it (release 1.5: 857,866 um2, 53.0%). Its west
margin is 35 um (10 um plus one Metal2 or Metal4 track for each of the
partition's 82 west-edge pins), because the west pins of ``u_line0`` and
``u_line3`` open into it. A die margin is not a channel between partitions, so
the 40 um limit does not bind it. The die's notch edges run
40 um outside ``u_line3``'s east edge and ``u_line2``'s south edge, which
leaves a channel of routing margin along both.

::

   y (um)     north edge: 10 supply taps on TopMetal2, headers in the margin
   3,280  +-----------------------+    +-----------------------+
          | u_line0 (MX)          |    | u_line1 (MX)          |
          |WWW                    |    |WWW                    |
   2,220  +-----------------------+    +-----------------------+
   2,180  +-----------------------+    +-----------------------+
          | top core              |    |WWW                    |
          | west edge: APB,       |    | u_line2 (R0)          |
          | framer, clocks, test  |    |                       |
   1,120  +-----------------------X    +-----------------------+
   1,080  +-----------------------+  +..........................  lines 0 and 1 enter
          |WWW                    |  :                             at x 1,720 to 2,020
          | u_line3 (R0)          |  :  lines 2 and 3 enter
          |                       |  :  at y 780 to 1,080     FFT
      20  +-----------------------+  :
          30                  1,680  1,720                   3,370  x (um)

   WWW: pin window of a partition,  X: corner (1,680, 1,120),  dots: notch edges

``u_line0`` and ``u_line1`` are placed flipped (MX), so their windows wrap
their southwest corners. ``u_line2`` and ``u_line3`` are unflipped (R0), with
their windows at their northwest corners. ``u_line0``'s north-edge pins face
the top core's north edge and ``u_line3``'s its south edge, and their
west-edge pins open into the die's west margin. ``u_line2``'s west-edge pins
face the top core's east edge across the vertical channel, and ``u_line1``'s
run down the channel between ``u_line0`` and ``u_line1``. Only the 24 byte and
verdict pins of each of ``u_line1`` and ``u_line2`` meet in the channel between
those two partitions.

The top core, at the west of the middle row (x 30 to 1,680, y 1,120 to 2,180),
has the APB, framer, clock, reset and test pins on the die's west edge, the
ingress and the detectors at its southeast corner X (1,680, 1,120), and its
four reference macros in two facing pairs, kept clear of the edges that face
the partition windows:

::

   4 x 150,102 + 11,000 x 21.6 = 838,010 um2 in 1,749,000 um2 = 48 %

The line pins sit on the notch edges within 300 um of X. Each line has 28 pins
(13 on the byte stream, 15 on the error stream), so each edge carries 56. On
the built die they span x 1,703.52 to 1,918.56 um along the notch's north edge
and y 833.28 to 1,021.44 um along its west edge.

Channel loads
-------------

A 40 um channel has 95 tracks on each horizontal layer (Metal1, Metal3 and
Metal5 at 0.42 um) and 83 on each vertical layer (Metal2 and Metal4 at
0.48 um).

====  ======  ===  ==========================================================
Nets  Tracks  Use  Channel section
====  ======  ===  ==========================================================
48    190     25%  between ``u_line1`` and ``u_line2`` at the top core's
                   northeast corner, byte and verdict pins of both, Metal3
                   and 5
164   190     86%  beside the top core's east edge, ``u_line2``'s 82 west
                   pins going west and ``u_line1``'s 82 coming down,
                   horizontal and vertical on Metal2 to 5
56    190     29%  below ``u_line2``, lines 0 and 1 going west to X, Metal3
                   and 5
56    166     34%  east of ``u_line3``, lines 2 and 3 going north to X,
                   Metal2 and 4
====  ======  ===  ==========================================================

With the window at the west end of the north edge alone, all 212 pins of
``u_line1`` and ``u_line2`` had to run west through the corner section, which
has 190 tracks on Metal3 and Metal5, and the first global route of the top
overflowed by 1,123 tracks there. With the corner window the top's global route
has no overflow.

Capture channels
----------------

The four reference macros stand in one column 300 um west of the top core's
east edge. Each facing pair shares the channel between its pin edges, which
holds the capture registers of both macros in fences beside the pins. The
read and write data of both macros leave the channel at its west end towards
the detectors, and the macros cover Metal1 to Metal4, so the channel's mouth
is the only way out on the horizontal layers. The gaps beside the macros are
kept small for that reason: 0.8 um at the top core's north edge, 4.5 um at its
south edge and 7.1 um between the pairs, which leaves each channel 121.4 um
(about 17 gcell rows) tall.

Nets that only pass the column cross it over the macros on Metal5. The
registers that drive the configuration pins of ``u_line1`` and ``u_line2``
are placed west of the column beside the top macro, so that their nets to
the partitions' west edges cross over it, and the strips between the outer
macros and the partitions beyond them hold no cells.


Power grid
==========

Supply enters only at ten taps on TopMetal2 along the north edge, five VDD and
five VSS, alternating at a pitch of one tenth of the die's width, 332 um from
x = 168 um on the built die (340 um from x = 170 um on the planned 3,400 um). The
taps join two headers in the north margin, VDD on TopMetal2 and VSS on
TopMetal1, so that the VDD trunks can cross the VSS header. TopMetal2 trunks
of either net run south from the headers over the whole L. Each trunk stands
above a partition TopMetal1 strap of its own net and is joined to it by
TopVia2. Because MX keeps every x position, the straps line up with the trunks
in both orientations. This gives ``u_line3``, 3 mm from the taps, a thick path.
The top core has its own grid below the trunks.

A partition carries its grid on Metal5 (horizontal) and TopMetal1 (vertical),
and its TopMetal1 straps are its supply pins. Metal5 straps cross the macros'
upright Metal4 supply pins (``VDD``, ``VDDARRAY`` and ``VSS``).

The drop limit is 2% per rail at 1.25 times the peak-workload power. Static
drop scales with current, and the levels' drops add:

::

   at the workload's power      2 % / 1.25        = 1.6 %  = 19.2 mV at 1.2 V
   inside a partition           0.6 %             =  7.2 mV
   taps to partition pins       1.0 %             = 12.0 mV

With 400 to 500 um of TopMetal2 trunk width a net in the west column, the
drop from the taps to the foot is estimated at about 10 mV of the 12 mV share.
The grid report gives the measured drop per tap. Current density stays under
70% of the kit's DC limit in every strap and via at that power. TopMetal2 lines
wider than 5 um keep 5 um apart where they run side by side for more than
50 um (TM2.bR), in trunks, headers and taps alike.


Timing budgets
==============

The top's port budgets are in the interface document. The figures below come
from the slow-corner Liberty tables of the kit's cells and macros, and the
solver path is an estimate until synthesis.

Partition ports
---------------

Every partition output except ``scan_out`` comes from a flip-flop placed beside
its pin, and every input is captured in one, with these exceptions.
``out_ready`` steers only the output stage, a head and a spare register whose
ready toward the decoder is registered, so it reaches its flip-flops and clock
gates through a few gates. ``test_mode``, ``scan_en`` and ``scan_in`` go
straight to the logic that they control, and ``rst_n`` goes to the reset
synchronizer. The project's own budgets for ``rsd_line``, against the mean
clock arrival, are an input delay of 5.0 ns and an output delay of 5.0 ns
(minimum 0.0 ns in both directions), so the top's route from its own flip-flop
gets 5.0 ns of the cycle. A buffered route at the slow corner takes about 0.37
ns per 0.5 mm stage (``sg13g2_buf_4`` driving 0.5 mm of wire at 2.07 ohm/um and
0.173 fF/um, about 0.09 pF):

::

   top to partition, 2 mm route
     clock skew of the launching flop to the mean          0.30
     clock to output, sg13g2_sdfrbp_1                       0.50
     four stages of 0.5 mm                                  1.48
     5 % derate on 1.98                                     0.10
     arrival at the partition pin                           2.38 ns  of 5.0,  margin 2.6 ns

   partition to top, 2 mm route
     four stages with derate                                1.55
     capture setup                                          0.32
     clock skew of the capturing flop                       0.30
     used                                                   2.17 ns  of 5.0,  margin 2.8 ns

   inside the partition
     input:   8.695 - 5.0 - 0.26 - 0.32 = 3.12 ns from pin to flip-flop
     output:  8.695 - 5.0 - 0.26        = 3.44 ns from clock to pin

The longest top route in the floorplan, from X to ``u_line0``'s window, is
about 2.7 mm and arrives at 2.9 ns. A route fits the budget up to
((5.0 - 0.30) / 1.05 - 0.50) / 0.74 = 5.4 mm.

SRAM read path
--------------

::

   period                                                   8.695
   setup uncertainty                                       -0.26
   capture setup, sg13g2_sdfrbp_1, 0.06 ns data slew       -0.32
   derate on the unshared clock path                       -0.10
   required                                                 8.015 ns

   macro clock to output, slow, 0.1 ns clock slew, 5 fF     6.47 x 1.05 = 6.79   slack 1.2 ns
   worst table entry, 0.6 ns slew, 64 fF                    6.73 x 1.05 = 7.07   slack 0.9 ns

The macro's clock to output ranges from 6.42 to 6.73 ns over its table at the
slow corner, so a read leaves no room for logic or a long wire in the same
cycle. That is why every macro output is captured at the pin edge.

Solver path
-----------

At 51 multipliers the discrepancy sum over 17 products is broadcast to all 17
coefficient updates in the same cycle. This is the partition's critical path:

::

   clock to output of the coefficient register              0.45
   Psi_i x S_(r-i), AND array and 6 XOR levels              1.90
   17-input XOR sum, 5 levels                               1.40
   Delta buffer tree to 17 x 8 AND inputs a bit             0.45
   Delta x B_(i-1)                                          1.90
   XOR and branch select                                    0.55
   wires                                                    0.30
   total 6.95, with 5 % derate                              7.30 ns

   available  8.695 - 0.26 - 0.32 - 0.10                   = 8.0 ns,  margin 0.7 ns

At 34 multipliers the sum and the update fall into separate clocks.


Peak workload
=============

The grid is sized on the activity of a testbench run in which all four lines
burst at full rate with 64-byte codewords and 16 parity bytes, every other
symbol erased, and every codeword carrying the most erasures and errors it can
correct. With equal symbols that cannot exist: every other symbol erased would
average N / 2 = 32 erasures a codeword against a limit of 16. The workload
therefore uses erased symbols one seventh as long as clean ones:

::

   clean symbols 896 bytes, erased symbols 128 bytes, a pair = 1,024 bytes = 16 codewords
   I = N = 64, D = 33, R = 16, E = 896,  L + 16 = 32 x 63 + 896 + 16 = 2,928
   codeword c holds stream positions 64c + 33j (j = 0 to 63), and modulo the
   1,024-byte pair exactly 8 of them fall in the erased 128 bytes, for every c
   errors added per codeword: (16 - 8) / 2 = 4
   gaps: 60 idle cycles after a clean symbol, 12 after an erased one

Every codeword must come out corrected, with no erasure drop and no
uncorrectable status. The run prints ``FIGURE burst_rate_pct`` (the lowest,
over the lines, of bytes accepted per cycle of a symbol burst, in percent) and
every run prints ``FIGURE decode_latency_cycles`` (the largest decode latency of
the run, measured at the ports as above).


Fixed delays
============

These fixed pipeline delays are used in the verdict deadline, the latency
measurement and the testbench. Each holds while nothing stalls.

=====================  ===============================================  =========
Constant               From and to                                      Cycles
=====================  ===============================================  =========
``INGRESS_CYCLES``     acceptance of a byte at ``dmN_byte`` to its      1
                       presentation at ``u_lineN``'s ``in_*``
``DIL_CYCLES``         acceptance of input byte k = m + L at ``in_*``   3
                       to deinterleaved byte m at ``rsd_dil``'s output
``FRONT_CYCLES``       acceptance of input byte k = m + L at ``in_*``   4
                       to deinterleaved byte m entering the decoder
                       (``cw_valid``)
``VD_CYCLES``          acceptance of a symbol's last tone at            6
                       ``dmN_err`` to its verdict at ``u_lineN``'s
                       ``vd_*``
``MERGE_CYCLES``       a byte at ``u_lineN``'s ``out_*`` to the same    2
                       byte in lane N of ``fr_data``
``PORT_DELAY_CYCLES``  ``INGRESS_CYCLES`` + ``DIL_CYCLES`` +            6
                       ``MERGE_CYCLES``, the ports' share of the
                       decode latency's measure
=====================  ===============================================  =========

