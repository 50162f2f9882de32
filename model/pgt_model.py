import math


BINS = 4096
LANES = 4
LANE_BINS = 1024
BEATS = 2048
CENTRE = 2048
PATTERN = 128
SIGN_MASK = 0xA53
CORDIC_START = 2547003
CORDIC_QUARTER = 6588397
CORDIC_ANGLES = (3294199, 1944679, 1027515, 521583, 261803, 131029, 65531, 32767, 16384, 8192,
                 4096, 2048, 1024, 512, 256, 128, 64, 32, 16, 8)
NO_PILOT_BEAT = 0x7FF

CODE_EXCLUDED = 0
CODE_SCATTERED = 14
CODE_CONTINUOUS = 15


# NUMBER FORMATS

def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def clamp(x, low, high):
    return low if x < low else high if x > high else x


def sat(x, width):
    return clamp(x, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_unsigned(value, width):
    assert -(1 << (width - 1)) <= value < (1 << (width - 1)), (value, width)
    return value & ((1 << width) - 1)


def pack_complex(real, imag):
    return to_unsigned(imag, 16) << 16 | to_unsigned(real, 16)


def unpack_complex(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


# MAP AND PILOTS

def is_data(code):
    return 1 <= code <= 12


def is_pilot(code):
    return code in (CODE_SCATTERED, CODE_CONTINUOUS)


def is_active(code):
    return is_data(code) or is_pilot(code)


def pilot_negative(k):
    return bin(k & SIGN_MASK).count("1") & 1


def centred(k):
    return k - CENTRE


def symbol_codes(map_codes, offset):
    """Codes of one symbol: scattered override applied, reserved codes excluded."""
    codes = []
    for k, code in enumerate(map_codes):
        if is_data(code) and k % PATTERN == offset:
            codes.append(CODE_SCATTERED)
        elif code in (13, 14):
            codes.append(CODE_EXCLUDED)
        else:
            codes.append(code)
    return codes


def axis_bits(code):
    return (code + 1) // 2, code // 2


# PILOT PLAN

class Plan:
    def __init__(self, codes):
        pilots = [k for k, code in enumerate(codes) if is_pilot(code)]
        self.count = len(pilots)
        self.sum1 = sum(centred(k) for k in pilots)
        self.sum2 = sum(centred(k) ** 2 for k in pilots)
        self.det = self.count * self.sum2 - self.sum1 ** 2
        self.valid = 2 <= self.count <= 1023 and self.det > 0
        if self.valid:
            self.a0 = trunc_div(self.sum2 << 20, self.det)
            self.a1 = trunc_div(-self.sum1 << 31, self.det)
            self.b1 = trunc_div(self.count << 42, self.det)
            limit = (1 << 23) - 1
            self.valid = all(abs(c) <= limit for c in (self.a0, self.a1, self.b1))
        if not self.valid:
            self.a0 = self.a1 = self.b1 = 0
        self.last = pilots[-1] if pilots else None


# PILOT UNIT

def pilot_theta(y, gain, k):
    yr, yi = y
    gr, gi = gain
    m = yr * gi + yi * gr
    zi = sat(rnd(m, 14), 16)
    return clamp(-zi if pilot_negative(k) else zi, -8192, 8191)


class PilotSums:
    def __init__(self):
        self.t0 = 0
        self.t1 = 0

    def add(self, theta, k):
        self.t0 += theta
        self.t1 += theta * centred(k)
        assert -(1 << 35) <= self.t1 < (1 << 35)

    def message(self):
        assert -(1 << 23) <= self.t0 < (1 << 23)
        return self.t0, sat(self.t1 >> 11, 24)


# LEAST-SQUARES FIT

def fit(plan, lane_sums):
    """Common phase a and slope b (per 2048 bins) of the pilot phase errors.

    This is the linear least-squares line of "Design of Body Channel
    Communication Emulation Platform", section 3-3.4 (Post-FFT
    Compensation), with the normal equations solved ahead by the plan.
    """
    t0 = sum(s[0] for s in lane_sums)
    t1 = sum(s[1] for s in lane_sums)
    assert -(1 << 25) <= t0 < (1 << 25) and -(1 << 25) <= t1 < (1 << 25)
    a = clamp(rnd(plan.a0 * t0 + plan.a1 * t1, 20), -8192, 8191)
    b = clamp(rnd(plan.a1 * t0 + plan.b1 * t1, 20), -16384, 16383)
    return a, b


# DEROTATOR

def ramp_phase(a, b, kc):
    phi = (a * 2048 + b * kc) >> 11
    assert -(1 << 15) <= phi < (1 << 15)
    return phi


def cordic(phi):
    assert -(1 << 15) <= phi < (1 << 15)
    z = phi << 8
    if z >= 0:
        x, y, z = 0, CORDIC_START, z - CORDIC_QUARTER
    else:
        x, y, z = 0, -CORDIC_START, z + CORDIC_QUARTER
    for i, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        assert max(abs(x), abs(y)) < 1 << 23 and abs(z) < 1 << (22 - i)
    return rnd(x, 8), rnd(y, 8)


# EQUALIZER, SLICER AND GAIN UPDATE

def slice_axis(z, bits):
    if bits == 0:
        return 0
    shift = 15 - bits
    return ((clamp(z, -16384, 16383) >> shift) << shift) + (1 << (14 - bits))


def decision(z, code, k):
    if is_pilot(code):
        return (-16384 if pilot_negative(k) else 16384), 0
    bits_i, bits_q = axis_bits(code)
    return slice_axis(z[0], bits_i), slice_axis(z[1], bits_q)


def process_bin(y, gain, code, k, a, b, mu):
    """One bin through derotation, equalization, slicing and update.

    Returns (zr, zi), (er, ei) and the new gain (gnr, gni).
    """
    yr, yi = y
    gr, gi = gain
    cos, sin = cordic(ramp_phase(a, b, centred(k)))

    # derotate
    tr = sat(rnd(gr * cos + gi * sin, 14), 16)
    ti = sat(rnd(gi * cos - gr * sin, 14), 16)

    # equalize
    zr = sat(rnd(yr * tr - yi * ti, 14), 16)
    zi = sat(rnd(yr * ti + yi * tr, 14), 16)

    # slice
    dr, di = decision((zr, zi), code, k)
    er = sat(dr - zr, 16)
    ei = sat(di - zi, 16)

    # update
    ur = er * yr + ei * yi
    ui = ei * yr - er * yi
    gnr = sat(tr + rnd(ur, 16 + mu), 16)
    gni = sat(ti + rnd(ui, 16 + mu), 16)
    return (zr, zi), (er, ei), (gnr, gni)


def error_byte(e):
    return sat(e >> 4, 8)


# BLOCK

class SymbolResult:
    def __init__(self):
        self.z = [(0, 0)] * BINS
        self.error = [(0, 0)] * BINS
        self.code = [0] * BINS
        self.a = 0
        self.b = 0
        self.fit_zero = False
        self.last_pilot_beat = NO_PILOT_BEAT
        self.offset = 0
        self.mu = 0
        self.beats = 0


class Tracker:
    """The armed datapath from its first symbol on.

    Symbols are processed one after the other. The store and gain interlocks
    of the lanes make every result independent of timing, because a pilot of
    symbol n + 1 always reads the gain that symbol n wrote back.
    """

    def __init__(self, map_codes, gains, config, offset):
        assert len(map_codes) == BINS and len(gains) == BINS
        self.map_codes = list(map_codes)
        self.gains = [tuple(g) for g in gains]
        self.mu = config & 0xF
        self.mu_acquire = (config >> 4) & 0xF
        self.acquire_symbols = (config >> 8) & 0xFF
        self.offset = offset % PATTERN
        self.symbols = 0
        self.fit_zero_count = 0
        self.plans = {}

    def plan(self, offset):
        if offset not in self.plans:
            self.plans[offset] = Plan(symbol_codes(self.map_codes, offset))
        return self.plans[offset]

    def run_symbol(self, beats):
        """Process one symbol given the data words of its received beats."""
        assert 1 <= len(beats) <= BEATS
        result = SymbolResult()
        result.offset = self.offset
        result.beats = len(beats)
        codes = symbol_codes(self.map_codes, self.offset)
        plan = self.plan(self.offset)
        received = 2 * len(beats)

        # distributor
        y = []
        for word in beats:
            y.append(unpack_complex(word))
            y.append(unpack_complex(word >> 32))
        taken = [k for k in range(received) if is_active(codes[k])]

        # pilot units
        sums = [PilotSums() for _ in range(LANES)]
        for k in taken:
            if is_pilot(codes[k]):
                sums[k % LANES].add(pilot_theta(y[k], self.gains[k], k), k)

        # fit
        cut_before_last = plan.last is not None and plan.last >= received
        if plan.valid and not cut_before_last:
            result.a, result.b = fit(plan, [s.message() for s in sums])
        else:
            result.fit_zero = True
            self.fit_zero_count += 1
        if plan.last is not None and not cut_before_last:
            result.last_pilot_beat = plan.last >> 1

        # lanes
        mu = self.mu_acquire if self.symbols < self.acquire_symbols else self.mu
        result.mu = mu
        for k in taken:
            z, e, gain = process_bin(y[k], self.gains[k], codes[k], k,
                                     result.a, result.b, mu)
            result.z[k] = z
            result.error[k] = (error_byte(e[0]), error_byte(e[1]))
            result.code[k] = codes[k]
            self.gains[k] = gain

        self.symbols += 1
        self.offset = (self.offset + 1) % PATTERN
        return result


# PACKING

def lane_order(values):
    """Per-bin list to APB order (word 1024 L + j is bin 4 j + L)."""
    return [values[4 * (w % LANE_BINS) + w // LANE_BINS] for w in range(BINS)]


def bin_order(words):
    return [words[LANE_BINS * (k % LANES) + k // LANES] for k in range(BINS)]


def map_words(map_codes):
    words = []
    for w in range(BINS // 8):
        word = 0
        for i in range(8):
            word |= (map_codes[8 * w + i] & 0xF) << (4 * i)
        words.append(word)
    return words


def input_beat(n, data):
    return (1 if n == 0 else 0) << 76 | 2 * n << 64 | data


def output_beats(result):
    beats = []
    for n in range(BEATS):
        k = 2 * n
        data = pack_complex(*result.z[k + 1]) << 32 | pack_complex(*result.z[k])
        error = 0
        for i, (er, ei) in enumerate((result.error[k], result.error[k + 1])):
            error |= to_unsigned(er, 8) << (16 * i) | to_unsigned(ei, 8) << (16 * i + 8)
        codes = result.code[k + 1] << 4 | result.code[k]
        sop = 1 if n == 0 else 0
        beats.append(sop << 116 | k << 104 | data << 40 | error << 8 | codes)
    return beats


def symbol_word(result):
    return ((1 if result.fit_zero else 0) << 63 | result.last_pilot_beat << 48
            | to_unsigned(result.a, 16) << 32 | to_unsigned(result.b, 16) << 16)


# MODULATION ERROR SUMMARY

MER_ORDERS = range(1, 13)


def beat_bins(beat):
    """Code and dm_err fields (eI, eQ) of the two bins of an output beat."""
    error = beat >> 8 & 0xFFFF_FFFF
    bins = []
    for i in range(2):
        code = beat >> (4 * i) & 0xF
        half = error >> (16 * i)
        bins.append((code, to_signed(half, 8), to_signed(half >> 8, 8)))
    return bins


def mer_summary(beats, select):
    """Sum of eI^2 + eQ^2 over the bins of one symbol whose code is select, and their count."""
    assert 0 <= select <= 12, select
    total = count = 0
    if select == 0:
        return total, count
    for beat in beats:
        for code, error_i, error_q in beat_bins(beat):
            if code == select:
                total += error_i * error_i + error_q * error_q
                count += 1
    assert total < 1 << 28 and count < 1 << 13
    return total, count


def mer_words(beats):
    """Summary of one symbol for orders 1 to 12, count in 47:32 and sum in 31:0."""
    return [count << 32 | total for total, count in (mer_summary(beats, q) for q in MER_ORDERS)]


def constellation_energy(code):
    """Mean energy of the code's grid in dm_err LSB squared (2^-10 of the Z scale)."""
    energy = 0
    for bits in axis_bits(code):
        if bits:
            levels = [((2 * i + 1 - (1 << bits)) << (14 - bits)) >> 4 for i in range(1 << bits)]
            energy += sum(level * level for level in levels) / len(levels)
    return energy


def truncation_bias(sigma, span=12):
    """Mean of floor(e / 16)^2 - (e / 16)^2 over one axis, e = round(N(0, sigma^2)).

    Summed exactly over e within span sigma; the result is in dm_err LSB squared.
    """
    limit = int(span * sigma) + 16
    weights = []
    for e in range(-limit, limit + 1):
        upper = 0.5 * math.erfc(-(e + 0.5) / (sigma * math.sqrt(2)))
        lower = 0.5 * math.erfc(-(e - 0.5) / (sigma * math.sqrt(2)))
        weights.append((e, upper - lower))
    total = sum(weight for _, weight in weights)
    return sum(weight * ((e >> 4) ** 2 - (e / 16) ** 2) for e, weight in weights) / total


# STATUS.MER_READY

MER_READY_BIT = 9
RESET_PORTS = ("rst_n", "presetn", "trst_n")


class MerReady:
    """STATUS.mer_ready, one clk edge at a time."""

    def __init__(self):
        self.flag = 0

    def clock(self, copy=False, status_write=None):
        """An edge with a result copy, a STATUS write of the given data, both or neither."""
        clear = status_write is not None and status_write >> MER_READY_BIT & 1
        if copy:
            self.flag = 1
        elif clear:
            self.flag = 0
        return self.flag

    def reset(self, port):
        assert port in RESET_PORTS, port
        if port == "rst_n":
            self.flag = 0
        return self.flag

    def mbist(self):
        return self.flag

    def status(self):
        return self.flag << MER_READY_BIT
