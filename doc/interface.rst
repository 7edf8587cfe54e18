=====================
Bowhead-RSD interface
=====================

Bowhead-RSD connects to four demapper lines, to the framer and to an APB host.
This document gives every port of ``rsd_top`` and of the partition
``rsd_line``, the stream formats, the registers, the resets, and the outcome
wherever two requests meet on one address or resource. The Bowhead-RSD
specification explains the design behind them and derives the budgets.

A stream transfer takes place at a rising ``clk`` edge at which valid and ready
are both 1. Once a sender raises valid it holds valid and data until the
transfer. ``N`` in a port name is the line, 0 to 3. Pins marked static change
only while ``rst_n`` is low, and ``scan_en`` is driven only in test mode.


Ports of rsd_top
================

=================  ===  =====  ======  ========  ===========================================================
Port               Dir  Width  Clock   Reset     Meaning
=================  ===  =====  ======  ========  ===========================================================
clk                in   1                        core clock
rst_n              in   1      async             reset of the ``clk`` domain, active low
pclk               in   1                        APB clock, asynchronous to ``clk``
presetn            in   1      async             reset of the ``pclk`` domain, active low
dmN_byte_valid     in   1      clk               byte valid
dmN_byte_ready     out  1      clk     0         byte taken when valid and ready are 1
dmN_byte_data      in   8      clk               byte
dmN_byte_first     in   1      clk               first byte of a DMT symbol
dmN_byte_last      in   1      clk               last byte of a DMT symbol
dmN_byte_align     in   1      clk               set with ``dmN_byte_first`` when this byte starts a codeword and an interleaver block
dmN_err_valid      in   1      clk               tone error valid, always taken (no ready)
dmN_err_data       in   12     clk               unsigned error magnitude of one tone
dmN_err_first      in   1      clk               first tone of a symbol
dmN_err_last       in   1      clk               last tone of a symbol
fr_valid           out  1      clk     0         at least one lane of ``fr_data`` is valid
fr_ready           in   1      clk               framer takes every valid lane when ``fr_valid`` and ``fr_ready`` are 1
fr_data            out  64     clk     see note  lane N is ``fr_data[16N+15:16N]`` (Lanes and status)
apb_psel           in   1      pclk              APB select
apb_penable        in   1      pclk              APB enable (access phase)
apb_pwrite         in   1      pclk              1 for a write
apb_paddr          in   12     pclk              byte address
apb_pwdata         in   32     pclk              write data
apb_prdata         out  32     pclk              read data, valid in a read's access phase while ``apb_pready`` is 1
apb_pready         out  1      pclk    0         1 in every access phase, 0 while the ``pclk`` domain is in reset
apb_pslverr        out  1      pclk    0         1 for an unmapped or unaligned address
test_mode          in   1      static            test mode, which bypasses the reset synchronizers and opens the clock gates
scan_en            in   1      test              scan shift enable
scan_in            in   20     clk               chains 4N to 4N+3 through ``u_lineN``, 16 to 18 the top's ``clk`` chains, 19 its ``pclk`` chain
scan_out           out  20     clk               chain outputs, 0 until the chains are stitched in layout
mbist_en           in   1      static            memory BIST mode
mbist_done         out  1      clk     0         BIST of all 20 macros finished
mbist_fail         out  1      clk     0         a macro failed, valid once ``mbist_done`` is 1
=================  ===  =====  ======  ========  ===========================================================

Every bit of a lane of ``fr_data`` is 0 while the lane's valid bit (bit 15, 31,
47 or 63) is 0, also after ``rst_n``. Chain 19 of ``scan_in`` and ``scan_out``
is clocked by ``pclk``.

Port budgets of rsd_top
-----------------------

Delays count from the mean clock arrival at the registers, maximum and minimum,
in ``func`` and ``bist``:

