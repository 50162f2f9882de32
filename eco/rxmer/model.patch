diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -15,12 +15,13 @@
 ``pgt_model.py``    map and scattered override, pilot unit, pilot plan with
                     its integer divisions, fit, derotator phase and CORDIC,
                     equalizer, slicer, gain update, output packing, cut-short
-                    symbols
+                    symbols, the per-symbol modulation error summary
 ``channel.py``      transmitter and channel: QAM points on the slicer grid,
                     pilots, subcarrier gain, sampling-clock and carrier
                     offsets, noise, 16-bit FFT output, coarse initial gains
-``gen_cases.py``    the five cases of ``tests/cases``, their per-symbol
-                    figures, and a replay of a case folder through the model
+``gen_cases.py``    the six cases of ``tests/cases``, their per-symbol
+                    figures and modulation error summaries, and a replay of
+                    a case folder through the model
 ``convergence.py``  long runs of the workload and drift channels
 ``test_model.py``   self-checks
 ==================  ========================================================
@@ -42,9 +43,11 @@
 The self-checks also run under pytest when it is installed. They compare the
 CORDIC with ``math.cos`` and ``math.sin``, the slicer levels of every order,
 the plan coefficients with floating point and the fit with a known line. They
-replay every case folder through the model, regenerate two cases to confirm
-that the files are reproducible, and show that a changed bit in
-``expect.hex`` is caught.
+check the error summary on hand-made beats, the constellation energies and
+the truncation bias below. They replay every case folder through the model,
+regenerate two cases to confirm that the files are reproducible, and show
+that a changed bit in ``expect.hex`` and a changed word in ``mer.hex`` are
+caught.
 
 Channel
 -------
@@ -114,3 +117,68 @@
 In the edge case symbol 5 is cut short before its last pilot and gets a zero
 ramp, so its 1,752 data bins show 172 wrong decisions. Symbol 7 is clipped
 on purpose and has no meaningful MER.
+
+Modulation error summary
+------------------------
+
+``mer_summary`` takes the 2,048 output beats of a symbol, as they leave on
+the demapper link, and returns the sum of eI^2 + eQ^2 of the ``dm_err``
+fields over the bins whose code equals the selection, and their count.
+Selection 0 gives 0 and 0. ``gen_cases.py`` writes both for every symbol and
+every order 1 to 12 into ``mer.hex``, and the replay checks them.
+
+The host divides Es, the mean energy of the order's grid, by sum / count.
+Both are in ``dm_err`` LSB squared, where the LSB is 2^-10 of the Z scale,
+since ``dm_err`` is e >>> 4 and e has an LSB of 2^-14. An axis sliced on n
+bits has its levels at odd multiples of 2^(14 - n) in e's scale, all
+multiples of 16, so the shift takes them exactly. ``constellation_energy``
+averages the squares of the shifted levels, and the self-check holds the
+result to the closed form (1 - 4^-n) / 3 x 2^20 an axis and to the
+channel's ``grid_power``:
+
+=====  ===========  =========
+code   bI, bQ       Es (LSB2)
+=====  ===========  =========
+1      1, 0         262,144
+2      1, 1         524,288
+3      2, 1         589,824
+4      2, 2         655,360
+5      3, 2         671,744
+6      3, 3         688,128
+7      4, 3         692,224
+8      4, 4         696,320
+9      5, 4         697,344
+10     5, 5         698,368
+11     6, 5         698,624
+12     6, 6         698,880
+=====  ===========  =========
+
+The arithmetic shift floors, so each axis of ``dm_err`` is e / 16 less the
+dropped fraction r / 16, r = e mod 16. For zero-mean noise spread over many
+LSBs of e, r takes the values 0 to 15 evenly and does not depend on the
+sign or size of e, so the mean square grows by the mean of (r / 16)^2,
+1,240 / 4,096 = 0.3027 LSB2 an axis and 0.6055 LSB2 a bin.
+``truncation_bias`` sums the same difference exactly over e = round(N(0,
+sigma^2)) on one axis. A bin gains:
+
+==================  ================
+sigma (LSB of e)    bias (LSB2/bin)
+==================  ================
+4                   0.7751
+8                   0.6202
+12                  0.6055
+16 and above        0.6055
+==================  ================
+
+The closed form holds from about 12 LSB of e (0.75 ``dm_err`` LSB). Below
+that the bias grows, since a small negative e still floors to -1. 4096-QAM
+at 50 dB has sigma = 29.9, and a data bin of any order at the cases' 40 dB
+has more.
+
+The self-check runs 4,096 bins of 4096-QAM at 50 dB (sigma = 29.9) through
+``process_bin`` with unit gain and no ramp, and ``mer_summary`` over them
+gives 7.495 LSB2 a bin, against 6.877 for the exact e / 16 and 6.989 for
+the noise that was added. The difference of 0.618 matches the bias of 0.6055
+within the spread of 4,096 bins (0.05), and RxMER reads 49.70 dB before and
+50.06 dB after the bias is subtracted. With ``e >>> 4`` replaced by a
+rounding shift the check fails.
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -42,7 +42,7 @@
     return sorted(set(pilots))
 
 
