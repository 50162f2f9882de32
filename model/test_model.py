import filecmp
import math
import os
import shutil
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel  # noqa: E402
import convergence  # noqa: E402
import gen_cases  # noqa: E402
import pgt_model as pm  # noqa: E402


# CORDIC

def rounded(value):
    return math.floor(value * 16384 + 0.5)


def test_cordic_accuracy():
    # every 16-bit phi against cos and sin of the exact angle, in LSB of 2^-14
    worst = 0.0
    squares = 0.0
    peak = 0
    differ = []
    for phi in range(-32768, 32768):
        got = pm.cordic(phi)
        peak = max(peak, abs(got[0]), abs(got[1]))
        exact = (math.cos(phi / 16384), math.sin(phi / 16384))
        for value, want in zip(got, exact):
            error = abs(value - want * 16384)
            worst = max(worst, error)
            squares += error * error
        offsets = [abs(value - rounded(want)) for value, want in zip(got, exact)]
        if max(offsets):
            differ.append((phi, max(offsets)))
    rms = math.sqrt(squares / (2 * 65536))
    largest = max((offset for _, offset in differ), default=0)
    nearest = min((abs(phi) for phi, _ in differ), default=None)
    figures = (f"phi 0 gives {pm.cordic(0)}, worst {worst:.3f} LSB, rms {rms:.3f} LSB,"
               f" {len(differ)} phi differ from the rounded values by up to {largest} LSB,"
               f" the nearest at |phi| {nearest}, largest |cos| or |sin| {peak}")
    assert pm.cordic(0) == (16384, 0) and peak <= 16384, figures
    assert largest == 1 and nearest == 222 and len(differ) == 1581, figures
    assert worst < 0.55 and rms < 0.29, figures


def test_cordic_small_angles():
    # gains turned by phi and back, as on a static channel, keep their value
    gains = [(round(8192 * 1.6 * math.cos(n)), round(8192 * 1.6 * math.sin(n))) for n in range(64)]
    for phi in range(-4, 5):
        cos, sin = pm.cordic(phi)
        back = pm.cordic(-phi)
        for gain in gains:
            turned = gain
            for _ in range(100):
                turned = turn(turn(turned, cos, sin), *back)
            assert max(abs(turned[0] - gain[0]), abs(turned[1] - gain[1])) <= 2, (phi, gain, turned)


def turn(gain, cos, sin):
    gr, gi = gain
    return (pm.sat(pm.rnd(gr * cos + gi * sin, 14), 16), pm.sat(pm.rnd(gi * cos - gr * sin, 14), 16))


def test_static_channel():
    # 4096-QAM without noise at mu 8, long enough for gains turned by a repeated error to slice wrong
    stats = convergence.static_run(240, 8)
    problems = convergence.static_problems(stats)
    assert not problems, (len(problems), problems[:2], problems[-1:])


# SLICER