================================  ======  ==============  ==============
Ports                             Clock   Input delay     Output delay
================================  ======  ==============  ==============
``dmN_*``                         clk     3.1 ns, 0.0 ns  3.1 ns, 0.0 ns
``fr_*``                          clk     4.7 ns, 0.0 ns  4.7 ns, 0.0 ns
``apb_*``                         pclk    9.0 ns, 0.0 ns  9.0 ns, 0.0 ns
================================  ======  ==============  ==============


Ports of rsd_line
=================

Every port is clocked by ``clk``. Every output except ``scan_out`` comes from
a flip-flop. Every input is registered at its pin except ``rst_n``, which goes
to the reset synchronizer, ``out_ready``, which steers the output stage
directly, and ``test_mode``, ``scan_en`` and ``scan_in``. The partition is
instantiated with no parameter override. Its budgets are in the specification
(Timing budgets).

==================  ===  =====  ========  ===========================================================
Port                Dir  Width  Reset     Meaning
==================  ===  =====  ========  ===========================================================
clk                 in   1                core clock
rst_n               in   1                raw asynchronous reset, synchronized inside
in_valid            in   1                byte valid
in_ready            out  1      0         byte taken, 0 while the line is disabled (see below)
in_data             in   8                byte
in_first            in   1                first byte of a symbol
in_last             in   1                last byte of a symbol
in_symbol           in   5                symbol number modulo 32, valid with ``in_first``
vd_valid            in   1                verdict pulse
vd_erased           in   1                1 for an erased symbol, 0 for a clean one
vd_symbol           in   5                number of the symbol that the verdict belongs to
out_valid           out  1      0         decoded byte valid
out_ready           in   1                decoded byte taken
out_data            out  16     see note  ``[7:0]`` byte, ``[15:8]`` status (Lanes and status)
cfg_enable          in   1                line enabled, and 0 flushes every byte and state of the line (see below)
cfg_ileave          in   8                I, 1 to 255
cfg_depth           in   8                D, 1 to 255, co-prime with I
cfg_length          in   8                N, a multiple of I, 32 to 255
cfg_parity          in   5                R, 0 to 16, even
cfg_delay           in   13               E in bytes, at least the longest symbol, (D - 1)(I - 1) + E + 16 <= 8,192
ev_codeword         out  1      0         pulse in the cycle after a codeword's last byte is taken at ``out_*``
ev_corrected        out  1      0         with ``ev_codeword`` when a byte of the codeword was changed and its last byte is not uncorrectable
ev_uncorrectable    out  1      0         with ``ev_codeword`` when the last byte is uncorrectable
ev_byte_fixed       out  1      0         pulse in the cycle after a changed byte is taken at ``out_*``
ev_erasure_drop     out  1      0         pulse when the solver starts on a codeword with more than R erasures
ev_verdict_missing  out  1      0         pulse when a verdict is taken as clean at its deadline
test_mode           in   1                as at the top
scan_en             in   1                as at the top
scan_in             in   4                chain inputs
scan_out            out  4                chain outputs, 0 until stitched
mbist_en            in   1                as at the top
mbist_done          out  1      0         BIST of the partition's four macros finished
mbist_fail          out  1      0         a macro failed, valid once done
==================  ===  =====  ========  ===========================================================

``in_ready`` first rises at the fifth ``clk`` edge after the edge that samples
``cfg_enable`` = 1. While the line runs it falls in the cycle after the
partition stops moving bytes into the deinterleaver (a decoder stall or a
pending verdict), and in the cycle after the symbol table reaches 13 live
entries, whatever byte comes next. Up to two bytes can therefore be taken after
a hold begins. They wait in a two-byte buffer inside the partition, and
``in_ready`` stays 0 until the buffer is empty and the table has room again.
From the edge after the one that samples ``cfg_enable`` = 0, ``in_ready`` and
``out_valid`` are 0 and every byte, symbol entry and codeword in the partition
is dropped.

``out_data[15]`` equals ``out_valid`` and is 0 after reset. The ``cfg_*``
inputs are static while ``cfg_enable`` is 1, which the top guarantees. The
first byte that the partition takes after ``cfg_enable`` rises has
``in_first`` = 1 and ``in_symbol`` = 0, and starts interleaver block 0 and
codeword 0.


