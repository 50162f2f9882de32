import argparse
import copy
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import pgt_model as pm  # noqa: E402
from channel import Channel, beat_words  # noqa: E402

# STATIC CHANNEL
# The gains are loaded as 1/H, so every ramp stays near zero, and an error of the CORDIC at small phi
# turns each bin's gain the same way every symbol.
STATIC_PILOTS = range(150, 3901, 50)
STATIC_FLOOR = 1e-4             # rms of |Z - X| that no symbol may exceed
STATIC_RAMP = 2                 # largest |a| and |b|


def static_case(seed):
    channel = Channel(seed, 0.0, 0.0)
    k = np.arange(pm.BINS)
    level_phase, ripple_phase = channel.rng.uniform(0, 2 * math.pi, 2)
    level = 0.55 + 0.10 * np.cos(2 * math.pi * k / 1700 + level_phase)
    ripple = 0.5 * np.sin(2 * math.pi * k / 900 + ripple_phase)
    channel.response = level * np.exp(1j * ripple)
    map_codes = [0] * pm.BINS
    for k in range(gen_cases.ACTIVE_FIRST, gen_cases.ACTIVE_LAST + 1):
        map_codes[k] = 12
    for k in STATIC_PILOTS:
        map_codes[k] = pm.CODE_CONTINUOUS
    gains = []
    for k, code in enumerate(map_codes):
        inverse = 1 / channel.response[k] if pm.is_active(code) else 1.0
        gains.append((pm.sat(round(inverse.real * 8192), 16), pm.sat(round(inverse.imag * 8192), 16)))
    return channel, map_codes, gains


def static_run(symbols, mu, seed=31, log=None):
    """4096-QAM on a static channel without noise; per symbol the wrong decisions and rms |Z - X|."""
    channel, map_codes, gains = static_case(seed)
    tracker = pm.Tracker(map_codes, gains, gen_cases.config_word(mu, 3, 32), 0)
    stats = []
    for n in range(symbols):
        points = channel.transmit(pm.symbol_codes(map_codes, tracker.offset))
        result = tracker.run_symbol(beat_words(channel.receive(n, points)))
        wrong = count = 0
        power = 0.0
        for k, code in enumerate(result.code):
            if not pm.is_data(code):
                continue
            count += 1
            power += abs(complex(*result.z[k]) - complex(*points[k])) ** 2
            if pm.decision(result.z[k], code, k) != points[k]:
                wrong += 1
        stats.append({"symbol": n, "a": result.a, "b": result.b, "wrong": wrong, "data": count,
                      "rms": math.sqrt(power / count) / 16384})
        if log:
            log(stats[-1])
    return stats


def static_problems(stats):
    problems = []
    for s in stats:
        if s["wrong"] or s["rms"] > STATIC_FLOOR or max(abs(s["a"]), abs(s["b"])) > STATIC_RAMP:
            problems.append(f"symbol {s['symbol']}: {s['wrong']} wrong of {s['data']},"
                            f" rms |Z - X| {s['rms']:.2e}, ramp ({s['a']}, {s['b']})")
    return problems


def summary(name, stats, tail):
    first = stats[0]
    last = [s for s in stats[-tail:] if s["data"]]
    mean_all = sum(s["mer all"] for s in last) / len(last)
    mean_top = sum(s["mer 4096"] for s in last) / len(last)
    worst = min(s["mer 4096"] for s in last)
    wrong = sum(s["wrong"] for s in last) / sum(s["data"] for s in last)
    ideal = sum(s["ideal wrong"] for s in last) / sum(s["data"] for s in last)
    print(f"{name}: symbol 0 MER {first['mer all']:.1f} dB, 4096-QAM {first['mer 4096']:.1f} dB")
    print(f"{name}: last {len(last)} symbols MER {mean_all:.1f} dB, 4096-QAM {mean_top:.1f} dB"
          f" (lowest {worst:.1f} dB), wrong decisions {100 * wrong:.2f} %"
          f" (ideal receiver {100 * ideal:.2f} %), band-edge phase {stats[-1]['edge']:.2f} rad")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", type=int, default=300,
                        help="symbols of the workload channel")
    parser.add_argument("--drift", type=int, default=100, help="symbols of the drift channel")
    parser.add_argument("--error-scale", type=float, default=1.0,
                        help="factor on every error of the loaded gains")
    parser.add_argument("--static", type=int, default=600,
                        help="symbols of the static channel, at mu 6 and at mu 8")
    parser.add_argument("--every", type=int, default=1, help="print every n-th symbol")
    args = parser.parse_args()

    failed = False
    for mu in (6, 8) if args.static > 0 else ():
        def log_static(s, mu=mu):
            if s["symbol"] % (50 * args.every) == 0 or s["symbol"] == args.static - 1:
                print(f"static mu {mu}: symbol {s['symbol']:4d} ramp ({s['a']:2d}, {s['b']:2d})"
                      f" rms |Z - X| {s['rms']:.2e} wrong {s['wrong']}", flush=True)

        stats = static_run(args.static, mu, log=log_static)
        problems = static_problems(stats)
        wrong = sum(s["wrong"] for s in stats)
        print(f"static mu {mu}: {wrong} wrong decisions in {args.static} symbols,"
              f" rms |Z - X| at most {max(s['rms'] for s in stats):.2e}")
        if problems:
            failed = True
            print(f"static mu {mu}: {len(problems)} symbols fail, first {problems[0]}")

    results = []
    for name, symbols in (("workload", args.workload), ("drift", args.drift)):
        if symbols <= 0:
            continue
        case = copy.copy(next(c for c in gen_cases.CASE_LIST if c.name == name))
        case.symbols = symbols
        print(gen_cases.STATS_HEADING)

        def log(s, name=name):
            if s["symbol"] % args.every == 0 or s["symbol"] == symbols - 1:
                print(gen_cases.format_stats(name, s), flush=True)

        _, stats = gen_cases.run(case, log, args.error_scale)
        results.append((name, stats))
    for name, stats in results:
        summary(name, stats, max(1, len(stats) // 10))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