-def band_map(channel, pilots, fixed_orders, holes=(), sparse=False):
+def band_map(channel, pilots, fixed_orders, holes=(), sparse=False, keep_every=4):
     """Bit loading from the channel's SNR in 100-bin chunks, 4096-QAM where strong."""
     band = range(ACTIVE_FIRST, ACTIVE_LAST + 1)
     power = np.abs(channel.response) ** 2
@@ -61,9 +61,9 @@
         for k in range(first, first + count):
             codes[k] = code
     if sparse:
-        # one 128-bin block in four stays active, to shorten the bench's gain load
+        # one 128-bin block in keep_every stays active, to shorten the bench's gain load
         for k in band:
-            if (k // 128) % 4 != 0:
+            if (k // 128) % keep_every != 0:
                 codes[k] = 0
     for k in pilots:
         codes[k] = pm.CODE_CONTINUOUS
@@ -74,13 +74,18 @@
               (2040, 24, 1), (2064, 24, 3), (2088, 24, 5), (2112, 24, 7),
               (2136, 24, 9), (2160, 24, 11), (3868, 40, 6), (3908, 40, 4)]
 
+# runs of every order inside the blocks that keep_every = 8 leaves, each order with its own count
+MER_ORDERS = [(1024, 6, 1), (1030, 8, 2), (1038, 10, 3), (1048, 12, 4), (1060, 14, 5), (1074, 16, 6),
+              (3072, 18, 7), (3090, 20, 8), (3110, 22, 9), (3132, 24, 10), (3156, 26, 11)]
+
 
 # CASES
 
 class Case:
     def __init__(self, name, seed, symbols, period, config, offset, cfo_step, sco_step,
                  mer_db=40.0, smooth=(0.06, -0.02), even_pilots=False, holes=(),
-                 cuts=None, glitch=None, corrupt=(), sparse=False):
+                 cuts=None, glitch=None, corrupt=(), sparse=False, keep_every=4,
+                 orders=LOW_ORDERS, quiet=()):
         self.name = name
         self.seed = seed
         self.symbols = symbols
@@ -97,6 +102,9 @@
         self.glitch = glitch
         self.corrupt = corrupt
         self.sparse = sparse
+        self.keep_every = keep_every
+        self.orders = orders
+        self.quiet = quiet
 
 
 CASE_LIST = [
@@ -114,13 +122,16 @@
                   (2503, (-32768, 32767)), (2689, (-32768, -32768))]),
     Case("small", seed=15, symbols=3, period=2508, config=config_word(4, 3, 32),
          offset=127, cfo_step=0.002, sco_step=0.008, sparse=True),
+    Case("rxmer", seed=16, symbols=31, period=0, config=config_word(4, 4, 0),
+         offset=40, cfo_step=0.002, sco_step=0.008, sparse=True, keep_every=8,
+         orders=MER_ORDERS, cuts={12: 900}, glitch=(28, 6.0, 0.8), quiet=(30,)),
 ]
 
 
 def build(case, error_scale=1.0):
     channel = Channel(case.seed, case.cfo_step, case.sco_step)
     pilots = continuous_pilots(40, ACTIVE_FIRST + 2, ACTIVE_LAST - 2, case.even_pilots)