Lanes and status
================

A decoded byte travels with its status byte, in ``out_data`` and in each
16-bit lane of ``fr_data``. Every codeword delivers all N bytes in order.

===  ===============  ====================================================================
Bit  Name             Set when
===  ===============  ====================================================================
15   valid            the lane holds a byte (equals ``out_valid`` at the partition)
14   first            first byte of a codeword
13   last             last byte of a codeword
12   parity           byte position t >= N - R
11   corrected        this byte was changed
10   erased           this byte's symbol was erased (input flag, also when erasures were dropped)
9    uncorrectable    on every byte after a solver failure, on the last byte only after a Chien or Forney failure
8    verdict missing  on every byte of a codeword that holds a byte whose verdict was taken as clean at its deadline
7:0  data             the byte
===  ===============  ====================================================================

With R = 0 only first, last, erased and verdict missing can be set. The last
byte's status is final.


Demapper requirements
=====================

====================================  ===============================================================
Rule                                  Requirement
====================================  ===============================================================
marker order                          a symbol's ``err_first`` no later than its ``byte_first``, which comes before the next ``err_first``
align                                 ``dmN_byte_align`` with ``byte_first`` on every symbol whose first byte starts a codeword
gap between bursts                    the gaps after symbols s + 1 and s + 2 together at least ceil(S_s/16) + ceil(S_(s+1)/16) + 8 cycles without a byte taken, for every symbol s of S_s bytes
symbol length                         at least 2 and at most E bytes
verdict deadline                      symbol s + 1's first byte taken no earlier than ``VD_CYCLES`` - ``INGRESS_CYCLES`` cycles after symbol s's last tone
gap between error streams             none, a symbol's ``err_first`` may come in the cycle after the previous ``err_last``
tones a symbol                        the first 4,096 are used, later ones are ignored
====================================  ===============================================================

The constants are in the specification (Fixed delays), and the gap between
bursts and the symbol length are derived there (Write-back, Verdicts). Within
these rules every line takes one byte a cycle through each burst. A line that
misses the gap between bursts may hold its input when the symbol table fills,
a one-byte symbol while the input is held can cost the verdict of the symbol
two after it (three ahead of the newest accepted one), and a line that misses
the verdict deadline gets that symbol taken as clean and counted.
``dmN_byte_first``, ``dmN_byte_last`` and ``dmN_byte_align`` count only in a
transfer, and ``dmN_err_first`` and ``dmN_err_last`` only with
``dmN_err_valid``.


Registers
=========

The register file is an APB slave on ``pclk`` with 12-bit byte addresses and
32-bit data. Every access completes with zero wait states outside reset.
``apb_prdata``, ``apb_pslverr`` and ``apb_pready`` come from flip-flops.
``apb_prdata`` and ``apb_pslverr`` are loaded at the edge that ends the setup
phase, from the address decoded in it, so a read returns the register as it
stood at that edge. ``apb_pslverr`` is 1 for an unmapped address or one with
``paddr[1:0]`` not 0. Such a read returns 0 and such a write is ignored. Fields
not listed read 0.

=======  ================================================================
Access   Meaning
=======  ================================================================
RO       read only, and a write is ignored without error
RW       read and write
W1S      writing 1 starts a transfer if it is idle and writing 0 does nothing, reads 1 while busy
WO       write only, reads 0
=======  ================================================================

Line n (0 to 3) has its registers at 0x100 + 0x40 n.

