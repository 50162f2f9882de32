Interface
=========

This page gives what is seen at the ports and registers of ``pgt_top`` and
of the lane partition ``pgt_lane``. The arithmetic behind the data is in
the specification.

Top ports
---------

Every input is sampled and every output driven by a register in its own
clock domain.

=====================  ===  =====  ==========================================
port                   dir  width  description
=====================  ===  =====  ==========================================
``clk``                in   1      core clock, 120 MHz
``rst_n``              in   1      core reset, active low, asynchronous
``pclk``               in   1      APB clock, 40 MHz, asynchronous to clk
``presetn``            in   1      APB reset, active low
``tck``                in   1      TAP clock, 20 MHz, asynchronous
``trst_n``             in   1      TAP reset, active low
``test_mode``          in   1      static: 1 in shift and capture
``test_se``            in   1      scan enable request (shift when 1),
                                   asynchronous, synchronized to clk
``fft_valid``          in   1      FFT beat valid
``fft_ready``          out  1      FFT beat taken when both are 1
``fft_sop``            in   1      first beat of a symbol
``fft_index``          in   12     index of the beat's first bin (2n)
``fft_data``           in   64     bin 2n in 31:0, bin 2n + 1 in 63:32;
                                   each I in 15:0, Q in 31:16 of its half
``dm_valid``           out  1      demapper beat valid
``dm_ready``           in   1      demapper ready
``dm_sop``             out  1      first beat of a symbol
``dm_index``           out  12     index of the beat's first bin
``dm_data``            out  64     equalized Z, packed as ``fft_data``
``dm_err``             out  32     slicer error: bin 2n I 7:0, Q 15:8,
                                   bin 2n + 1 I 23:16, Q 31:24
``dm_map``             out  8      code of bin 2n in 3:0, of 2n + 1 in 7:4
``apb_psel``           in   1      APB4 select
``apb_penable``        in   1      APB4 enable
``apb_pwrite``         in   1      APB4 write
``apb_paddr``          in   16     byte address
``apb_pwdata``         in   32     write data
``apb_pstrb``          in   4      byte strobes (all four must be set for
                                   writes outside ``ID`` and ``CONFIG``)
``apb_pprot``          in   3      ignored
``apb_prdata``         out  32     read data
``apb_pready``         out  1      ready
``apb_pslverr``        out  1      error
``tap_tdi``            in   1      test data in
``tap_tms``            in   1      test mode select
``tap_tdo``            out  1      test data out, launched on the falling
                                   edge of tck
``scan_in``            in   8      scan chain inputs
``scan_out``           out  8      scan chain outputs
=====================  ===  =====  ==========================================

Output codes on ``dm_map``: 0 excluded or not received, 1 to 12 data orders,
14 scattered pilot, 15 continuous pilot. An excluded or missing bin has zero
``dm_data`` and ``dm_err``.

FFT link
~~~~~~~~

A beat is taken at a rising clk edge with ``fft_valid`` and ``fft_ready``
both 1. ``fft_valid`` may rise at any time and must stay high, with its data
unchanged, until the beat is taken. The beats of a symbol come in order
starting with ``fft_sop``. A beat with ``fft_sop`` before beat 2047 of the
previous symbol ends that symbol (cut short): the bins not received are
output as code 0.

``fft_ready`` is 0 while ``rst_n`` is asserted and until the third rising clk
edge after its release, while a lane's interlock or the output back-pressure holds the
input, at the first beat after arming until the first plan is ready, and,
after a cut-short symbol, while the input map stream restarts (at most 16
cycles) and until the next symbol's plan is ready (at most 313 cycles after
the cut symbol's ``fft_sop``). The 313 cycles are counted from the edge
that took that ``fft_sop`` beat, or from the end of any wait of that beat,
and output back-pressure can delay the plan further. The input holds two
beats, so a symbol that waits for its plan has its ``fft_sop`` beat and the
beat after it taken before ``fft_ready`` falls. While the datapath is disarmed
``fft_ready`` is 1 and beats are dropped.

Demapper link
~~~~~~~~~~~~~

Each symbol that was taken while armed leaves as exactly 2,048 beats in bin
order, the first with ``dm_sop``, whatever ``dm_ready`` does. ``dm_valid``
stays high with data unchanged until the beat is taken. ``dm_valid`` is 0
while ``rst_n`` is asserted.