-    map_codes = band_map(channel, pilots, LOW_ORDERS, case.holes, case.sparse)
+    map_codes = band_map(channel, pilots, case.orders, case.holes, case.sparse, case.keep_every)
     channel.calibrate(map_codes, case.mer_db)
     gains = channel.coarse_gains(
         error_scale * case.smooth[0], error_scale * case.smooth[1],
@@ -177,6 +188,7 @@
     input_beats = []
     output_beats = []
     symbol_words = []
+    mer_words = []
     stats = []
     for n in range(case.symbols):
         codes = pm.symbol_codes(map_codes, tracker.offset)
@@ -186,10 +198,14 @@
         if case.glitch and case.glitch[0] == n:
             gain, turn = case.glitch[1], case.glitch[2]
         samples = channel.receive(n, points, gain, turn)
+        if n in case.quiet:
+            samples = [(0, 0)] * pm.BINS
         words = beat_words(samples, case.cuts.get(n, pm.BEATS))
         result = tracker.run_symbol(words)
         input_beats += [pm.input_beat(i, w) for i, w in enumerate(words)]
-        output_beats += pm.output_beats(result)
+        beats = pm.output_beats(result)
+        output_beats += beats
+        mer_words += pm.mer_words(beats)
         symbol_words.append(pm.symbol_word(result))
         stats.append(symbol_stats(channel, n, points, samples, result,
                                   {k for k, _ in case.corrupt}))
@@ -205,6 +221,7 @@
         "expect.hex": (output_beats, 120),
         "symbols.hex": (symbol_words, 64),
         "gains_final.hex": (pm.lane_order([pm.pack_complex(*g) for g in tracker.gains]), 32),
+        "mer.hex": (mer_words, 48),
     }
     return files, stats
 
@@ -234,12 +251,15 @@
     expect = read_hex(os.path.join(folder, "expect.hex"))
     symbol_words = read_hex(os.path.join(folder, "symbols.hex"))
     final = read_hex(os.path.join(folder, "gains_final.hex"))
+    mer = read_hex(os.path.join(folder, "mer.hex"))
 
     problems = []
     if len(beats) != input_count or len(expect) != output_count:
         problems.append("beat counts differ from config.hex")
     if len(symbol_words) != symbols or output_count != symbols * pm.BEATS:
         problems.append("symbol count differs from config.hex")
+    if len(mer) != symbols * len(pm.MER_ORDERS):
+        problems.append("mer.hex does not hold 12 words a symbol")
     starts = [i for i, beat in enumerate(beats) if beat >> 76 & 1]
     if len(starts) != symbols or (starts and starts[0] != 0):
         problems.append("start-of-symbol marks differ from the symbol count")
@@ -261,6 +281,10 @@
         if n < len(symbol_words) and symbol_words[n] != pm.symbol_word(result):
             problems.append(f"symbol {n}: symbols.hex {symbol_words[n]:016x}"
                             f" model {pm.symbol_word(result):016x}")
+        for q, have in zip(pm.MER_ORDERS, pm.mer_words(got)):
+            index = n * len(pm.MER_ORDERS) + q - 1
+            if index < len(mer) and mer[index] != have:
+                problems.append(f"symbol {n} order {q}: mer.hex {mer[index]:012x} model {have:012x}")
     left = pm.lane_order([pm.pack_complex(*g) for g in tracker.gains])
     for w, (want, have) in enumerate(zip(final, left)):
         if want != have:
diff -ruN a/model/pgt_model.py b/model/pgt_model.py
--- a/model/pgt_model.py
+++ b/model/pgt_model.py
@@ -1,3 +1,6 @@
+import math
+
+
 BINS = 4096
 LANES = 4
 LANE_BINS = 1024
@@ -354,3 +357,64 @@
 def symbol_word(result):
     return ((1 if result.fit_zero else 0) << 63 | result.last_pilot_beat << 48
             | to_unsigned(result.a, 16) << 32 | to_unsigned(result.b, 16) << 16)
+
+
+# MODULATION ERROR SUMMARY
+
+MER_ORDERS = range(1, 13)
+
+
+def beat_bins(beat):
+    """Code and dm_err fields (eI, eQ) of the two bins of an output beat."""
+    error = beat >> 8 & 0xFFFF_FFFF
+    bins = []
+    for i in range(2):
+        code = beat >> (4 * i) & 0xF
+        half = error >> (16 * i)
+        bins.append((code, to_signed(half, 8), to_signed(half >> 8, 8)))
+    return bins
+
+
+def mer_summary(beats, select):
+    """Sum of eI^2 + eQ^2 over the bins of one symbol whose code is select, and their count."""
+    assert 0 <= select <= 12, select
+    total = count = 0
+    if select == 0:
+        return total, count
+    for beat in beats:
+        for code, error_i, error_q in beat_bins(beat):
+            if code == select:
+                total += error_i * error_i + error_q * error_q
+                count += 1
+    assert total < 1 << 28 and count < 1 << 13
+    return total, count
+
+
+def mer_words(beats):
+    """Summary of one symbol for orders 1 to 12, count in 47:32 and sum in 31:0."""
+    return [count << 32 | total for total, count in (mer_summary(beats, q) for q in MER_ORDERS)]
+
+
+def constellation_energy(code):
+    """Mean energy of the code's grid in dm_err LSB squared (2^-10 of the Z scale)."""
+    energy = 0
+    for bits in axis_bits(code):
+        if bits:
+            levels = [((2 * i + 1 - (1 << bits)) << (14 - bits)) >> 4 for i in range(1 << bits)]
+            energy += sum(level * level for level in levels) / len(levels)
+    return energy
+
+
+def truncation_bias(sigma, span=12):
+    """Mean of floor(e / 16)^2 - (e / 16)^2 over one axis, e = round(N(0, sigma^2)).
+
+    Summed exactly over e within span sigma; the result is in dm_err LSB squared.
+    """
+    limit = int(span * sigma) + 16
+    weights = []
+    for e in range(-limit, limit + 1):
+        upper = 0.5 * math.erfc(-(e + 0.5) / (sigma * math.sqrt(2)))
+        lower = 0.5 * math.erfc(-(e - 0.5) / (sigma * math.sqrt(2)))
+        weights.append((e, upper - lower))
+    total = sum(weight for _, weight in weights)
+    return sum(weight * ((e >> 4) ** 2 - (e / 16) ** 2) for e, weight in weights) / total
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,6 +5,8 @@
 import sys
 import tempfile
 