==========  ==================  ======  ===========  =============================================
Offset      Register            Access  Reset value  Content
==========  ==================  ======  ===========  =============================================
0x000       ID                  RO      0x52534401   design identifier
0x004       APPLY               W1S     0x00000000   bit 0 applies the configuration of all lines
0x008       SNAP                W1S     0x00000000   bit 0 takes a statistics snapshot, bit 1 CLEAR
+0x00       LINE_CFG            RW      0x40010100   enable, I, D, N
+0x04       LINE_CFG2           RW      0x00000010   R, E
+0x08       DET_CFG             RW      0x00000000   detector shift, margin, threshold
+0x0C       DET_INIT            RW      0x00000000   reference start value
+0x10       CW_TOTAL            RO      0x00000000   codewords delivered (``ev_codeword``)
+0x14       CW_CORRECTED        RO      0x00000000   codewords corrected (``ev_corrected``)
+0x18       CW_UNCORRECTABLE    RO      0x00000000   codewords uncorrectable (``ev_uncorrectable``)
+0x1C       BYTES_CORRECTED     RO      0x00000000   bytes changed (``ev_byte_fixed``)
+0x20       CW_ERASURE_DROP     RO      0x00000000   codewords with erasures dropped (``ev_erasure_drop``)
+0x24       VERDICT_MISSING     RO      0x00000000   verdicts taken as clean (``ev_verdict_missing``)
+0x28       SYM_ERASED          RO      0x00000000   erased verdicts delivered to the partition
+0x2C       SYM_TOTAL           RO      0x00000000   verdicts delivered to the partition (``vd_valid``)
==========  ==================  ======  ===========  =============================================

Addresses 0x00C to 0x0FF, +0x30 to +0x3F of each line and 0x200 to 0xFFF are
unmapped.

==========  =====  ========  =====  ===========================================================
Register    Bits   Field     Reset  Meaning
==========  =====  ========  =====  ===========================================================
APPLY       0      APPLY     0      W1S, applies the configuration of all lines
SNAP        0      SNAP      0      W1S, takes a statistics snapshot
SNAP        1      CLEAR     0      WO, written as 1 with SNAP it clears the counters as they are copied
LINE_CFG    0      ENABLE    0      line enabled
LINE_CFG    15:8   ILEAVE    1      I, 1 to 255
LINE_CFG    23:16  DEPTH     1      D, 1 to 255, co-prime with I
LINE_CFG    31:24  LENGTH    64     N, a multiple of I, 32 to 255
LINE_CFG2   4:0    PARITY    16     R, 0 to 16, even
LINE_CFG2   28:16  DELAY     0      E in bytes, (D - 1)(I - 1) + E + 16 <= 8,192, at least the longest symbol
DET_CFG     1:0    SHIFT     0      error right shift before the compare
DET_CFG     15:8   MARGIN    0      added to the reference in the compare
DET_CFG     27:16  THRESH    0      symbol erased when more than THRESH tones exceed
DET_INIT    7:0    REF_INIT  0      value written into every reference when the line is enabled
==========  =====  ========  =====  ===========================================================

The hardware does not check the configuration. A line configured outside these
ranges delivers undefined bytes and status. The configuration registers take
effect only through an apply, and reading them returns the register, not what
a line runs on.

Each line has eight statistics counters, 32 bits wide and saturating at
0xFFFFFFFF, in the ``clk`` domain. They are cleared by ``rst_n`` and by a
snapshot with CLEAR. The statistics registers hold the last snapshot. Reading
them never changes a counter. Read them after ``SNAP`` bit 0 reads 0, or a
sequence of reads can span two snapshots. ``SYM_TOTAL`` and ``SYM_ERASED``
count every verdict delivered on the partition's ``vd_*``, whether the
partition uses it or ignores it.


Resets
======

Each clock domain has its own reset pin, active low. A reset is asserted at
once, without a clock edge, and released by a two-flop synchronizer at the
second rising edge of its own clock after the pin rises. Edges in this section
count from that rise: edge 1 is the first rising edge of the reset's clock after
the pin rises, so the release is at edge 2. The counts assume that the pin
rises at least a setup time before edge 1, or they can all be one higher.

==========================  ===============================================  ===============================================
                            ``rst_n`` alone                                  ``presetn`` alone
