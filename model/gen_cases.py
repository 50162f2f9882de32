import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pgt_model as pm  # noqa: E402
from channel import Channel, beat_words  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

ACTIVE_FIRST = 148
ACTIVE_LAST = 3947
EDGE_KC = ACTIVE_LAST - pm.CENTRE


def config_word(mu, mu_acquire, acquire_symbols, gap_limit=256):
    return gap_limit << 16 | acquire_symbols << 8 | mu_acquire << 4 | mu


def coarse_tolerance(code):
    """Per-bin error of the loaded estimate: (magnitude fraction, phase rad)."""
    if code == pm.CODE_CONTINUOUS:
        return 0.10, 0.02
    bits = (code + 1) // 2
    limit = min(0.10, 2.0 ** -(bits + 2))
    return limit, limit


# MAPS

def continuous_pilots(count, first, last, even_only):
    pilots = []
    for i in range(count):
        k = first + round(i * (last - first) / (count - 1))
        k = min(max(k + (i * 7) % 5 - 2, first), last)
        pilots.append(k & ~1 if even_only else k)
    return sorted(set(pilots))


def band_map(channel, pilots, fixed_orders, holes=(), sparse=False, keep_every=4):
    """Bit loading from the channel's SNR in 100-bin chunks, 4096-QAM where strong."""
    band = range(ACTIVE_FIRST, ACTIVE_LAST + 1)
    power = np.abs(channel.response) ** 2
    inverse = np.mean(1 / power[ACTIVE_FIRST:ACTIVE_LAST + 1])
    codes = [0] * pm.BINS
    for start in range(ACTIVE_FIRST, ACTIVE_LAST + 1, 100):
        chunk = [k for k in range(start, start + 100) if k in band]
        margin = 10 * math.log10(np.mean(power[chunk]) * inverse)
        order = 12 if margin >= -1.0 else 10 if margin >= -4.0 else 8
        for k in chunk:
            codes[k] = order
    for first, count, code in fixed_orders:
        for k in range(first, first + count):
            codes[k] = code
    for first, count, code in holes:
        for k in range(first, first + count):
            codes[k] = code
    if sparse:
        # one 128-bin block in keep_every stays active, to shorten the bench's gain load
        for k in band:
            if (k // 128) % keep_every != 0:
                codes[k] = 0
    for k in pilots:
        codes[k] = pm.CODE_CONTINUOUS
    return codes


LOW_ORDERS = [(ACTIVE_FIRST, 40, 2), (188, 40, 4), (228, 40, 6), (268, 40, 8),
              (2040, 24, 1), (2064, 24, 3), (2088, 24, 5), (2112, 24, 7),
              (2136, 24, 9), (2160, 24, 11), (3868, 40, 6), (3908, 40, 4)]

# runs of every order inside the blocks that keep_every = 8 leaves, each order with its own count
MER_ORDERS = [(1024, 6, 1), (1030, 8, 2), (1038, 10, 3), (1048, 12, 4), (1060, 14, 5), (1074, 16, 6),
              (3072, 18, 7), (3090, 20, 8), (3110, 22, 9), (3132, 24, 10), (3156, 26, 11)]


# CASES

class Case:
    def __init__(self, name, seed, symbols, period, config, offset, cfo_step, sco_step,
                 mer_db=40.0, smooth=(0.06, -0.02), even_pilots=False, holes=(),
                 cuts=None, glitch=None, corrupt=(), sparse=False, keep_every=4,
                 orders=LOW_ORDERS, quiet=()):
        self.name = name
        self.seed = seed
        self.symbols = symbols
        self.period = period
        self.config = config
        self.offset = offset
        self.cfo_step = cfo_step
        self.sco_step = sco_step
        self.mer_db = mer_db
        self.smooth = smooth
        self.even_pilots = even_pilots
        self.holes = holes
        self.cuts = cuts or {}
        self.glitch = glitch
        self.corrupt = corrupt
        self.sparse = sparse
        self.keep_every = keep_every
        self.orders = orders
        self.quiet = quiet


CASE_LIST = [
    Case("workload", seed=11, symbols=12, period=2508, config=config_word(4, 1, 4),
         offset=5, cfo_step=0.003, sco_step=0.010),
    Case("drift", seed=12, symbols=24, period=2508, config=config_word(4, 1, 4),
         offset=90, cfo_step=0.008, sco_step=0.160, sparse=True),
    Case("stall", seed=13, symbols=6, period=0, config=config_word(4, 1, 4),
         offset=0, cfo_step=-0.004, sco_step=0.012, sparse=True),
    Case("edge", seed=14, symbols=8, period=0, config=config_word(5, 2, 2),
         offset=124, cfo_step=0.004, sco_step=-0.015, even_pilots=True,
         holes=[(1500, 64, 0), (1601, 3, 13), (1607, 3, 14)],
         cuts={3: 50, 5: 1000}, glitch=(7, 6.0, 0.8),
         corrupt=[(2200, (32767, 32767)), (2305, (-32768, -32768)), (2402, (32767, -32768)),
                  (2503, (-32768, 32767)), (2689, (-32768, -32768))]),
    Case("small", seed=15, symbols=3, period=2508, config=config_word(4, 3, 32),
         offset=127, cfo_step=0.002, sco_step=0.008, sparse=True),
    Case("rxmer", seed=16, symbols=31, period=0, config=config_word(4, 4, 0),
         offset=40, cfo_step=0.002, sco_step=0.008, sparse=True, keep_every=8,
         orders=MER_ORDERS, cuts={12: 900}, glitch=(28, 6.0, 0.8), quiet=(30,)),
]


# STATUS.MER_READY STEPS
# The bench's mer_ready run takes these steps in this order and reads STATUS after each. A step is
# up to four events in clk order; READY_COPY_CLEAR is a copy and a clearing write in one clk cycle.
READY_COPY = 1
READY_CLEAR = 2             # STATUS write with bit 9 set
READY_WRITE = 3             # STATUS write with bit 9 at 0
READY_COPY_CLEAR = 4
READY_RST_N = 5
READY_PRESETN = 6
READY_TRST_N = 7
READY_MBIST = 8

READY_FOLDER = "mer_ready"

READY_STEPS = [
    ("reset value", []),
    ("clear while clear", [READY_CLEAR]),
    ("first copy", [READY_COPY]),
    ("writes with bit 9 at 0", [READY_WRITE, READY_WRITE]),
    ("clear", [READY_CLEAR]),
    ("copy", [READY_COPY]),
    ("copies of the MER_CTRL calibration", [READY_COPY]),
    ("copy one cycle before the clear", [READY_COPY, READY_CLEAR]),
    ("copy in the cycle of the clear", [READY_COPY_CLEAR]),
    ("copy one cycle after the clear", [READY_CLEAR, READY_COPY]),
    ("host order, copy between the STATUS read and the clear", [READY_COPY, READY_CLEAR]),
    ("copy after the host's clear", [READY_COPY]),
    ("presetn alone", [READY_PRESETN]),
    ("trst_n alone", [READY_COPY, READY_TRST_N]),
    ("rst_n alone", [READY_COPY, READY_RST_N]),
    ("copy after rst_n", [READY_COPY]),
    ("MBIST", [READY_MBIST]),
    ("clear after MBIST", [READY_CLEAR]),
]


def ready_words(steps=READY_STEPS, register=None):
    """One word a step: events in 15:0 (the first in 3:0), the flag after the step in 16."""
    register = register or pm.MerReady()
    actions = {
        READY_COPY: lambda: register.clock(copy=True),
        READY_CLEAR: lambda: register.clock(status_write=1 << pm.MER_READY_BIT),
        READY_WRITE: lambda: register.clock(status_write=~(1 << pm.MER_READY_BIT) & 0xFFFF_FFFF),
        READY_COPY_CLEAR: lambda: register.clock(copy=True, status_write=1 << pm.MER_READY_BIT),
        READY_RST_N: lambda: register.reset("rst_n"),
        READY_PRESETN: lambda: register.reset("presetn"),
        READY_TRST_N: lambda: register.reset("trst_n"),
        READY_MBIST: register.mbist,
    }
    words = []
    for _, events in steps:
        assert len(events) <= 4
        word = 0
        for i, event in enumerate(events):
            actions[event]()
            word |= event << (4 * i)
        words.append(register.flag << 16 | word)
    return words


def build(case, error_scale=1.0):
    channel = Channel(case.seed, case.cfo_step, case.sco_step)
    pilots = continuous_pilots(40, ACTIVE_FIRST + 2, ACTIVE_LAST - 2, case.even_pilots)
    map_codes = band_map(channel, pilots, case.orders, case.holes, case.sparse, case.keep_every)
    channel.calibrate(map_codes, case.mer_db)
    gains = channel.coarse_gains(
        error_scale * case.smooth[0], error_scale * case.smooth[1],
        lambda code: tuple(error_scale * limit for limit in coarse_tolerance(code)))
    for k, gain in case.corrupt:
        gains[k] = gain
    return channel, map_codes, gains


def symbol_stats(channel, n, points, samples, result, skip=()):
    """MER, wrong decisions and residual phase over the processed data bins.

    Bins in skip (loaded with corrupt gains) are left out. The ideal receiver
    knows the channel and slices the FFT output directly, which gives the
    wrong decisions that the noise alone causes.
    """
    ideal = (np.array([complex(*y) for y in samples]) * 0.5
             / (channel.response * np.exp(1j * channel.phase(n))))
    power = {"all": [0.0, 0.0], "4096": [0.0, 0.0]}
    wrong = ideal_wrong = total = 0
    kc = []
    turn = []
    for k in range(pm.BINS):
        code = result.code[k]
        if not pm.is_data(code) or k in skip:
            continue
        x = complex(*points[k])
        z = complex(*result.z[k])
        for group in ("all", "4096") if code == 12 else ("all",):
            power[group][0] += abs(x) ** 2
            power[group][1] += abs(z - x) ** 2
        total += 1
        if pm.decision(result.z[k], code, k) != points[k]:
            wrong += 1
        if pm.decision((round(ideal[k].real), round(ideal[k].imag)), code, k) != points[k]:
            ideal_wrong += 1
        kc.append(k - pm.CENTRE)
        turn.append(z * x.conjugate())
    stats = {"symbol": n, "data": total, "wrong": wrong, "ideal wrong": ideal_wrong,
             "a": result.a, "b": result.b, "fit_zero": result.fit_zero, "mu": result.mu,
             "edge": (n + 1) * channel.sco_step * EDGE_KC / 2048}
    if total:
        for group, (signal, noise) in power.items():
            stats["mer " + group] = 10 * math.log10(signal / noise) if noise else 99.0
        slope, common = np.polyfit(np.array(kc, dtype=float), np.angle(np.array(turn)), 1)
        stats["common"] = common
        stats["slope"] = slope * EDGE_KC
    return stats


def run(case, log=None, error_scale=1.0):
    channel, map_codes, gains = build(case, error_scale)
    tracker = pm.Tracker(map_codes, gains, case.config, case.offset)
    input_beats = []
    output_beats = []
    symbol_words = []
    mer_words = []
    stats = []
    for n in range(case.symbols):
        codes = pm.symbol_codes(map_codes, tracker.offset)
        points = channel.transmit(codes)
        gain = 1.0
        turn = 0.0
        if case.glitch and case.glitch[0] == n:
            gain, turn = case.glitch[1], case.glitch[2]
        samples = channel.receive(n, points, gain, turn)
        if n in case.quiet:
            samples = [(0, 0)] * pm.BINS
        words = beat_words(samples, case.cuts.get(n, pm.BEATS))
        result = tracker.run_symbol(words)
        input_beats += [pm.input_beat(i, w) for i, w in enumerate(words)]
        beats = pm.output_beats(result)
        output_beats += beats
        mer_words += pm.mer_words(beats)
        symbol_words.append(pm.symbol_word(result))
        stats.append(symbol_stats(channel, n, points, samples, result,
                                  {k for k, _ in case.corrupt}))
        if log:
            log(stats[-1])
    config = [case.symbols, case.period, case.config, case.offset,
              len(input_beats), len(output_beats), 0, 0]
    files = {
        "config.hex": (config, 32),
        "map.hex": (pm.map_words(map_codes), 32),
        "gains.hex": (pm.lane_order([pm.pack_complex(*g) for g in gains]), 32),
        "beats.hex": (input_beats, 80),
        "expect.hex": (output_beats, 120),
        "symbols.hex": (symbol_words, 64),
        "gains_final.hex": (pm.lane_order([pm.pack_complex(*g) for g in tracker.gains]), 32),
        "mer.hex": (mer_words, 48),
    }
    return files, stats


def write_hex(path, words, width):
    digits = (width + 3) // 4
    with open(path, "w", newline="\n") as out:
        for word in words:
            assert 0 <= word < 1 << width, (path, word)
            out.write(f"{word:0{digits}x}\n")


def read_hex(path):
    with open(path) as source:
        return [int(line, 16) for line in source if line.strip()]


def replay(folder):
    """Runs the model from a case folder's inputs and lists every mismatch."""
    config = read_hex(os.path.join(folder, "config.hex"))
    symbols, _, config_value, offset, input_count, output_count = config[:6]
    map_codes = [(word >> (4 * i)) & 0xF
                 for word in read_hex(os.path.join(folder, "map.hex")) for i in range(8)]
    gains = [pm.unpack_complex(word)
             for word in pm.bin_order(read_hex(os.path.join(folder, "gains.hex")))]
    beats = read_hex(os.path.join(folder, "beats.hex"))
    expect = read_hex(os.path.join(folder, "expect.hex"))
    symbol_words = read_hex(os.path.join(folder, "symbols.hex"))
    final = read_hex(os.path.join(folder, "gains_final.hex"))
    mer = read_hex(os.path.join(folder, "mer.hex"))

    problems = []
    if len(beats) != input_count or len(expect) != output_count:
        problems.append("beat counts differ from config.hex")
    if len(symbol_words) != symbols or output_count != symbols * pm.BEATS:
        problems.append("symbol count differs from config.hex")
    if len(mer) != symbols * len(pm.MER_ORDERS):
        problems.append("mer.hex does not hold 12 words a symbol")
    starts = [i for i, beat in enumerate(beats) if beat >> 76 & 1]
    if len(starts) != symbols or (starts and starts[0] != 0):
        problems.append("start-of-symbol marks differ from the symbol count")
        return problems

    tracker = pm.Tracker(map_codes, gains, config_value, offset)
    for n, start in enumerate(starts):
        end = starts[n + 1] if n + 1 < len(starts) else len(beats)
        words = []
        for i, beat in enumerate(beats[start:end]):
            if beat >> 64 & 0xFFF != 2 * i:
                problems.append(f"symbol {n} beat {i}: index field {beat >> 64 & 0xFFF}")
            words.append(beat & ((1 << 64) - 1))
        result = tracker.run_symbol(words)
        got = pm.output_beats(result)
        for i, (want, have) in enumerate(zip(expect[n * pm.BEATS:(n + 1) * pm.BEATS], got)):
            if want != have:
                problems.append(f"symbol {n} output beat {i}: expect {want:030x} model {have:030x}")
        if n < len(symbol_words) and symbol_words[n] != pm.symbol_word(result):
            problems.append(f"symbol {n}: symbols.hex {symbol_words[n]:016x}"
                            f" model {pm.symbol_word(result):016x}")
        for q, have in zip(pm.MER_ORDERS, pm.mer_words(got)):
            index = n * len(pm.MER_ORDERS) + q - 1
            if index < len(mer) and mer[index] != have:
                problems.append(f"symbol {n} order {q}: mer.hex {mer[index]:012x} model {have:012x}")
    left = pm.lane_order([pm.pack_complex(*g) for g in tracker.gains])
    for w, (want, have) in enumerate(zip(final, left)):
        if want != have:
            problems.append(f"final gain word {w}: expect {want:08x} model {have:08x}")
    return problems


def format_stats(case_name, s):
    line = f"{case_name:8s} {s['symbol']:6d} {s['mu']:3d} {s['a']:6d} {s['b']:6d} {s['edge']:7.3f}"
    if s["data"]:
        line += (f" {s['mer all']:6.1f} {s['mer 4096']:5.1f}"
                 f" {s['wrong']:5d} {s['ideal wrong']:5d} {s['data']:5d}"
                 f" {1000 * s['common']:7.2f} {1000 * s['slope']:7.2f}")
    if s["fit_zero"]:
        line += "  fit zero"
    return line


STATS_HEADING = (f"{'case':8s} {'symbol':>6s} {'mu':>3s} {'a':>6s} {'b':>6s} {'edge':>7s}"
                 f" {'MER':>6s} {'4096':>5s} {'wrong':>5s} {'ideal':>5s} {'bins':>5s}"
                 f" {'common':>7s} {'slope':>7s}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    parser.add_argument("--out", default=CASES, help="folder for the case folders")
    parser.add_argument("--report", action="store_true", help="print per-symbol MER")
    args = parser.parse_args()
    names = [c.name for c in CASE_LIST] + [READY_FOLDER]
    unknown = [n for n in args.cases if n not in names]
    if unknown:
        parser.error(f"unknown case {unknown}, choose from {names}")
    for case in CASE_LIST:
        if args.cases and case.name not in args.cases:
            continue
        log = None
        if args.report:
            print(STATS_HEADING)
            log = lambda s, name=case.name: print(format_stats(name, s))  # noqa: E731
        files, _ = run(case, log)
        folder = os.path.join(args.out, case.name)
        os.makedirs(folder, exist_ok=True)
        for file_name, (words, width) in files.items():
            write_hex(os.path.join(folder, file_name), words, width)
        print(f"{case.name}: {case.symbols} symbols written to {os.path.relpath(folder)}")
    if not args.cases or READY_FOLDER in args.cases:
        folder = os.path.join(args.out, READY_FOLDER)
        os.makedirs(folder, exist_ok=True)
        write_hex(os.path.join(folder, "steps.hex"), ready_words(), 20)
        print(f"{READY_FOLDER}: {len(READY_STEPS)} steps written to {os.path.relpath(folder)}")


if __name__ == "__main__":
    main()