+import numpy as np
+
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import channel  # noqa: E402
@@ -142,6 +144,73 @@
     assert pm.trunc_div(-7, 2) == -3 and pm.trunc_div(7, 2) == 3
 
 
+# MODULATION ERROR SUMMARY
+
+def summary_beat(bins):
+    """Output beat from two (code, eI, eQ) bins, other fields zero."""
+    beat = 0
+    for i, (code, error_i, error_q) in enumerate(bins):
+        beat |= code << (4 * i)
+        beat |= (pm.to_unsigned(error_i, 8) | pm.to_unsigned(error_q, 8) << 8) << (8 + 16 * i)
+    return beat
+
+
+def test_mer_summary():
+    beats = [summary_beat([(12, -128, 127), (12, 3, -4)]),
+             summary_beat([(14, 100, 100), (15, -100, 0)]),
+             summary_beat([(0, 0, 0), (2, -1, 1)]),
+             summary_beat([(13, 50, 50), (12, 0, -128)])]
+    assert pm.mer_summary(beats, 12) == (16384 + 16129 + 9 + 16 + 16384, 3)
+    assert pm.mer_summary(beats, 2) == (2, 1)
+    assert pm.mer_summary(beats, 1) == (0, 0)
+    assert pm.mer_summary(beats, 0) == (0, 0)
+    worst = [summary_beat([(7, -128, -128), (7, -128, -128)])] * pm.BEATS
+    assert pm.mer_summary(worst, 7) == (1 << 27, 4096)
+    words = pm.mer_words(beats)
+    assert words[11] == 3 << 32 | 48922 and words[1] == 1 << 32 | 2 and words[0] == 0
+
+
+def test_constellation_energy():
+    # closed form (1 - 4^-n) / 3 an axis, in dm_err LSB squared (2^20 times the Z scale)
+    table = [262144, 524288, 589824, 655360, 671744, 688128, 692224, 696320, 697344, 698368,
+             698624, 698880]
+    for code, want in zip(pm.MER_ORDERS, table):
+        assert pm.constellation_energy(code) == want, code
+        assert abs(channel.grid_power(code) * 2 ** 20 - want) < 1e-6, code
+
+
+def test_truncation_bias():
+    # e >>> 4 adds the mean square of the dropped fraction r / 16 to each axis; for noise spread
+    # over many LSBs of e, r is even over 0 to 15
+    even = sum(r * r for r in range(16)) / 16 / 256
+    assert even == 1240 / 4096
+    for sigma in (16.0, 29.9, 100.0):
+        assert abs(pm.truncation_bias(sigma) - even) < 1e-6, sigma
+    assert pm.truncation_bias(3.0) > even + 0.05
+
+    # 4096-QAM bins at 50 dB through the equalizer and slicer with unit gain and no ramp:
+    # sigma is the noise of Z on one axis in units of 2^-14
+    rng = np.random.default_rng(21)
+    es = pm.constellation_energy(12)
+    sigma = math.sqrt(es * 256 / 10 ** 5 / 2)
+    result = pm.SymbolResult()
+    exact = 0.0
+    for k in range(pm.BINS):
+        point = [channel.point_level(int(rng.integers(0, 64)), 6) for _ in range(2)]
+        y = [round(2 * (level + sigma * rng.standard_normal())) for level in point]
+        _, e, _ = pm.process_bin(tuple(y), (8192, 0), 12, k, 0, 0, 4)
+        assert pm.decision((point[0] - e[0], point[1] - e[1]), 12, k) == tuple(point), k
+        result.code[k] = 12
+        result.error[k] = (pm.error_byte(e[0]), pm.error_byte(e[1]))
+        exact += (e[0] * e[0] + e[1] * e[1]) / 256
+    total, count = pm.mer_summary(pm.output_beats(result), 12)
+    assert count == pm.BINS
+    measured = total / count - exact / count
+    assert abs(measured - 2 * even) < 0.1, measured
+    assert abs(total / count - 2 * even - 2 * sigma * sigma / 256) < 0.3, total / count
+    assert abs(10 * math.log10(es / (total / count - 2 * even)) - 50) < 0.2
+
+
 # CASE FILES
 
 def case_folder(name):