==========================  ===============================================  ===============================================
minimum length              16 ``clk`` cycles                                8 ``pclk`` cycles
reset at once               every line (configuration to the defaults,       register file to the reset values, statistics
                            lines disabled), ingress, detectors, merge,      registers to 0, apply and snapshot requests
                            counters, apply and snapshot acknowledges
not disturbed               register file, statistics registers, APB         lines run on the configuration they have,
                                                                             counters keep counting
released                    edge 2                                           edge 2
after release               lines disabled, bytes taken and discarded        accesses complete, ``APPLY`` and ``SNAP``
                                                                             read 0
==========================  ===============================================  ===============================================

Both clocks must run during a reset. ``pclk`` may stop while ``APPLY`` and
``SNAP`` read 0. The two resets may be asserted and released together or in
any order. After ``presetn`` the register file holds
its defaults while the lines keep running, so write the configuration again
before the next apply, or the apply disables every running line.

The minimum lengths cover the handshakes with the other domain. When
``rst_n`` drops an acknowledge, the ``pclk`` side needs two ``pclk`` edges to
drop its request, and the request must be low by edge 3 of ``rst_n``, when the
``clk`` side samples it again. This takes a ``rst_n`` of at least 23 ns, which
16 ``clk`` cycles cover while ``pclk`` runs at 12.8 MHz or faster. When
``presetn`` drops a request, the ``clk`` side drops its acknowledge within three
``clk`` edges, long before edge 3 of ``presetn``.

Ports through a reset
---------------------

The table gives every port of ``rsd_top`` from the fall of each reset until
it behaves as in normal operation. A transfer takes place at an edge at which
ready was already 1 before the edge, so a port whose ready rises at edge 3
takes its first transfer at edge 4.

================================  ===============================================  ===============================================
Port                              ``rst_n`` alone                                  ``presetn`` alone
================================  ===============================================  ===============================================
``dmN_byte_ready``                0 at once and at edges 1 and 2, 1 from edge 3    not affected
                                  to edge 520 at least, so the first byte is
                                  taken at edge 4, and bytes are discarded
                                  until the line is armed
``dmN_err_*``                     ignored from the fall until the line is          not affected
                                  enabled and its detector is ready (see below)
``fr_valid``, ``fr_data``         0 at once, and after the release until a line    not affected
                                  enabled after it delivers a decoded byte, which
                                  is after edge 521
``mbist_done``, ``mbist_fail``    0 at once. With ``mbist_en`` 0 both stay 0.      not affected
                                  With ``mbist_en`` 1 ``mbist_done`` rises at
                                  the edge that Test and BIST gives.
