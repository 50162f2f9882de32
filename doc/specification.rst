Pilot phase and gain tracker: specification
============================================

The pilot phase and gain tracker (``pgt_top``) sits between the FFT and the
demapper of a DOCSIS 3.1 downstream OFDM receiver with a 4K FFT and 50 kHz
subcarrier spacing. For every OFDM symbol it estimates the common phase
(residual carrier offset) and the phase slope across subcarriers
(sampling-clock offset) from the pilots, turns each stored subcarrier back by
that ramp, equalizes it with a stored inverse gain, slices it to its QAM order
and moves the inverse gain a small step toward the decision.

The post-FFT phase model is the one in "Design of Body Channel Communication
Emulation Platform", sections 2-2.3 (Sampling Clock Offset) and 3-3.4
(Post-FFT Compensation): after the FFT, subcarrier k of symbol n carries a
phase a(n) + b(n) k, where the common term a comes from residual carrier
offset and the slope b from sampling-clock offset, and b grows from symbol to
symbol.

The block is built in IHP SG13G2 with a core clock of 120 MHz (8.333 ns) at
the slow corner (1.08 V, 125 C). Ports and registers are listed in
"Interface".

Structure
---------

The design has two levels.

============  ============  =========  ======================================
level         module        instances  contents
============  ============  =========  ======================================
top           ``pgt_top``   1          distributor, map reader, pilot plan,
                                       fit, output merge, APB, TAP, test
partition     ``pgt_lane``  4          pilot unit, symbol store, derotator,
                                       multiplier pool, equalizer, slicer,
                                       gain update, gain store, MBIST
============  ============  =========  ======================================

Lane L (instance ``u_laneL``) owns every subcarrier k with k mod 4 = L. Its
lane bin index is j = k >> 2 (0 to 1023). The partition is hardened once and
placed four times, so the lane number comes in on the ``lane_id`` port.

Size
----

The statement of work estimated 17,000 cells a lane, 12,000 at the top and
80,000 placed in all. These were first estimates, and with ``MULTS`` set
to 6 (the multiplier count that gives the smallest lane, runs/
first_synthesis.rst) the design stands well above them, so the plan is
corrected to the counts below. Nothing was padded or cut to reach them.

=====================================  ======  ======  =======
count                                  lane    top     block
=====================================  ======  ======  =======
first estimate                         17,000  12,000  80,000
synthesized, all cells                 32,993  35,358  --
synthesized, buffers and ties aside    31,895  34,402  --
placed, after detailed placement       36,802  39,435  186,643
routed, without fill                   39,773  42,746  201,838
spares, their ties and leaf buffers    948     1,196   4,988
=====================================  ======  ======  =======

The block is four lanes and the top. All counts come from run signoff-14
(``make signoff`` from a clean clone), the synthesized ones from the size
check and the others from the DEF files with macros and fill cells left
out. The last row counts what the spare stage adds to each level (its
``cells_added``), apart from every other row.

* The lane's synthesized count is set by its arithmetic: the pilot unit's
  two 16 x 16 products and one 15 x 13 product, which the fit-latency cap
  needs as separate multipliers, the six pipelined 16 x 16 pool
  multipliers, the 24-bit CORDIC with its eight guard bits, the slicer and
  the gain update. About 5,170 of its cells are flip-flops, latches and
  clock gates.
* The top's synthesized count is set by the fit's four 24 x 26 products,
  the FIFOs of the six map streams and of the merge, the pilot plan, the
  RxMER summary, and about 4,700 flip-flops, latches and clock gates.
* Placement adds repair buffers and the tie cells of flops without a
  reset; the clock tree, hold buffers and routing repairs add the rest.
* The spare stage adds a lane's 42 clusters and the top's 48, each of 16
  spares and 5 tie cells, the spare flops' leaf buffers and the hold cells
  on their scan paths, and at the top the ECO stage's hold buffers on paths
  whose wires the spares' routing moved (Spare cells below,
  ``runs/mend.rst``).

The limit files plan 34,000 synthesized cells a lane and 24,000 at the top,
and the size check allows 1.5 times each (51,000 and 36,000), counting
cells with buffers and ties aside. Both levels are inside that. A change to
the top is held to the stricter count of all synthesized cells, with at
least 500 cells of room below 36,000.

Number formats
--------------

All arithmetic is two's complement. Two operators are used throughout.

* rnd(x, n) = (x + 2^(n-1)) >>> n, an arithmetic shift after adding half
  (round half up).
* sat(x, w) clamps x to [-2^(w-1), 2^(w-1) - 1]. clamp(x, lo, hi) clamps to
  [lo, hi].

=================  =========  =====================  ==========================
quantity           bits       scale                  notes
=================  =========  =====================  ==========================
Y (FFT bin)        16 + 16    2^-15                  I in bits 15:0, Q in 31:16
G (inverse gain)   16 + 16    2^-13                  range +-4; re 15:0, im 31:16
Z (equalized)      16 + 16    2^-14                  range +-2
D, e               16 + 16    2^-14                  decision and error
theta, a, phi      16         2^-14 rad              a within +-0.5, phi +-1.5
b                  16         2^-14 rad per 2048     within +-1.0
                              bins
cos, sin           16         2^-14
A0, A1, B1         24         2^-20                  fit coefficients, below 8
=================  =========  =====================  ==========================

Subcarrier map and pilots
-------------------------

The map holds a 4-bit code for each of the 4096 bins.