def test_slicer_levels():
    for code in range(1, 13):
        for bits in pm.axis_bits(code):
            levels = sorted({pm.slice_axis(z, bits) for z in range(-20000, 20000)})
            if bits == 0:
                assert levels == [0]
                continue
            step = 1 << (15 - bits)
            want = [channel.point_level(i, bits) for i in range(1 << bits)]
            assert levels == want, (code, bits)
            assert all(abs(level) < 16384 and (level // (step // 2)) % 2 for level in levels)
            for z in range(-16384, 16384, 37):
                nearest = min(levels, key=lambda level: (abs(level - z), -level))
                assert pm.slice_axis(z, bits) == nearest, (code, z)


def test_slicer_orders():
    assert pm.axis_bits(1) == (1, 0)
    assert pm.axis_bits(3) == (2, 1)
    assert pm.axis_bits(11) == (6, 5)
    assert pm.axis_bits(12) == (6, 6)


# PLAN AND FIT

def plan_for(pilots):
    codes = [0] * pm.BINS
    for k in pilots:
        codes[k] = pm.CODE_CONTINUOUS
    return pm.Plan(codes)


def test_plan_coefficients():
    pilots = gen_cases.continuous_pilots(40, 150, 3945, False)
    plan = plan_for(pilots)
    assert plan.valid
    det = float(plan.det)
    for got, want in ((plan.a0, plan.sum2 * 2.0 ** 20 / det),
                      (plan.a1, -plan.sum1 * 2.0 ** 31 / det),
                      (plan.b1, plan.count * 2.0 ** 42 / det)):
        assert abs(got - want) < 1, (got, want)
        assert abs(got) <= abs(want)


def test_plan_validity():
    assert not plan_for([1000]).valid
    assert not plan_for([]).valid
    assert plan_for([1000, 3000]).valid
    assert not plan_for([2047, 2048]).valid


def fit_from_theta(pilots, a, b):
    plan = plan_for(pilots)
    sums = [pm.PilotSums() for _ in range(pm.LANES)]
    for k in pilots:
        theta = round(a + b * pm.centred(k) / 2048)
        sums[k % pm.LANES].add(theta, k)
    return pm.fit(plan, [s.message() for s in sums])


def test_fit_recovers_line():
    pilots = gen_cases.continuous_pilots(40, 150, 3945, False)
    for a, b in ((0, 0), (1000, -300), (-2500, 4000), (60, 160), (-8000, 9000)):
        got = fit_from_theta(pilots, a, b)
        assert abs(got[0] - a) <= 1 and abs(got[1] - b) <= 2, (a, b, got)


def test_fit_clamps():
    # pilots on one side only, so the line reaches kc = 0 far outside the range
    pilots = list(range(3048, 4048, 50))
    assert plan_for(pilots).valid
    assert fit_from_theta(pilots, -24575, 33552) == (-8192, 16383)
    assert fit_from_theta(pilots, 24575, -33552) == (8191, -16384)


# BIN PROCESSING

def test_unity_bin():
    # pilot +1 through a unit gain with no ramp comes out close to +1
    k = 2049
    sign = -1 if pm.pilot_negative(k) else 1
    z, e, gain = pm.process_bin((sign * 16384, 0), (16384, 0), pm.CODE_CONTINUOUS, k, 0, 0, 4)
    assert abs(z[0] - sign * 16384) <= 8 and abs(z[1]) <= 8
    assert abs(e[0]) <= 8 and abs(gain[0] - 16384) <= 8


def test_pilot_sign():
    assert pm.pilot_negative(0) == 0
    assert pm.pilot_negative(1) == 1
    assert pm.pilot_negative(3) == 0
    assert pm.pilot_negative(0xA53) == 0


def test_rounding_operators():
    assert pm.rnd(3, 1) == 2 and pm.rnd(-3, 1) == -1 and pm.rnd(-5, 2) == -1
    assert pm.sat(40000, 16) == 32767 and pm.sat(-40000, 16) == -32768
    assert pm.trunc_div(-7, 2) == -3 and pm.trunc_div(7, 2) == 3


# MODULATION ERROR SUMMARY

def summary_beat(bins):
    """Output beat from two (code, eI, eQ) bins, other fields zero."""
    beat = 0
    for i, (code, error_i, error_q) in enumerate(bins):
        beat |= code << (4 * i)
        beat |= (pm.to_unsigned(error_i, 8) | pm.to_unsigned(error_q, 8) << 8) << (8 + 16 * i)
    return beat


def test_mer_summary():
    beats = [summary_beat([(12, -128, 127), (12, 3, -4)]),
             summary_beat([(14, 100, 100), (15, -100, 0)]),
             summary_beat([(0, 0, 0), (2, -1, 1)]),
             summary_beat([(13, 50, 50), (12, 0, -128)])]
    assert pm.mer_summary(beats, 12) == (16384 + 16129 + 9 + 16 + 16384, 3)
    assert pm.mer_summary(beats, 2) == (2, 1)
    assert pm.mer_summary(beats, 1) == (0, 0)
    assert pm.mer_summary(beats, 0) == (0, 0)
    worst = [summary_beat([(7, -128, -128), (7, -128, -128)])] * pm.BEATS
    assert pm.mer_summary(worst, 7) == (1 << 27, 4096)
    words = pm.mer_words(beats)
    assert words[11] == 3 << 32 | 48922 and words[1] == 1 << 32 | 2 and words[0] == 0


def test_constellation_energy():
    # closed form (1 - 4^-n) / 3 an axis, in dm_err LSB squared (2^20 times the Z scale)
    table = [262144, 524288, 589824, 655360, 671744, 688128, 692224, 696320, 697344, 698368,
             698624, 698880]
    for code, want in zip(pm.MER_ORDERS, table):
        assert pm.constellation_energy(code) == want, code
        assert abs(channel.grid_power(code) * 2 ** 20 - want) < 1e-6, code


def test_truncation_bias():
    # e >>> 4 adds the mean square of the dropped fraction r / 16 to each axis; for noise spread
    # over many LSBs of e, r is even over 0 to 15
    even = sum(r * r for r in range(16)) / 16 / 256
    assert even == 1240 / 4096
    for sigma in (16.0, 29.9, 100.0):
        assert abs(pm.truncation_bias(sigma) - even) < 1e-6, sigma
    assert pm.truncation_bias(3.0) > even + 0.05

    # 4096-QAM bins at 50 dB through the equalizer and slicer with unit gain and no ramp:
    # sigma is the noise of Z on one axis in units of 2^-14
    rng = np.random.default_rng(21)
    es = pm.constellation_energy(12)
    sigma = math.sqrt(es * 256 / 10 ** 5 / 2)
    result = pm.SymbolResult()
    exact = 0.0
    for k in range(pm.BINS):
        point = [channel.point_level(int(rng.integers(0, 64)), 6) for _ in range(2)]
        y = [round(2 * (level + sigma * rng.standard_normal())) for level in point]
        _, e, _ = pm.process_bin(tuple(y), (8192, 0), 12, k, 0, 0, 4)
        assert pm.decision((point[0] - e[0], point[1] - e[1]), 12, k) == tuple(point), k
        result.code[k] = 12
        result.error[k] = (pm.error_byte(e[0]), pm.error_byte(e[1]))
        exact += (e[0] * e[0] + e[1] * e[1]) / 256
    total, count = pm.mer_summary(pm.output_beats(result), 12)
    assert count == pm.BINS
    measured = total / count - exact / count
    assert abs(measured - 2 * even) < 0.1, measured
    assert abs(total / count - 2 * even - 2 * sigma * sigma / 256) < 0.3, total / count
    assert abs(10 * math.log10(es / (total / count - 2 * even)) - 50) < 0.2


# STATUS.MER_READY

def test_mer_ready_register():
    clear = 1 << pm.MER_READY_BIT
    others = 0xFFFF_FFFF ^ clear
    register = pm.MerReady()
    assert register.flag == 0 and register.status() == 0
    assert register.clock() == 0
    assert register.clock(status_write=clear) == 0
    assert register.clock(copy=True) == 1 and register.status() == 0x200
    assert register.clock() == 1
    assert register.clock(status_write=others) == 1
    assert register.clock(status_write=0) == 1
    assert register.clock(copy=True) == 1
    assert register.clock(status_write=clear) == 0
    assert register.clock(copy=True, status_write=clear) == 1
    assert register.clock(copy=True, status_write=0xFFFF_FFFF) == 1
    assert register.clock(status_write=0xFFFF_FFFF) == 0
    register.clock(copy=True)
    assert register.reset("presetn") == 1 and register.reset("trst_n") == 1
    assert register.mbist() == 1
    assert register.reset("rst_n") == 0
    assert register.reset("presetn") == 0 and register.mbist() == 0


class ClearFirst(pm.MerReady):
    def clock(self, copy=False, status_write=None):
        if status_write is not None and status_write >> pm.MER_READY_BIT & 1:
            self.flag = 0
        elif copy:
            self.flag = 1
        return self.flag


def test_ready_steps():
    flags = [word >> 16 for word in gen_cases.ready_words()]
    assert flags == [0, 0, 1, 1, 0, 1, 1, 0, 1, 1, 0, 1, 1, 1, 0, 1, 1, 0], flags
    events = [word & 0xFFFF for word in gen_cases.ready_words()]
    assert events[8] == gen_cases.READY_COPY_CLEAR and events[9] == 0x12, events
    # a register in which the clear wins differs only in the step with both in one cycle
    wrong = [word >> 16 for word in gen_cases.ready_words(register=ClearFirst())]
    assert [n for n, (a, b) in enumerate(zip(flags, wrong)) if a != b] == [8], wrong


def test_ready_steps_file():
    path = os.path.join(case_folder(gen_cases.READY_FOLDER), "steps.hex")
    assert gen_cases.read_hex(path) == gen_cases.ready_words()


# CASE FILES

def case_folder(name):
    folder = os.path.join(gen_cases.CASES, name)
    assert os.path.isdir(folder), f"{folder} missing, run model/gen_cases.py"
    return folder


def test_cases_replay():
    for case in gen_cases.CASE_LIST:
        problems = gen_cases.replay(case_folder(case.name))
        assert not problems, problems[:5]


def test_replay_detects_bad_expect():
    source = case_folder("small")
    with tempfile.TemporaryDirectory() as scratch:
        folder = os.path.join(scratch, "small")
        shutil.copytree(source, folder)
        path = os.path.join(folder, "expect.hex")
        with open(path) as handle:
            lines = handle.readlines()
        lines[700] = f"{int(lines[700], 16) ^ (1 << 40):030x}\n"
        with open(path, "w") as handle:
            handle.writelines(lines)
        problems = gen_cases.replay(folder)
    assert len(problems) == 1 and "output beat 700" in problems[0], problems[:3]


def test_replay_detects_bad_mer():
    source = case_folder("small")
    with tempfile.TemporaryDirectory() as scratch:
        folder = os.path.join(scratch, "small")
        shutil.copytree(source, folder)
        path = os.path.join(folder, "mer.hex")
        with open(path) as handle:
            lines = handle.readlines()
        lines[17] = f"{int(lines[17], 16) + 1:012x}\n"
        with open(path, "w") as handle:
            handle.writelines(lines)
        problems = gen_cases.replay(folder)
    assert len(problems) == 1 and "symbol 1 order 6" in problems[0], problems[:3]


def test_cases_reproducible():
    with tempfile.TemporaryDirectory() as scratch:
        for case in gen_cases.CASE_LIST:
            if case.name not in ("small", "edge"):
                continue
            files, _ = gen_cases.run(case)
            folder = os.path.join(scratch, case.name)
            os.makedirs(folder)
            for file_name, (words, width) in files.items():
                gen_cases.write_hex(os.path.join(folder, file_name), words, width)
                assert filecmp.cmp(os.path.join(folder, file_name),
                                   os.path.join(case_folder(case.name), file_name),
                                   shallow=False), (case.name, file_name)


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"pass  {name}")
        except Exception as error:  # every failure, including a crash, counts
            failed += 1
            print(f"FAIL  {name}: {type(error).__name__}: {str(error)[:400]}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