``scan_out``                      not defined outside scan shift (0 in the RTL,    not defined outside scan shift
                                  the chains' last flip-flops after layout)
``apb_pready``                    1                                                0 at once and at edges 1 and 2, 1 from edge 3
``apb_prdata``, ``apb_pslverr``   not affected                                     0 at once and at edges 1 and 2, loaded at
                                                                                   every edge from edge 3 at which ``apb_psel``
                                                                                   is 1
APB access                        completes with no wait state                     not taken while ``apb_pready`` is 0. An access
                                                                                   held through the reset gets its response at
                                                                                   edge 3 and completes at edge 4.
================================  ===============================================  ===============================================

After ``rst_n`` every line is disabled, so its error stream is ignored until
an apply enables it. The first tone, and the first byte that can arm the line,
are taken at the 515th ``clk`` edge after the edge that commits the enable,
because the detector first clears its references. An apply requested while
``rst_n`` is low commits at edge 6, so the first tone is taken at edge 521,
and a symbol whose first tone and first byte come at edge 520 is not armed.

In test mode the synchronizers are bypassed, and ``dmN_byte_ready`` and
``apb_pready`` rise at edge 1. ``test_mode`` = 1 serves scan shift and capture
only, and the functional ports are not defined then: test mode opens every
clock gate, so every register that holds through its gate loads on every edge
(the configuration registers of ``rsd_regs`` take ``pwdata`` at every ``pclk``
edge, and the statistics counters count at every ``clk`` edge).

Apply under reset
-----------------

The apply runs in these phases: (1) the write to ``APPLY`` loads the transfer
register and raises the request, (2) the request is synchronized into
``clk``, (3) the ``clk`` side captures, (4) commits and raises the
acknowledge, (5) the acknowledge is synchronized into ``pclk``, which drops
the request, (6) the ``clk`` side drops the acknowledge, and (7) busy clears.
Each synchronization takes at most three edges of its clock and every other
phase one, so with neither reset asserted busy clears at most 7 ``pclk`` and
9 ``clk`` cycles after the write's edge (218 ns at 50 and 115 MHz). Busy
for longer means the transfer is stuck.

==============  =================================================================  ========================================================
Reset falls in  ``presetn``                                                        ``rst_n``
==============  =================================================================  ========================================================
phase 1         write held by ``apb_pready`` = 0, and if still presented after     lines reset, then the new values when the request is served
                the reset, it applies the reset values (every line disabled)
phase 2         lines keep the old values, or take the new ones whole if the       lines reset, then the new values when the request is served
                request was already through the synchronizer
phases 3, 4     lines take the new values                                          lines reset, then the new values when the request is served
phase 5         lines have the new values                                          new values if the request is still raised, else defaults
phases 6, 7     lines have the new values                                          lines at the defaults
==============  =================================================================  ========================================================

No line ever takes a mixture of old, new and default fields.

Snapshot under reset
--------------------

The snapshot runs in these phases: (1) the write to ``SNAP`` raises the
request, (2) the request is synchronized into ``clk``, (3) the counters are
copied (and cleared with CLEAR) and the acknowledge rises, (4) the ``pclk``
side captures the copy and drops the request, (5) and (6) the acknowledge
falls and busy clears. Counted as for the apply, busy clears at most 7
``pclk`` and 8 ``clk`` cycles after the write's edge (210 ns at 50 and
115 MHz) with neither reset asserted.

==============  ===============================================================  ===============================================================
Reset falls in  ``presetn``                                                      ``rst_n``
==============  ===============================================================  ===============================================================
phases 1, 2     statistics registers 0, the copy may still be made, and with     counters cleared, then the counts since the reset when the
                CLEAR the counts up to it are lost                               request is served
phase 3         statistics registers 0, and with CLEAR the copied counts are     the old copy whole if ``pclk`` already saw the acknowledge,
                lost                                                             else counts since the reset
phases 4 to 6   statistics registers 0                                           statistics registers hold the copy, counters cleared
==============  ===============================================================  ===============================================================