=======  ==========================================================
code     meaning
=======  ==========================================================
0        excluded: not transmitted, dropped at the input
1 - 12   data, 2^code points (1 BPSK, 2 QPSK, 3 8-QAM ... 12 4096-QAM)
13, 14   reserved in the map, treated as excluded
15       continuous pilot
=======  ==========================================================

Scattered pilots come from a pattern offset p (0 to 127) that advances by one
every symbol, modulo 128. In a symbol with offset p, a bin whose map code is
1 to 12 and whose index satisfies k mod 128 = p is a scattered pilot and gets
code 14 for that symbol. The offset of a symbol is fixed at its first beat
and travels with the symbol through every map stream, so a stream that serves
an older symbol still applies that symbol's offset.

Every pilot carries the real value P_k = +1 or -1. We take the sign from the
parity of k AND 0xA53: P_k = -1 when that parity is odd. This rule stands for
the meter's pilot modulation sequence, which a customer may replace by a
table.

Subcarrier indices are centred for the fit: kc = k - 2048.

Per-symbol processing
---------------------

Tracking by increments
~~~~~~~~~~~~~~~~~~~~~~

The stored inverse gain of each bin is turned by every ramp that the block
applies and is written back after the gain update. The gain so carries the
phase accumulated up to the previous symbol, and the pilot phase error theta
measures only the change since then, a few milliradians per symbol. The
small-angle estimate Im() therefore holds however far the absolute phase has
drifted.

Pilot unit (lane)
~~~~~~~~~~~~~~~~~

For each pilot bin (code 14 or 15) the lane reads its stored gain G at input
time and forms, with s = 1 for P_k = -1 and 0 otherwise::

   m     = yr * gi + yi * gr
   zi    = sat(rnd(m, 14), 16)
   theta = clamp(s ? -zi : zi, -8192, 8191)
   T0   += theta
   T1   += theta * kc                      (full precision, 36 bits)

At the end of the lane's pilots the lane sends ``T0`` (24 bits) and
``T1s = sat(T1 >>> 11, 24)``. A lane sends exactly one pair per symbol: after
the pilot that the distributor flags as its last, or at the end-of-symbol mark
if it had none or the symbol was cut short first. A lane without pilots sends
zeros.

Pilot plan (top)
~~~~~~~~~~~~~~~~

For a symbol with offset p the plan walks the map and forms, over the pilot
set (code 15, or code 1 to 12 with k mod 128 = p)::

   N  = number of pilots
   S1 = sum of kc
   S2 = sum of kc^2
   D  = N * S2 - S1^2
   A0 = trunc(S2 * 2^20 / D)
   A1 = trunc(-S1 * 2^31 / D)
   B1 = trunc(N * 2^42 / D)

trunc rounds toward zero. The plan is valid when N is 2 to 1023, D > 0 and
each of A0, A1 and B1 lies in [-(2^23 - 1), 2^23 - 1]. The plan also records,
for each lane, the index of its last pilot. It uses a sequential multiplier
and a sequential divider, since it has a whole symbol to finish.

The plan for the next symbol (offset p + 1) is worked out while the current
symbol streams in. After arming, the plan for the first symbol is worked out
first. That symbol's ``fft_sop`` beat and the beat after it are taken, and
``fft_ready`` then stays low until the plan is ready (at most 2,200 cycles
after arming).

Two plans are kept, the one in use and the next. The plan of symbol n + 1
takes the place of that of symbol n - 1, so a plan that is ready before the
fit of symbol n - 1 has sent its ramp waits for it. This happens when the
output is held back and symbols that keep no bin are still taken.

Least-squares fit (top)
~~~~~~~~~~~~~~~~~~~~~~~

The fit waits for the four lanes' sums of the symbol and forms::

   T0 = sum over lanes of T0_L              (26 bits)
   T1 = sum over lanes of T1s_L             (26 bits)
   a  = clamp(rnd(A0 * T0 + A1 * T1, 20), -8192, 8191)
   b  = clamp(rnd(A1 * T0 + B1 * T1, 20), -16384, 16383)

These are the least-squares common phase and slope of theta against kc, with
b given per 2048 bins. When the plan is not valid, or the symbol was cut short
before its last pilot, the fit sends a = b = 0 and counts the event in
``FIT_ZERO``. The fit sends exactly one ramp per symbol to all four lanes on
one registered bus, with the symbol's step size (``mu`` or ``mu_acq``).

Derotator (lane)
~~~~~~~~~~~~~~~~

A pending ramp register takes (a, b) from the fit bus. The derotator loads it
when the lane starts the symbol, which is after the lane has issued every
item of the previous symbol, so a ramp that arrives early never turns a bin
of the previous symbol. For lane bin j::

   kc  = 4 j + L - 2048
   phi = (a * 2^11 + b * kc) >>> 11         (floor, 16 bits)

phi is converted to (cos, sin) by a CORDIC in rotation mode, which uses no
pool multiplier. It works on z = phi << 8 in units of 2^-22 rad, and x and y
carry eight guard bits below the LSB of cos and sin (scale 2^-22). A quarter
turn chosen by the sign of z first brings every 16-bit phi within the range
of the 20 steps that follow. x, y and z are 24 bits wide::

   z = phi << 8
   if z >= 0:  x, y, z = 0, K, z - Q
   else:       x, y, z = 0, -K, z + Q
   for i in 0 .. 19:
       if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - t[i]
       else:       x, y, z = x + (y >>> i), y - (x >>> i), z + t[i]
   cos = rnd(x, 8), sin = rnd(y, 8)