Latency: with the output empty and ``dm_ready`` high, the first beat of a
symbol that carries an active bin is taken no later than
L_IN + 20 + L_OUT + max(j, b - 19) cycles after the beat that carries the
symbol's last pilot is taken. Here L_IN = 1 cycle brings the beat to the
lane inputs, L_OUT = 23 cycles runs from the start of derotation to the beat
of an active bin at lane bin 0, j is the lane bin of the active bin and b its
beat in the symbol (2j in lanes 0 and 1, 2j + 1 in lanes 2 and 3). The
excluded bins ahead of it leave from 4 cycles after derotation starts, one
beat a cycle. The specification (Fit latency) gives the terms. The cap holds
when every lane has at least one pilot in the symbol. A lane without pilots
sends its sums at the end-of-symbol mark, so the ramp then follows the
symbol's last beat.

APB slave
---------

APB4, 32-bit, byte addresses in ``apb_paddr``. Registers in the pclk domain
answer in the access phase with no wait state. An access that needs the clk
domain holds ``apb_pready`` low until its handshake returns: 4 to 8 pclk
cycles for registers, 5 to 10 for the map and the gains (clk at 120 MHz,
pclk at 40 MHz). An access that starts right after ``presetn`` rises waits
with ``apb_pready`` low, up to four pclk cycles, until the slave has the clk
side's status again, and is then served, so ``ID`` and ``CONFIG`` can then
have wait states. An access to the clk domain can wait longer, until one
that ``presetn`` cut has completed there. ``apb_paddr[1:0]`` is ignored: an
access uses the word that holds the address. A write with fewer than four
strobes to a clk-domain address, a read-only register included, writes
nothing and ends with ``pslverr`` in its first access cycle. An address that
is not listed reads 0 and ends with ``pslverr``.

=============  ====================  ======  ====================================
address        name                  domain  access
=============  ====================  ======  ====================================
0x0000         ``ID``                pclk    RO 0x5047_5431
0x0004         ``CONFIG``            pclk    RW, written only while disarmed
0x0008         ``CTRL``              clk     RW
0x000C         ``STATUS``            clk     RO, W1C on bits 4 to 7 and,
                                             from release 1.2, bit 9
0x0010         ``FIT_ZERO``          clk     RO count of zero ramps, saturating
0x0014         ``SYMBOLS``           clk     RO count of symbols taken, wrapping
0x0018         ``LAST_RAMP``         clk     RO a in 15:0, b in 31:16
0x001C         ``INDEX_ERRORS``      clk     RO count, saturating
0x0020         ``MER_CTRL``          clk     RW selected order, from release 1.1
0x0024         ``MER_SUM``           clk     RO sum and tag, from release 1.1
0x0028         ``MER_BINS``          clk     RO count, valid, selection and
                                             tag, from release 1.1
0x1000-0x17FC  map                   clk     RW, word w holds codes of bins
                                             8w to 8w + 7, bin 8w in 3:0
0x4000-0x7FFC  gains                 clk     RW, lane = addr 13:12,
                                             j = addr 11:2, re 15:0, im 31:16
=============  ====================  ======  ====================================

``CONFIG`` (reset 0x0100_2034):

=====  ===============  =====  ============================================
bits   field            reset  meaning
=====  ===============  =====  ============================================
3:0    ``mu``           4      tracking step 2^-mu
7:4    ``mu_acq``       3      step for the first ``acq_symbols`` symbols
15:8   ``acq_symbols``  32     symbols in acquisition after arming
31:16  ``gap_limit``    256    lost-symbol limit in units of 16 clk cycles.
                               ``gap_limit`` x 16 + 1 must be at least the
                               longest interval between two ``fft_sop``,
                               counted in clk cycles with ``fft_ready`` 1.
                               A smaller value, 0 included, loses symbols.
=====  ===============  =====  ============================================

A write to ``CONFIG`` while armed ends with ``pslverr`` and changes nothing.
The clk domain takes a copy of ``CONFIG`` when the datapath is armed, so a
``presetn`` while armed does not change the values in use.

``CTRL``:

=====  ==================  =================================================
bits   field               meaning
=====  ==================  =================================================
0      ``enable``          1 arms, and the first ``fft_sop`` after it starts
                           the first symbol; 0 disarms at the
                           next symbol boundary. Reads the request. A
                           refused arming, a lost symbol and ``rst_n`` clear
                           it.
14:8   ``pattern``         scattered-pilot offset of the first symbol; reads
                           the last value written
16     ``map_loaded``      write 1 to declare the map loaded; reads
                           ``map_loaded``
17     ``gains_loaded``    write 1 to declare the gains loaded; reads
                           ``gains_loaded``
=====  ==================  =================================================

A write of ``enable`` = 1 that is refused leaves ``enable`` at 0 and sets
``STATUS.arm_refused``. A write of ``enable`` = 1 while ``STATUS.armed`` is 1
does not re-arm. It is ignored while ``enable`` reads 1 (the new pattern
reads back but is not used), and refused while a disarm is pending. A write
that sets ``map_loaded``, ``gains_loaded`` and ``enable`` together declares
both memories, then arms.

``STATUS``:

=====  ==================  =================================================
bit    field               meaning
=====  ==================  =================================================
0      ``armed``           the datapath is taking symbols
1      ``drained``         no symbol is held in the lanes or the merge, and
                           MBIST is not running
2      ``map_loaded``      as declared, cleared by core reset, MBIST and
                           a lost symbol
3      ``gains_loaded``    as declared, cleared by core reset, MBIST and
                           a lost symbol
4      ``core_reset``      set by rst_n; W1C
5      ``gap_lost``        a symbol start was missed; W1C
6      ``arm_refused``     the last arming was refused; W1C
7      ``access_refused``  an SRAM access was refused; W1C
8      ``mbist_busy``      MBIST runs
9      ``mer_ready``       an RxMER result was copied since the bit was
                           last cleared; W1C; from release 1.2
=====  ==================  =================================================

``STATUS.mer_ready`` (release 1.2) tells the host that ``MER_SUM`` and
``MER_BINS`` hold a new result:

* Every result copy sets it, in the clk cycle of the copy.
* A ``STATUS`` write with bit 9 set clears it. A write with bit 9 at 0
  leaves it as it is.
* A copy and a clearing write performed in the same clk cycle leave it set.
* ``rst_n`` clears it. ``presetn`` alone, ``trst_n`` and MBIST leave it
  unchanged.
* Releases 1.0 and 1.1 read 0 in bit 9.

The host polls ``STATUS``, and on reading ``mer_ready`` = 1 it first
clears bit 9 and then reads ``MER_SUM`` and ``MER_BINS`` as below. A copy
that lands between the ``STATUS`` read and the clear is the result that
the pair then returns, and a copy after the clear sets the flag again, so
no result goes unseen. Clearing after the two reads would lose a copy that
lands between the ``MER_BINS`` read and the clear.

The modulation error summary (specification, "Modulation error summary")
is read through three registers. In release 1.0, 0x0020 to 0x0028 are not
listed: they read 0 and end with ``pslverr``.

``MER_CTRL`` (reset 0):

=====  ==========  =====================================================
bits   field       meaning
=====  ==========  =====================================================
3:0    ``select``  0 off, 1 to 12 the map code (QAM order) measured. A
                   write of 13 to 15 ends with ``pslverr`` and changes
                   nothing.
=====  ==========  =====================================================

``MER_SUM`` (reset 0):

=====  ==========  =====================================================
bits   field       meaning
=====  ==========  =====================================================
27:0   ``sum``     sum of eI^2 + eQ^2 over the counted bins of the last
                   complete symbol, in ``dm_err`` LSB squared
31:28  ``tag``     number of result copies since ``rst_n``, modulo 16, so
                   the first result carries 1
=====  ==========  =====================================================

``MER_BINS`` (reset 0):

=====  ==========  =====================================================
bits   field       meaning
=====  ==========  =====================================================
12:0   ``count``   bins counted in that symbol, 0 to 4,096
16     ``valid``   a result has been copied since ``rst_n``
23:20  ``select``  the selection that the symbol used
31:28  ``tag``     as in ``MER_SUM``
=====  ==========  =====================================================