@@ -171,6 +240,21 @@
     assert len(problems) == 1 and "output beat 700" in problems[0], problems[:3]
 
 
+def test_replay_detects_bad_mer():
+    source = case_folder("small")
+    with tempfile.TemporaryDirectory() as scratch:
+        folder = os.path.join(scratch, "small")
+        shutil.copytree(source, folder)
+        path = os.path.join(folder, "mer.hex")
+        with open(path) as handle:
+            lines = handle.readlines()
+        lines[17] = f"{int(lines[17], 16) + 1:012x}\n"
+        with open(path, "w") as handle:
+            handle.writelines(lines)
+        problems = gen_cases.replay(folder)
+    assert len(problems) == 1 and "symbol 1 order 6" in problems[0], problems[:3]
+
+
 def test_cases_reproducible():
     with tempfile.TemporaryDirectory() as scratch:
         for case in gen_cases.CASE_LIST:
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -1,9 +1,9 @@
 Test cases
 ==========
 
-The folders ``workload``, ``drift``, ``stall``, ``edge`` and ``small`` are
-generated by ``model/gen_cases.py`` from the reference model and must not be
-edited by hand. We regenerate them from the repository root with::
+The folders ``workload``, ``drift``, ``stall``, ``edge``, ``small`` and
+``rxmer`` are generated by ``model/gen_cases.py`` from the reference model
+and must not be edited by hand. We regenerate them from the repository root with::
 
    python3 model/gen_cases.py            # every case
    python3 model/gen_cases.py edge small # some cases
@@ -35,6 +35,8 @@
 ``symbols.hex``      S           64     bit 63 fit zero, 58:48 beat of the last pilot
                                         (0x7FF if none was taken), 47:32 a, 31:16 b
 ``gains_final.hex``  4096        32     gains after the last symbol, APB order
+``mer.hex``          S x 12      48     error summary of symbol s and order q at word
+                                        12 s + q - 1: count in 47:32, sum in 31:0
 ===================  ==========  =====  ==================================================
 
 A cut-short symbol has fewer beats in ``beats.hex`` before the next ``sop``,
@@ -63,6 +65,8 @@
 stall       6        0       0x0100_0414      0       back to back, for output back-pressure
 edge        8        0       0x0100_0225      124     boundary cases listed below
 small       3        2508    0x0100_2034      127     reset, APB and idle tests, reset ``CONFIG``
+rxmer       31       0       0x0100_0044      40      error summary: runs of every order, timing
+                                                      sweeps, resets and MBIST
 ==========  =======  ======  ===============  ======  ============================================
 
 In drift, stall and small only one 128-bin block in four of the band is
@@ -70,6 +74,18 @@
 bench's APB gain load, about 8 pclk cycles a gain, short. The workload and
 edge cases use the whole band of 3,800 active bins.
 
+The rxmer case keeps one 128-bin block in eight (bins 1024 to 1151, 2048
+to 2175 and 3072 to 3199) and puts a run of every order from 1 to 11 into
+the first and last of them, each order with a count of its own (5 to 25
+bins, 4096-QAM and 1024-QAM where the bit loading puts them). Its step is
+the same in acquisition and tracking, so a bench that disarms and re-arms
+between its symbols gets the model's output. Symbol 12 is cut short at beat
+900, before the runs of orders 7 to 11, symbol 28 is clipped like symbol 7
+of the edge case, which gives ``dm_err`` of -128 and 127 on data bins, and
+the input of symbol 30 is all zero. With zero input every Z is zero and the
+gains do not move, so that symbol's output depends on the map and the
+pattern offset alone, and a bench can send it after a core reset.
+
 The edge case covers:
 
 * continuous pilots on even bins only, so lanes 1 and 3 have no pilot in the