with K = 2,547,003 (2^22 divided by the gain of the 20 steps, rounded),
Q = 6,588,397 (pi/2 in units of 2^-22 rad, rounded) and t = 3294199,
1944679, 1027515, 521583, 261803, 131029, 65531, 32767, 16384, 8192, 4096,
2048, 1024, 512, 256, 128, 64, 32, 16, 8 (atan 2^-i in units of 2^-22 rad,
rounded). After step i, abs(z) < 2^(22 - i). abs(x) and abs(y) never exceed
2^22 + 4, so cos and sin lie within [-16384, 16384] and need no saturation.

The CORDIC error at a bin is nearly the same from one symbol to the next, so
it builds up in the stored gains wherever the update does not remove it. It
is therefore held close to cos and sin of the exact angle rounded to 2^-14.
Over all 65,536 values of phi, phi = 0 gives exactly (16384, 0), the worst
error of cos or sin against the exact value is 0.548 LSB and the rms error
0.285 LSB. 1,581 values of phi give a pair that differs from the correctly
rounded one, by 1 LSB in one or both parts, and none of them has abs(phi) below
222. The model's self-check ``test_cordic_accuracy`` measures these figures.

Equalizer, slicer and gain update (lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stored gain is first turned by the ramp, G' = G e^(-j phi)::

   g'r = sat(rnd(gr * cos + gi * sin, 14), 16)
   g'i = sat(rnd(gi * cos - gr * sin, 14), 16)

The bin is equalized with the turned gain, Z = Y G'::

   zr = sat(rnd(yr * g'r - yi * g'i, 14), 16)
   zi = sat(rnd(yr * g'i + yi * g'r, 14), 16)

The decision D depends on the code. A pilot (14 or 15) takes
D = (P_k * 16384, 0). A data bin of code q is sliced on bI = ceil(q / 2) bits
in I and bQ = floor(q / 2) bits in Q, so odd orders use a rectangular grid
with twice as many levels in I::

   slice(z, 0) = 0
   slice(z, n) = ((clamp(z, -16384, 16383) >>> (15 - n)) << (15 - n)) + 2^(14 - n)
   dr = slice(zr, bI), di = slice(zi, bQ)

Each axis of every order so lies in (-1, 1) with levels at odd multiples of
2^-n. The error is e = (sat(dr - zr, 16), sat(di - zi, 16)).

The gain update is a decision-directed step with mu = 2^-m::

   ur  = er * yr + ei * yi
   ui  = ei * yr - er * yi
   gnr = sat(g'r + rnd(ur, 16 + m), 16)
   gni = sat(g'i + rnd(ui, 16 + m), 16)

(gnr, gni) is written back to the gain store. Derotation, equalization and
update take 12 real products a bin.

Outputs
~~~~~~~

Every lane emits one item for each lane bin j = 0 to 1023 of every symbol, in
order. A processed bin gives Z, its code, and its error as
sat(e >>> 4, 8) on each axis. An excluded bin, or an active bin that did not
arrive because the symbol was cut short, gives zero data, zero error and code
0, and leaves its gain alone. The merge builds beat n of the output from the
items of bins 2n and 2n + 1, so every symbol leaves as exactly 2,048 beats in
bin order, and a symbol completes without waiting for the next one.

Modulation error summary
~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1 the top sums the slicer error of one QAM order over every
symbol, so that the meter's host can show the RxMER of the locked channel.
The lanes do not change. The summary is measured at the demapper link, on
every beat taken there (``dm_valid`` and ``dm_ready`` both 1), for each of
the beat's two bins.

* A bin counts when its ``dm_map`` code equals the selection in
  ``MER_CTRL`` (1 to 12). Pilots and excluded bins never count, and
  selection 0 turns the measurement off. One order is measured at a time,
  because the orders' mean energies differ.
* A counted bin adds eI^2 + eQ^2 of its two ``dm_err`` fields (8-bit signed,
  at most 2 x 128^2 = 32,768). A symbol's sum is at most 4,096 x 32,768 =
  2^27 and its count at most 4,096, so the 28-bit sum and the 13-bit count
  are exact and never saturate.
* The beat with ``dm_sop`` starts a new sum and count and takes the
  selection in force at that beat. The selection travels with the symbol.
* After beat 2,047 (``dm_index`` 4,094) has been added, the sum, the count,
  the selection that the symbol used and a 4-bit tag are copied to the
  result registers and ``valid`` is set. The tag counts result copies, so
  two consecutive results always carry different tags. Every symbol taken
  while armed leaves as exactly 2,048 beats, cut-short symbols included, so
  every symbol updates the result once.

The squares are formed from the error magnitudes (7 bits, and the value 128)
and registered, then the two bins of a beat are added and registered, and
then the beat is added to the accumulator, so each stage is a few adders
deep. The tag, the selection and the last-beat flag travel down the same
pipeline, and the copy follows the last beat's accumulation. The pipeline
and accumulator sit behind a fine-grain clock gate that opens for a taken
beat and while any stage or a copy is still pending, so the last beat of a
symbol is added and copied even when no beat follows it.

The host reads ``MER_SUM`` and ``MER_BINS`` and accepts the pair when the
two tags match and the selection in ``MER_BINS`` is the one that it wrote.
Otherwise it reads both again. The results change at most once a symbol,
at least 2,048 clk cycles (17 us) apart, and reading both takes under 20
pclk cycles (0.5 us), so a second attempt always matches. It then forms::

   RxMER = 10 log10(Es / (sum / count - bias))

with Es and the bias below, both in units of the ``dm_err`` LSB squared.
``dm_err`` is e >>> 4 of the slicer error e, whose LSB is 2^-14 of the Z
scale, so one ``dm_err`` LSB is 2^-10 and Es is the constellation's mean
energy in the Z scale times 2^20. An axis sliced on n bits has 2^n levels
at odd multiples of 2^-n, whose mean energy is (1 - 4^-n) / 3.

=====  ========  ====  ====  ==========  =========
code   order     bI    bQ    Es (Z)      Es (LSB2)
=====  ========  ====  ====  ==========  =========
1      BPSK      1     0     0.250000    262,144
2      QPSK      1     1     0.500000    524,288
3      8-QAM     2     1     0.562500    589,824
4      16-QAM    2     2     0.625000    655,360
5      32-QAM    3     2     0.640625    671,744
6      64-QAM    3     3     0.656250    688,128
7      128-QAM   4     3     0.660156    692,224
8      256-QAM   4     4     0.664063    696,320
9      512-QAM   5     4     0.665039    697,344
10     1024-QAM  5     5     0.666016    698,368
11     2048-QAM  6     5     0.666260    698,624
12     4096-QAM  6     6     0.666504    698,880
=====  ========  ====  ====  ==========  =========

The shift ``e >>> 4`` rounds toward minus infinity, which adds to each axis
the mean square of the dropped fraction. With the noise spread over many
LSBs of e the fraction takes the values 0 to 15/16 evenly, so each axis
gains 1,240 / 4,096 = 0.3027 LSB2 and each bin 0.6055 LSB2, which the host
subtracts as the bias. At 50 dB on 4096-QAM the true mean is 6.99 LSB2 a
bin, and the bias left in would read 0.36 dB low.

``dm_err`` saturates at -128 and +127 on each axis. Between the levels an
axis sliced on n bits has errors up to 2^(10 - n) LSB, so on axes of 3 bits
or fewer (orders 1 to 7) errors near a decision boundary are clipped at
poor SNR, and these orders read a floor. A reading near 10 log10(Es /
32,258), the value with every error clipped, may stand for a lower RxMER.

Acquisition
~~~~~~~~~~~

Software loads the inverse gains before arming, either unity (0x0000_2000)
or an estimate of 1/H from a coarse channel measurement. For the first
``acq_symbols`` symbols after arming the block uses the step ``mu_acq``
instead of ``mu``. The first ramp removes a phase error common to all bins
or linear in k. Beyond that, decision-directed updates correct a data bin's
gain only while its error stays within a fraction of the decision distance:
about 10% for QPSK down to 0.4% for 4096-QAM. The reference model's
convergence run loads every bin with up to 0.08 rad of smooth phase error,
10% magnitude error on the continuous pilots and an error of at most
2^-(b+2) on a data bin sliced on b bits, and converges (``make model``).
From unity gains the block locks only on a channel that is near unity
itself.

Data flow and timing
--------------------

Input and distributor
~~~~~~~~~~~~~~~~~~~~~

The FFT link carries two bins a beat; beat n of a symbol carries bins 2n and
2n + 1 and has ``fft_index`` = 2n. ``fft_sop`` marks beat 0. The input is
taken through a registered skid buffer, and each bin is tagged with its code
by the input map stream (scattered override applied). Excluded bins are
dropped. Bin 2n goes to lane (2n mod 4) and bin 2n + 1 to lane
(2n + 1 mod 4), so beats alternate between lanes 0 and 1 and lanes 2 and 3,
and each lane gets at most one bin every two cycles.

The distributor flags each lane's last pilot from the plan. A symbol ends
after beat 2047 or when a beat with ``fft_sop`` arrives first (cut short).
At the end every lane gets an end-of-symbol mark. A beat whose
``fft_index`` differs from the expected 2n is still taken at its counted
position, and ``INDEX_ERRORS`` counts it.

At most four symbols are taken that a lane has not yet walked to its end: the
one that the lanes process and three behind it. The ``fft_sop`` beat of a
fifth and the beat after it are taken, and ``fft_ready`` then stays low until
every lane is near the end of the oldest. With ``dm_ready`` low and kept
bins, the store and gain interlock below usually holds the input back first.

Lane input and ordering rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The symbol store keeps lane bin j of one symbol at word j (bank j[0],
address j[9:1]), written by the input and read once by processing. The gain
store keeps the inverse gain of lane bin j at bank j[0], address j[9:1].

* A lane accepts a bin or end mark of symbol n + 1 only after it has started
  symbol n.
* Store and gain interlock: a bin j of symbol n + 1 is accepted only after
  the gain update of lane bin j of symbol n has been written back (or j was
  not processed in symbol n and the walk of symbol n has passed j).
  This keeps unread store words from being overwritten and keeps a pilot of
  symbol n + 1 from reading a stale gain. The lane's ``lin_ready`` falls,
  the distributor stalls and ``fft_ready`` falls.
* Processing of symbol n reads store word j only after bin j of symbol n has
  been written, and treats an active bin as missing only after the symbol's
  end mark shows that it will not come.

Multiplier pool and schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 12 products of a bin form three dependent groups of four: G' (derotation),
Z (equalization) and u (update). A lane has ``MULTS`` pipelined 16 x 16
multipliers (parameter, 5 to 8). Products are issued as one stream in a fixed
template: bin slot s contributes positions q = 0 to 11, where q 0 to 3 are the
G' products of the bin admitted in slot s, q 4 to 7 the Z products of the bin
of slot s - d1, and q 8 to 11 the u products of the bin of slot s - d2. Global
product number 12 s + q runs on multiplier (12 s + q) mod MULTS in cycle
floor((12 s + q) / MULTS), so the pool starts exactly MULTS products a cycle
and a slot lasts 12 / MULTS cycles on average (2.4 to 1.5). A slot with no
bin is a bubble: its products run on don't-care operands and their results
are dropped. The distances d1 and d2 cover the multiplier, combine and slice
latency at MULTS = 8, so the same schedule serves every MULTS.

A bin is admitted into a slot only when its store word has been written, its
gain read is granted, and the lane output has room for every item in flight.
Otherwise the slot is a bubble. Excluded and missing bins take no slot.

Gain store arbitration
~~~~~~~~~~~~~~~~~~~~~~

Each bank is a single-port SRAM and serves one access a cycle. Updates wait
in a write queue of two entries per bank, and a bin counts as written back
when it leaves the queue. Each bank is given by this priority:

1. MBIST, when running, on the BIST port
2. the head of the write queue, when the queue is full
3. a pilot read
4. a processing read
5. the head of the write queue
6. an APB access

A processing read that is not granted turns its slot into a bubble, while a
write that waits loses nothing, so reads go ahead of a queue that has room.
A full queue writes in every cycle, so an update that arrives in that cycle
still finds an entry and the queue never overflows.

No read can meet a queued update of its own bin, so the order of a read and
a queued write never changes a gain that is read.

* Within a symbol a bin is read once, before its update exists.
* A pilot of symbol n + 1 is always taken while the lane processes symbol n
  or an earlier one, because the ramp of n + 1 waits for the lane's sums. The
  store and gain interlock therefore holds it until the update of its bin in
  symbol n has left the queue.
* The processing read of bin j in symbol n + 1 comes at least 1,024 cycles
  after bin j was admitted in symbol n, because the walker passes at most
  one bin a cycle. The update reaches its queue about 30 cycles after
  admission and leaves it in the first cycle in which no read takes its
  bank, or at once when the queue is full.

Fit latency
~~~~~~~~~~~

A symbol's ramp cannot start before its last pilot has been summed across all
four lanes. The path from the last pilot entering a lane to derotation
starting in all four lanes is capped at 20 cycles.

========================================================  ======
step                                                      cycles
========================================================  ======
lane input register                                       1
gain read for the pilot, with bank arbitration            3
Im(Y G), two pipeline stages                              2
kc theta, accumulate                                      2
lane output register                                      1
top input register, four-lane sum                         2
a and b: two multiplier levels of two stages each         4
top output register                                       1
lane input register, derotator loads (a, b), first bin    3
total                                                     19
========================================================  ======

The gain read takes 3 cycles when the bank's write queue is not full, so the
cap holds at the symbol rate, when the lane has cleared the previous symbol
about 500 cycles before (MULTS = 6). After output back-pressure a lane
catches up, and derotation of symbol n then starts when the lane has issued
the last item of symbol n - 1. The cap also assumes that every lane has a
pilot in the symbol: a lane without one sends its sums at the end-of-symbol
mark, after the symbol's last beat.

At the ports the cap is measured as follows. Let t_p be the clock edge at
which the beat with the symbol's last pilot is taken on the FFT link, and
t_o the edge at which the first beat of the symbol that carries an active bin
is taken on the demapper link, with the output empty and ``dm_ready`` high.
That bin is lane bin j of its lane and leaves in beat b = 2j (lanes 0 and 1)
or b = 2j + 1 (lanes 2 and 3). Then::

   t_o - t_p <= L_IN + 20 + L_OUT + max(j, b - 19)

* L_IN = 1 cycle. The distributor presents the beat's bins to the lanes at
  the edge after t_p, and the table above starts there with the lane input
  register.
* Derotation starts at the end of the table, at the edge where every lane
  issues lane bin 0 of the symbol.
* L_OUT = 23 cycles from derotation start to the ``dm_`` beat of an active
  bin at lane bin 0 (MULTS = 6).
* The offset counts one cycle for each lane bin that the walk passes before
  the bin, because an excluded bin is issued in one cycle. It is at least
  b - 19, because the beats ahead of it leave one a cycle from 4 cycles after
  derotation start, 19 cycles earlier than L_OUT.

The symbol's first ``dm_`` beat is usually an excluded bin, which leaves
L_IN + 19 + 4 cycles after t_p and says nothing about the fit.

Throughput
~~~~~~~~~~

Input is 2,048 beats a symbol, at most one a cycle (17.1 us). A lane clears
its 950 active bins in 950 x 12 / MULTS cycles: 1,900 cycles (15.8 us) at
MULTS = 6 and 2,280 (19.0 us) at MULTS = 5. A symbol lasts at least 20.9 us
(2,508 cycles). The most clk cycles from a symbol's first to its last ``dm_``
beat, in the sustained workload, is limited to 2,508.

Control
-------

Arming and disarming
~~~~~~~~~~~~~~~~~~~~

The datapath is armed by writing ``CTRL.enable`` = 1 with the pattern offset
of the first symbol. Arming is refused (``STATUS.arm_refused``) while MBIST
runs, while a disarm is pending, while a core reset or a lost-symbol event
waits for re-arming without map and gains reloaded, or while
``STATUS.map_loaded`` or ``STATUS.gains_loaded`` is 0 and the arming write
does not set it. Once armed, the block waits for ``fft_sop``
and starts with that symbol. While disarmed, ``fft_ready`` is 1 and beats
are dropped.

Writing ``CTRL.enable`` = 0 takes effect at the next symbol boundary: the
current symbol completes, and beats from the next ``fft_sop`` on are
dropped. The block is drained when every lane has emitted the last item of
its last symbol, the merge is empty and MBIST is not running
(``STATUS.drained``).

SRAM access from APB
~~~~~~~~~~~~~~~~~~~~

APB reads and writes of the map and the gains are accepted only while the
datapath is disarmed and drained and MBIST is idle; otherwise they complete
with ``pslverr`` and change nothing. ``STATUS.map_loaded`` and
``STATUS.gains_loaded`` are set by software (``CTRL``) after it has loaded
the memories, and cleared by a core reset and by MBIST.

Lost symbols
~~~~~~~~~~~~

From the start of each symbol the block counts the clk cycles in which
``fft_ready`` is 1. The count starts at the clk edge at which a symbol
starts, one cycle after its ``fft_sop`` beat is taken, or later if that beat
waits for its plan. The loss is declared when the count reaches
``gap_limit`` x 16 and no later ``fft_sop`` beat has been taken, because the
scattered-pilot phase and the stored ramp can then no longer be trusted. A
taken ``fft_sop`` beat ends the count, so the symbol that it starts is never
dropped.
Nothing is timed from arming to the first symbol. On a loss the block
disarms at once and ends the symbol in progress as cut short.
``STATUS.gap_lost`` is set, and ``map_loaded`` and ``gains_loaded`` are
cleared, one clk cycle after ``STATUS.armed`` falls, as after a core reset:
the stored gains lack the ramp of the missing symbols. Software reloads the gains (and declares the map) and
re-arms with the pattern offset of a defined symbol. The default ``gap_limit`` of 256 gives 4,096
cycles (34 us), above the longest symbol with its cyclic prefix.

Resets
~~~~~~

``rst_n`` (clk), ``presetn`` (pclk) and ``trst_n`` (tck) are independent.

* ``rst_n`` is asserted asynchronously and released through a two-stage
  synchronizer. It clears the datapath, the lanes, the clk-side registers and
  the fit and plan. While it is asserted ``fft_ready`` and ``dm_valid`` are 0.
  Afterward ``STATUS.core_reset`` is 1, the datapath stays disarmed, and
  ``map_loaded`` and ``gains_loaded`` are 0, because an asynchronous reset
  close to a clock edge can corrupt a word of an SRAM being accessed.
  Software reloads both memories and re-arms. A running MBIST run ends, and
  MBIST_STATUS reads 0 afterward.
* ``presetn`` is asserted asynchronously and released through a two-stage
  synchronizer. It clears the APB slave and ``CONFIG``, but not a request
  that has been raised to the clk side. The datapath keeps running. An access
  that was in flight to the clk side completes there as it was issued, with
  its ``CONFIG`` copy, and its answer is dropped.
* ``trst_n`` resets the TAP controller directly, asserted and released
  asynchronously, so that the first TCK edge after release is used. It stops
  nothing outside the TAP: a running MBIST continues.

An APB access that needs the clk domain while ``rst_n`` is asserted, or is
cut by it, ends with ``pslverr``. The APB side learns of a core reset from
its assertion: a reset synchronizer in the pclk domain, asserted with
``rst_n`` and released at the third pclk edge after it, clears the request to
the clk domain at once and holds it low. The handshake sees the reset through
a two-stage synchronizer of that notice, which falls one edge before the
notice can rise again, so no request is raised for an access that the reset
has cut. The clk side therefore never sees a request raised before its own
reset ended, and a failed access is never replayed. The APB side takes an
answer only while its request is still high, and ``rst_n`` leaves the
answer's data as they are, so an access cut before the pclk edge that would
raise ``apb_pready`` ends with ``pslverr``. A cut after that edge, in the
last pclk cycle of the access, leaves it to end with the answer it already
has.

The MBIST request from the TAP is handled in the same way: the clk side
leaves reset with its acknowledge raised and lowers it only when it sees the
request low, so a request raised before ``rst_n`` ended is never run.

Test
----

Modes
~~~~~

=========  =============  ===========  ====================================
mode       ``test_mode``  ``test_se``  clocks
=========  =============  ===========  ====================================
func       0              0            all root gates follow their wake terms
shift      1              1            staggered, each group at clk / 5
capture    1              0            all root gates open, at-speed clk
bist       0              0            func, MBIST_RUN loaded in the TAP
=========  =============  ===========  ====================================

Full scan and stagger
~~~~~~~~~~~~~~~~~~~~~

There are five shift groups: the top and each lane. Eight chains run from
``scan_in[7:0]`` through a top segment, then lane0, lane1, lane2 and lane3
segments, to ``scan_out[7:0]``. Each lane has eight segments on its own
``scan_in`` and ``scan_out`` ports. Chain lengths lie within 5% of each
other.

In shift mode a one-hot counter on the free-running clk opens one group's
root gate per clk cycle in the order lane3, lane2, lane1, lane0, top, so each
group shifts once every five cycles (24 MHz) and launches 8.333 ns after the
previous one, less the skew between roots (at least 6 ns required).
Downstream groups shift first, so each group captures its upstream
neighbour's value from the previous shift cycle. A lockup latch, transparent
while its own group clock is low, ends every segment that feeds another
group.

``test_se`` is asynchronous to clk. It passes a two-stage synchronizer in
the stagger logic and is then registered, and every scan enable in the
design is driven from that register. The register, the guard and the counter
follow only the synchronizer's output, so a change near a clk edge is taken
at that edge or the next one, and never by part of the logic alone. When
the registered value changes, all five root gates stay closed for five clk
cycles, and the counter restarts at lane3's slot. A rise and a fall
therefore both take effect between whole rounds, and the scan enable has
settled at every flop before the next group clock edge.

Counted from the clk edge S that takes a change of ``test_se`` into the
synchronizer:

=============================  ===========================================
event                          clk edge
=============================  ===========================================
rise registered (capture)      S + 2
closed edges after a rise      S + 3 to S + 7
first round (lane3, lane2,     S + 8 to S + 12, then a round every five
lane1, lane0, top)             edges
fall registered (shift)        the first top edge F from S + 2 on
closed edges after a fall      F + 1 to F + 5
capture in all five groups     every edge from F + 6 until a rise is
                               registered, that edge included
=============================  ===========================================

The tester knows every group's phase from its own ``test_se`` edges.

In capture mode all root gates open together. Root gates have their test
enable tied low, and their enable carries the mode: the wake term in func and
bist, the counter slot in shift, and 1 in capture. Fine-grain gates have
their test enable on the scan enable.

The pclk-domain flops are fed through a test clock mux from the top group's
gated clock when ``test_mode`` is 1, so they shift in the top slot and
capture on clk.

Non-scan flops generate or control the test clocks, or hold the TAP:

* the TAP controller, instruction and data registers (tck)
* the ``test_se`` synchronizer, the stagger counter, the registered
  ``test_se`` and its guard counter
* the five root-gate enable registers

MBIST
~~~~~

March C- runs at speed on clk over all 17 SRAMs, by five engines: one in
each lane for its four SRAMs and one at the top for the map. The sequence is
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0) with
all-zero and all-one words. A two-port SRAM is written through its A port
and read through its B port. The TAP instruction MBIST_RUN starts a run and
MBIST_STATUS reads pass, fail and done for each SRAM.

A run is accepted only while the datapath is disarmed and drained; otherwise
it is refused and ``refused`` is set in MBIST_STATUS. Arming is refused while
MBIST runs. After a run, ``map_loaded`` and ``gains_loaded`` are 0, so the
datapath cannot be armed until the memories are reloaded.

Clock gating and idle power
---------------------------

A lane's root gate opens when the distributor has a bin or mark for it, a
ramp is due, it processes a symbol or holds items, an APB access to its
gains is pending, or MBIST runs. It closes when none of these holds, even
while stored bins wait for their ramp. The
distributor treats a lane as not ready until its gate has been open for one
cycle, so no bin meets a stopped clock. The top group's root gate is open in
func and bist, and the top's registers sit behind fine-grain gates enabled by
their valid signals. With no symbols arriving only the clk root up to the
gates, the stagger counter, the wake logic and an idle APB stay active.
Standard-cell power when idle is limited to 15% of full load.

Floorplan and clocking
----------------------

The top is a vertical spine 400 um wide between two lane columns. Lanes
0 and 2 lie to the west, lanes 1 and 3 to the east, mirrored (MY) so that
every lane's port edge faces the spine. The FFT link enters on the west edge
and runs through a channel of at most 50 um between lanes 0 and 2; the
demapper link leaves on the east edge through the channel between lanes 1
and 3. APB, TAP, scan, clocks and resets enter on the south edge.

``clk`` enters at the south edge and runs up the spine to the five root
gates at the die centre. Each lane's clk pin sits at the middle of its port
edge, so the four are equidistant from the gates.

The outlines are frozen. The lane is 1,150 um wide and 1,496.88 um tall
(1,721,412 um2). Its core, 2 um inside the die and held to the site grid,
is 1,705,688 um2, of which the four macros take 460,740 um2. The height is
53% of the remaining area for the routed cells of the mended lane (660,480
um2 in run signoff-11), rounded down to a whole number of 3.78 um rows
under the die-area limit of 1,725,000 um2, and the routed lane's cells
(662,818 um2 in run signoff-14) fill 53.2% of the remaining 1,244,948 um2.
The height is set from the routed cell area and not from the placed one,
because the tree and the repairs add about 7% of area after placement.

The top's core holds the two lane columns and the spine side by side, and
the two lane rows with the channel between them:

* width: 2 x 1,150 + 400 = 2,700 um, a whole number of 0.48 um sites, plus a
  4.32 um margin on each side gives 2,708.64 um;
* height: 2 x 1,496.88 + 50 = 3,043.76 um, rounded down to 805 rows of
  3.78 um (3,042.90 um), plus a 7.56 um margin at each end gives 3,058.02 um;
* the channels are what the rounding leaves: 3,042.90 - 2 x 1,496.88 =
  49.14 um, within the 50 um limit.

The top die is therefore 2,708.64 x 3,058.02 um (8,283,075 um2). The spine
is 400 um wide. The first plan's spine of about 250 um held the top's 29,900
synthesized cells at 80% utilization after placement, and 400 um brings
them to 55% (runs/placement.rst), so the 400 um spine replaced it before
the outline was frozen.

In a lane, the symbol store and gain store macros stand in two rows at the
north and south edges with their pin edges facing the logic band between
them (R0 north, MX south). The ports lie on the edge that faces the spine.

Every top port is registered, and no path runs from an input port to an
output port. SRAM read data goes straight into a register at the macro's
pins, because the slow-corner clock to output is 6.4 to 6.6 ns against an
8.333 ns period.

The supply of the top is six TopMetal2 taps a rail, three on the west and
three on the east edge. The static IR drop limit of 2% at 1.25 times the
workload's or shift power leaves 1.6% at nominal power, shared as 0.8% for
the top grid and 0.8% inside a lane.

Spare cells
-----------

From release 1.2 both levels carry spare cells, so that a later fix can be
made by a metal-only ECO, which costs a few metal masks instead of a full
set. Spares hold no function. They stand in sites that held filler, every
released cell keeps its place and size, and every count and utilization in
this document lists them apart from the design's cells.

Spares stand in clusters of one mix:

===========================  =====  =========================================
cell                         count  use
===========================  =====  =========================================
``sg13g2_nand2_1``           2      decode, AND and OR with inverted inputs
``sg13g2_nor2_1``            2      decode, OR and AND with inverted inputs
``sg13g2_inv_1``             3      polarity of taps and outputs
``sg13g2_a21oi_1``           1      set and hold terms of a flag
``sg13g2_o21ai_1``           1      clear and hold terms of a flag
``sg13g2_mux2_1``            1      select or load enable
``sg13g2_xor2_1``            1      compare and parity
``sg13g2_buf_4``             1      strong buffer for a tapped net at its
                                    fanout limit
``sg13g2_dlygate4sd3_1``     2      hold repair
``sg13g2_sdfrbpq_1``         2      scan flop with asynchronous reset
``sg13g2_tielo``,            5      tie cells of the cluster's inputs
``sg13g2_tiehi``
===========================  =====  =========================================

The mix builds a next-state cone of a few two-input terms for one or two
registers, with its hold repair, from one cluster. A cluster takes about
300 um2.

A spare flop goes into the free run of sites nearest to its grid point.
Where the nearest run that takes a scan flop (16.8 um) lies more than
150 um from the point and a narrower run is nearer, the spare flop is
built from ``sg13g2_dfrbpq_1`` (12.96 um, the same flop with asynchronous
reset, no scan input) and a ``sg13g2_mux2_1`` in front of its D: A0 is the
flop's data, A1 the scan data and S the scan enable. The pair is one spare
flop: it shifts, resets and takes its data as the scan flop does, and a
metal-only change joins its data on A0. The multiplexer is named after the
flop (``spare_cNN_scanI`` beside ``spare_cNN_flopI``) and is counted with
the spares. In the layout of run signoff-14 every spare flop found a
16.8 um run within reach, so none is built so.

Clusters stand on a regular grid of points at the centres of equal cells
over the level's rows: six columns by seven rows over the lane's rows (42
clusters, about 191 um by 213 um apart), and three columns by sixteen rows over the spine's rows at the
top (48 clusters, about 127 um by 180 um apart). A point that falls in a
macro or its halo moves to the nearest edge of the halo inside the rows.
The spine has only two clusters' width, so a third column keeps every site
in reach when one cluster is used up. Spares stay out of both channels,
which hold the link repeaters only.

The reach rule is that from every row site of the lane and of the top's
spine, a free spare of each kind lies within 200 um, measured Manhattan
from the site's centre to the cell's centre, before and after a metal-only
change. A cluster counts for a kind while it holds a free spare of that
kind.

A spare's inputs are held by the cluster's tie cells, at most seven inputs
a tie cell, low except the flops' reset pins, which are held high. Outputs
stay open. Each spare flop has its scan input and scan enable on the
level's chains like every other scan flop, so that a flop taken into use
keeps its clock and scan. A spare flop enters a segment just before that
segment's flop nearest to it, so that both of its scan wires stay short,
and the shares keep the eight chains of a level within 5% of each other. A spare flop's enable joins the nearest net of the scan-enable
tree with fewer than eight loads. Its clock pin joins the nearest leaf of
the level's own tree (from the lane's clk port, at the top from the top
group's root gate) that drives only flop clock pins, is reached from the
root through buffers only, so that no fine-grain gate stands above it, and
has fewer than eight sinks. Where no such leaf lies within 150 um of the
flop, the cluster gets a leaf buffer of its own (``sg13g2_buf_8``) on the
nearest such register leaf with room (in the lane anywhere, at the top
within 300 um), or else on the
nearest net of that tree with room that clocks no SRAM (the SRAMs are
clocked about 0.7 ns ahead of the registers), placed at the net's pin
nearest to the cluster, so that the long wire is the spare leaf's own and
the registers' clock barely moves. Such a flop's clock can arrive earlier
than the registers' by the tree levels below that net, which hold repair
covers on the scan path and a metal-only change must allow for. Each spare
flop's leaf is listed in the spare-cell view of the hand-off.

Spares are marked do-not-touch, so no repair resizes or uses them. A
metal-only change joins their inputs and outputs to the nets that it
needs, in Metal1 to Metal4, with every base layer and the upper metals
unchanged.