Other bits read 0. A write with all four strobes to ``MER_SUM`` or
``MER_BINS`` changes nothing and ends without ``pslverr``, as do the other
read-only registers. The host accepts a pair of ``MER_SUM`` and
``MER_BINS`` when the tags match and ``MER_BINS.select`` is the value that
it wrote, and otherwise reads both again.

Outcomes for the summary:

* A ``MER_CTRL`` write applies from the first ``dm_sop`` beat taken after
  the write is performed in the clk domain. A write performed in the clock
  cycle in which a ``dm_sop`` beat is taken applies to the symbol after it.
  ``MER_CTRL`` may be written while armed or disarmed, and reads back at
  once.
* The results change once a symbol, at the second rising clk edge after the
  edge that takes the symbol's last beat. A read of ``MER_SUM`` performed
  before the copy and of ``MER_BINS`` after it (or the reverse) gives tags
  that differ, and the host reads again.
* The selection in force when a symbol's first beat is taken is used for
  the whole symbol, so a write during a symbol changes nothing in its
  result, and ``MER_BINS.select`` tells which order the result holds.
* Disarming lets the symbol in flight leave in full, so its result is
  copied, and the results then hold until the next armed symbol.
* A cut-short symbol still leaves 2,048 beats. Its missing bins have code
  0, are never counted, and the symbol updates the result once.
* MBIST runs only while disarmed and drained, and does not touch
  ``MER_CTRL`` or the results.
* ``rst_n`` clears ``MER_CTRL``, the accumulator, the results, the tag and
  ``valid``. ``presetn`` alone and ``trst_n`` alone change none of them, and
  an access after either is answered normally with the values held.

Outcomes where requests meet:

* APB to the map or gains while armed, not drained or during MBIST:
  ``pslverr``, nothing read or written, ``access_refused`` set.
* APB to a gain while a lane is idle: the lane's root gate opens for the
  access; the access completes normally.
* MBIST_RUN while armed or not drained: refused, nothing changes.
* Arming during MBIST: refused.
* ``rst_n`` during an APB access that needs the clk domain: the access ends
  with ``pslverr`` (a read returns 0) and is never performed after ``rst_n``
  was asserted. It ends with OKAY only if ``rst_n`` was still high at the
  rising pclk edge that raised ``apb_pready``, one pclk cycle before the
  access completes, and it then returns what the clk side read or wrote
  before the reset. The clk domain takes a request no earlier than the third
  rising clk edge after the first rising pclk edge at which ``apb_penable``
  is high, so an access cut by ``rst_n`` before that edge leaves the memory
  word or register unchanged. An access that the clk domain took earlier
  may have been performed, and a write may then be in the memory. Software
  reloads both memories after any core reset in any case (``map_loaded`` and
  ``gains_loaded`` are cleared).
* An access that needs the clk domain and starts while ``rst_n`` is asserted,
  or in the first pclk cycle after it rises, ends with ``pslverr`` and is not
  performed. One that starts 10 or more pclk cycles after ``rst_n`` rises is
  served. ``ID`` and ``CONFIG`` answer normally throughout.
* ``presetn`` during such an access: an access is issued to the clk domain
  at the first rising pclk edge at which ``apb_penable`` is high, when the
  slave has been idle for two pclk cycles or more. Right after another
  clk-domain access it is issued once that access's handshake has closed,
  up to three pclk cycles later. ``presetn`` after the access
  was issued leaves it to complete in the clk domain as issued, and its
  answer is dropped. ``presetn`` before that drops the access unperformed.
* MBIST_RUN and ``rst_n``: a run stops with the reset. A run whose Update-DR
  comes before ``rst_n`` is released does not start after the reset, and an
  Update-DR in the first five tck cycles after the release may be ignored.
* Two APB accesses never overlap (APB is single-issue).

TAP
---

IEEE 1149.1 TAP with a 4-bit instruction register, which captures 0b0001.
``trst_n`` resets the controller to Test-Logic-Reset and loads IDCODE.

============  =====  =======================================================
instruction   code   data register
============  =====  =======================================================
EXTEST        0000   bypass (the block has no chip pins)
IDCODE        0001   32 bits, 0x1504_7001
SAMPLE        0010   bypass
MBIST_RUN     1000   1 bit; Update-DR with 1 starts a run
MBIST_STATUS  1001   36 bits, captured in Capture-DR
BYPASS        1111   1 bit
others               bypass
============  =====  =======================================================