Every statistics register holds 0 or one snapshot whole.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A counter's event in the cycle a snapshot copies it
     - The copy holds the value before the event. Without CLEAR the event is
       in the next snapshot. With CLEAR the counter restarts at 1.
   * - An event on a counter at 0xFFFFFFFF
     - The counter stays at 0xFFFFFFFF.
   * - An event in the cycle ``rst_n`` falls
     - The counter is 0.
   * - A read whose setup phase ends at the edge that changes the register
     - The value before that edge, whole. This covers a statistics register
       that captures a snapshot and a busy bit that clears.
   * - A write of 1 to ``APPLY`` or ``SNAP`` while its bit 0 reads 1
     - Ignored, CLEAR included, with no error. Poll bit 0 before you write.
   * - ``APPLY`` and ``SNAP`` busy at the same time
     - Independent, the order is free.
   * - Configuration writes while an apply is busy
     - The registers change, the transfer under way does not. They take effect
       at the next apply.
   * - An apply while a line runs (ENABLE 1 before and after)
     - Every field of that line's four registers keeps its old value. Disable
       (ENABLE 0, apply), then write the new fields with ENABLE 1 and apply.
   * - An apply that disables a line in mid-codeword
     - The line is flushed and the codeword stops without its last byte. Bytes
       already in the merge still reach the framer.
   * - The enable commits between a symbol's ``err_first`` and ``byte_first``
     - That symbol is not armed. The line arms at a later symbol.
   * - ``err_first`` and ``byte_first`` of a symbol in the same cycle
     - One symbol, which can be armed.
   * - An arming trial that is dropped (a new ``err_first``, or a first byte
       without ``byte_align``)
     - Its verdict is discarded and not counted.
   * - A verdict before its symbol's first byte is accepted at ``in_*``
     - Kept in the early register, which holds the verdicts of the two symbols
       after the newest accepted one, and used when that first byte is
       accepted. This includes symbol 0's verdict, which the ingress sends as
       soon as the line arms.
   * - A verdict in the cycle of its deadline
     - Used, and the input is not held for it.
   * - A verdict for a symbol three ahead of the newest accepted one (only
       with one-byte symbols while the input is held)
     - Ignored. That symbol is taken as clean at its deadline and counted as a
       missing verdict.
   * - A verdict after its deadline, a duplicate or one for no known symbol
     - Ignored.
   * - No verdict by the deadline
     - Taken as clean, ``VERDICT_MISSING`` counts 1, and status bit 8 marks
       every codeword that holds the symbol's bytes.
   * - A verdict for s + 1 while symbol s's first byte waits at ``in_*``
     - Kept with the verdict of s, and used.
   * - A symbol's first byte while ``in_ready`` is 0, after a stall or with a
       full symbol table
     - The byte waits, and the previous symbol's deadline falls in the first
       cycle it is presented.
   * - A byte or tone offered while ``clk`` logic is in reset, up to edge 3
       after ``rst_n`` rises
     - Not taken, and the tone is ignored. A byte offered through the release
       is taken at edge 4 and discarded, as the lines are disabled.
   * - A symbol's first tone and first byte after ``rst_n``, with an apply
       requested while ``rst_n`` is low
     - Not armed at edge 520 or before. The symbol can be armed from edge 521.
   * - An APB access in the first cycle after ``presetn`` rises
     - Held by ``apb_pready`` = 0, and completes at edge 4 (Ports through a
       reset).
   * - BIST and functional traffic
     - ``mbist_en`` is static. While it is 1, keep the valid inputs at 0 and
       do not apply. The functional outputs are then not defined.


Test and BIST
=============

For memory BIST, set ``mbist_en`` = 1 while ``rst_n`` is low and release the
reset. BIST then runs on all 20 macros at 115 MHz. It takes as long when a
macro fails, so ``mbist_done`` always rises at the 5,132nd ``clk`` edge after
``rst_n`` rises, with edges counted as in Resets. ``mbist_fail`` is valid from
then on:

=====================================  ===================================================
Result                                 ``mbist_fail``
=====================================  ===================================================
every macro passes                     0 at every edge
a macro of a partition fails           1 from edge 5,131, one edge before ``mbist_done``
only reference macros of the top fail  1 from edge 5,132, with ``mbist_done``
=====================================  ===================================================

Both outputs then hold until the next reset clears them. ``mbist_fail`` does
not tell you which macro failed. To return to functional operation, lower
``mbist_en`` while ``rst_n`` is low.

The testbench shows each row. Its ``mbist`` run sees every macro pass, and its
``mbist_faults`` run repeats BIST after three resets with one read bit stuck in
one macro each time: bank 0 of ``u_line1``, the codeword buffer of ``u_line2``
and the reference macro of ``u_detect3``.

For scan, set ``test_mode`` = 1, which bypasses the reset synchronizers and
opens every clock gate, and shift with ``scan_en`` = 1 at 25 MHz on both
clocks.
To capture between a load and an unload, set ``scan_en`` = 0 and give
exactly one pulse on ``clk`` with ``pclk`` held still, or exactly one pulse on
``pclk`` with ``clk`` held still, then set ``scan_en`` = 1 again to unload.
Never pulse both clocks in one capture. In capture ``rst_n`` and ``presetn``
reach every reset pin directly and are timed like the scan inputs, so change
them only at your input time after a clock edge.