MBIST_STATUS, bit 0 first out: bits 16:0 done for each SRAM, bits 33:17
fail, bit 34 busy, bit 35 refused. SRAM order: 0 the map; then for lane L,
1 + 4L symbol store bank 0, 2 + 4L symbol store bank 1, 3 + 4L gain bank 0,
4 + 4L gain bank 1.

Lane partition ports
--------------------

All lane ports are in the lane's clk domain. Outputs come from registers,
and inputs go to registers, except ``rst_n``, ``test_mode``, ``test_se`` and
``lane_id``.

==================  ===  =====  ===============================================
port                dir  width  description
==================  ===  =====  ===============================================
``clk``             in   1      lane clock from its root gate
``rst_n``           in   1      synchronized core reset
``test_mode``       in   1      static test mode
``test_se``         in   1      scan enable from the stagger logic
``scan_in``         in   8      segment inputs
``scan_out``        out  8      segment outputs
``lane_id``         in   2      lane number L, tied at the top
``lin_valid``       in   1      input message valid
``lin_ready``       out  1      input message taken
``lin_eos``         in   1      1: end-of-symbol mark, no bin
``lin_sym``         in   2      symbol number, modulo 4
``lin_j``           in   10     lane bin index
``lin_data``        in   32     Y
``lin_code``        in   4      code (scattered override applied)
``lin_last_pilot``  in   1      this bin is the lane's last pilot
``sum_valid``       out  1      one-cycle pulse, sums of one symbol
``sum_sym``         out  2      symbol number
``sum_t0``          out  24     T0
``sum_t1``          out  24     T1s
``ramp_valid``      in   1      one-cycle pulse, ramp of one symbol
``ramp_sym``        in   2      symbol number
``ramp_a``          in   16     a
``ramp_b``          in   16     b
``ramp_mu``         in   4      step exponent for this symbol
``mapq_valid``      in   1      processing map word valid
``mapq_ready``      out  1      processing map word taken
``mapq_codes``      in   16     codes of lane bins 4w to 4w + 3, 4w in 3:0
``lout_valid``      out  1      output item valid
``lout_ready``      in   1      output item taken
``lout_data``       out  32     Z
``lout_err``        out  16     error, I in 7:0
``lout_code``       out  4      output code
``gacc_req``        in   1      gain access request (level, held to ack)
``gacc_write``      in   1      write
``gacc_addr``       in   10     lane bin j
``gacc_wdata``      in   32     write data
``gacc_ack``        out  1      one-cycle pulse, access done
``gacc_rdata``      out  32     read data, valid with ``gacc_ack``
``mbist_run``       in   1      level; a rising edge starts March C-
``mbist_done``      out  4      per SRAM, held until the next run or ``rst_n``
``mbist_fail``      out  4      per SRAM, held until the next run or ``rst_n``
``lane_busy``       out  1      the lane needs its clock: it holds an input
                                message, a pilot in flight, a pending ramp, a
                                symbol being processed, items, queued gain
                                writes, an access, or MBIST runs. Stored bins
                                whose ramp has not come do not count.
==================  ===  =====  ===============================================

Lane SRAM order on ``mbist_done`` and ``mbist_fail``: 0 and 1 symbol store
banks, 2 and 3 gain banks.

While ``rst_n`` is asserted, ``lin_ready``, ``mapq_ready``, ``gacc_ack``,
``lout_valid`` and ``sum_valid`` are 0, so the lane takes and sends nothing.
The two ready outputs can rise from the first clk edge after the release.
After the release ``lane_busy`` stays 0 until the lane takes an input message
or a ramp, ``gacc_req`` rises or an MBIST run starts. Map words alone do not
set it. The map stream may offer a word in any cycle or leave gaps of any
length.

A lane takes exactly one ramp per symbol, sends exactly one sum per symbol,
and emits exactly 1,024 items per symbol. ``sum_valid`` and ``ramp_valid``
have no ready: the top always takes a sum, and a lane always has room for one
pending ramp, because the fit cannot finish symbol n + 1 before every lane
has started symbol n.
