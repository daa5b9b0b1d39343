import math

# MULTIPLIER
CHUNK_BITS = 6
B_BITS = 25
PRODUCT_BITS = 33

# GOERTZEL
STATE_BITS = 25
KEY_BITS = 24
COARSE_BLOCKS = 16
COARSE_LENGTH = 64
FINE_LENGTH = 1024
FINE_SPAN = 17
FINE_POWER_SHIFT = 3
MAX_TONES = 4
SLOTS = 2

# SOLVE
VECTOR_FRACTION = 21
TARGET_FRACTION = 17
QUOTIENT_BITS = 25
ALPHA_FRACTION = 18
GAMMA_FRACTION = 10
WEIGHT_FRACTION = 13
WEIGHT_BITS = 24
SUM_BITS = 32
SEED_FRACTION = 7
FIRST_LAG = 10
TAPS = 8

# SCHEDULE
FILL_PAIRS = 512
STEP_CYCLES = 12
BEAT_CYCLES = 6
EPILOGUE_CYCLES = 27
EVALUATE_CYCLES = 16
DECIDE_CYCLES = 2
DIVIDE_CYCLES = 30
COARSE_PASSES = 16


def signed_fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def mac(a, b, chunks):
    """Chunked product floor(a * b / 2^(6 (chunks - 1))).

    Operand a is taken in 6-bit chunks, low first, the last chunk 7 bits signed,
    and the running sum drops the 6 bits below each new chunk.
    """
    assert signed_fits(a, CHUNK_BITS * (chunks - 1) + 7), ("operand a", a)
    assert signed_fits(b, B_BITS), ("operand b", b)
    total = 0
    for index in range(chunks):
        if index < chunks - 1:
            chunk = (a >> (CHUNK_BITS * index)) & 63
        else:
            chunk = a >> (CHUNK_BITS * index)
        total = (total >> CHUNK_BITS if index else 0) + chunk * b
        assert signed_fits(total, PRODUCT_BITS), ("product", total)
    assert total == (a * b) >> (CHUNK_BITS * (chunks - 1))
    return total


def narrow_product(a, b):
    return mac(a, b, 3)


def wide_product(a, b):
    return mac(a, b, 4)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# TABLES
COARSE_COS = [round(65536 * math.cos(2 * math.pi * m / 64)) for m in range(17)]
FINE_COS = [round(65536 * math.cos(2 * math.pi * j / 1024)) for j in range(16)]
FINE_SIN = [round(65536 * math.sin(2 * math.pi * j / 1024)) for j in range(16)]


def coarse_cos(m):
    m &= 63
    if m <= 16:
        return COARSE_COS[m]
    if m <= 32:
        return -COARSE_COS[32 - m]
    if m <= 48:
        return -COARSE_COS[m - 32]
    return COARSE_COS[64 - m]


def rotation(angle):
    """cos and sin of 2*pi*angle/1024 in Q1.16.

    C(M + 16) = -S(M) and C(M - 16) = S(M), so both terms are added.
    """
    angle &= 1023
    major = angle >> 4
    minor = angle & 15
    cosine = (8 + narrow_product(coarse_cos(major), FINE_COS[minor]) + narrow_product(coarse_cos(major + 16), FINE_SIN[minor])) >> 4
    sine = (8 + narrow_product(coarse_cos(major - 16), FINE_COS[minor]) + narrow_product(coarse_cos(major), FINE_SIN[minor])) >> 4
    return cosine, sine


# GOERTZEL PASS
def goertzel_pass(samples, angles, block_length, power_shift):
    """Keys of the bins of one pass (one per slot)."""
    blocks = len(samples) // block_length
    keys = []
    for angle in angles:
        cosine, sine = rotation(angle)
        power = 0
        for block in range(blocks):
            s1 = 0
            s2 = 0
            for n in range(block_length):
                s = samples[block * block_length + n] + (narrow_product(cosine, s1) >> 3) - s2
                assert signed_fits(s, STATE_BITS), ("state", s)
                s2 = s1
                s1 = s
            real = (narrow_product(cosine, s2) >> 4) - s1
            imaginary = narrow_product(sine, s2) >> 4
            assert signed_fits(real, STATE_BITS) and signed_fits(imaginary, STATE_BITS)
            power += narrow_product(real >> power_shift, real)
            power += narrow_product(imaginary >> power_shift, imaginary)
        assert 0 <= power < (1 << KEY_BITS), ("key", power)
        keys.append(power)
    return keys


def coarse_keys(samples):
    """Key of coarse bins 0..32 (0 and 32 are zero)."""
    keys = [0] * 33
    for group in range(COARSE_PASSES):
        bins = [SLOTS * group + slot + 1 for slot in range(SLOTS)]
        result = goertzel_pass(samples, [16 * b for b in bins], COARSE_LENGTH, 0)
        for slot in range(SLOTS):
            if bins[slot] <= 31:
                keys[bins[slot]] = result[slot]
    return keys


def pick_peaks(keys, threshold):
    """Local maxima above the threshold, at most four, kept in bin order.

    A full list drops its weakest entry (the latest one on a tie) for a
    strictly stronger candidate, which is appended at the end.
    """
    peaks = []
    for b in range(1, 32):
        centre = keys[b]
        if not (centre > keys[b - 1] and centre >= keys[b + 1] and centre > threshold):
            continue
        if len(peaks) < MAX_TONES:
            peaks.append((b, centre))
            continue
        weakest = 0
        for index in range(1, MAX_TONES):
            if peaks[index][1] <= peaks[weakest][1]:
                weakest = index
        if centre > peaks[weakest][1]:
            del peaks[weakest]
            peaks.append((b, centre))
    return [b for b, _ in peaks]


def fine_bins(samples, peaks):
    """Strongest fine bin around each coarse peak (lowest bin on a tie)."""
    slots = []
    for b in peaks:
        for offset in range(FINE_SPAN):
            slots.append(min(511, max(1, 16 * b - 8 + offset)))
    best_bin = [0] * len(peaks)
    best_key = [-1] * len(peaks)
    for start in range(0, len(slots), SLOTS):
        angles = [slots[index] if index < len(slots) else 0 for index in range(start, start + SLOTS)]
        result = goertzel_pass(samples, angles, FINE_LENGTH, FINE_POWER_SHIFT)
        for slot in range(SLOTS):
            index = start + slot
            if index >= len(slots):
                continue
            peak = index // FINE_SPAN
            if result[slot] > best_key[peak]:
                best_key[peak] = result[slot]
                best_bin[peak] = slots[index]
    return best_bin


def fine_passes(tone_count):
    return (FINE_SPAN * tone_count + SLOTS - 1) // SLOTS


# SEED SOLVE
def divide(numerator, denominator, fraction):
    """Signed numerator over positive denominator, floor of the magnitude, saturated."""
    limit = (1 << (QUOTIENT_BITS - 1)) - 1
    if denominator <= 0:
        return 0
    quotient = min(limit, (abs(numerator) << fraction) // denominator)
    return -quotient if numerator < 0 else quotient


def solve_seeds(bins):
    """Minimum-norm taps with response 1 at every held tone, fixed point.

    Modified Gram-Schmidt on the rows [a_i | t_i]: each row is projected off
    the earlier ones, and its share t_i / |q_i|^2 * q_i is added to the taps.
    Element 8 of a row is its target.
    """
    rows = []
    for f in bins:
        cos_row = []
        sin_row = []
        for m in range(TAPS):
            cosine, sine = rotation(f * (FIRST_LAG + m))
            cos_row.append(cosine << (VECTOR_FRACTION - 16))
            sin_row.append(sine << (VECTOR_FRACTION - 16))
        rows.append(cos_row + [1 << TARGET_FRACTION])
        rows.append(sin_row + [0])
    stored = []
    norms = []
    weights = [0] * TAPS
    dot_shift = 2 * VECTOR_FRACTION - 18 - VECTOR_FRACTION
    for row in rows:
        v = list(row)
        for q, norm in zip(stored, norms):
            total = 0
            for m in range(TAPS):
                total += wide_product(q[m], v[m])
                assert signed_fits(total, SUM_BITS), ("dot", total)
            alpha = -divide(total >> dot_shift, norm, ALPHA_FRACTION)
            for m in range(TAPS + 1):
                v[m] += wide_product(alpha, q[m])
                assert signed_fits(v[m], B_BITS), ("vector", v[m])
        total = 0
        for m in range(TAPS):
            total += wide_product(v[m], v[m])
            assert signed_fits(total, SUM_BITS), ("norm", total)
        norm = total >> dot_shift
        assert 0 <= norm < (1 << (B_BITS - 1)), ("norm", norm)
        gamma = divide(v[TAPS], norm, GAMMA_FRACTION + VECTOR_FRACTION - TARGET_FRACTION)
        for m in range(TAPS):
            weights[m] = saturate(weights[m] + wide_product(gamma, v[m]), WEIGHT_BITS)
        stored.append(v)
        norms.append(norm)
    shift = WEIGHT_FRACTION - SEED_FRACTION
    return [saturate((w + (1 << (shift - 1))) >> shift, 13) for w in weights]


def reference_seeds(bins):
    """Double-precision minimum-norm solve, taps as real numbers."""
    import numpy
    rows = []
    targets = []
    for f in bins:
        w = 2 * math.pi * f / 1024
        lags = numpy.arange(FIRST_LAG, FIRST_LAG + TAPS)
        rows.append(numpy.cos(w * lags))
        targets.append(1.0)
        rows.append(numpy.sin(w * lags))
        targets.append(0.0)
    if not rows:
        return numpy.zeros(TAPS)
    a = numpy.array(rows)
    b = numpy.array(targets)
    return a.T @ numpy.linalg.solve(a @ a.T, b)


# SCHEDULE OF ONE ANALYSIS
def pass_cycles(block_length, blocks):
    return SLOTS * 2 * STEP_CYCLES + blocks * (BEAT_CYCLES * block_length + EPILOGUE_CYCLES) + EVALUATE_CYCLES


def coarse_cycles():
    return COARSE_PASSES * pass_cycles(COARSE_LENGTH, COARSE_BLOCKS)


def fine_cycles(tone_count):
    return fine_passes(tone_count) * pass_cycles(FINE_LENGTH, 1)


def solve_cycles(tone_count):
    rows = 2 * tone_count
    projection = (TAPS + (TAPS + 1)) * STEP_CYCLES + DIVIDE_CYCLES
    row = ((TAPS + 1) + TAPS + TAPS) * STEP_CYCLES + DIVIDE_CYCLES
    return rows * row + projection * rows * (rows - 1) // 2 + TAPS * STEP_CYCLES


class Analysis:
    """Result and timing of one analysis, started in cycle `start`."""

    def __init__(self, samples, threshold, held, start):
        keys = coarse_keys(samples)
        self.peaks = pick_peaks(keys, threshold)
        self.bins = fine_bins(samples, self.peaks) if self.peaks else []
        self.differs = self.bins != held
        self.decide = start + coarse_cycles() + fine_cycles(len(self.peaks)) + DECIDE_CYCLES
        if self.differs:
            self.seeds = solve_seeds(self.bins)
            self.reseed_ready = self.decide + 1 + solve_cycles(len(self.bins))
        else:
            self.seeds = None
            self.reseed_ready = None


class Tracker:
    """Cycle model of rxeq_tracker at its ports.

    step() takes the inputs of one cycle and returns the outputs seen after
    the following clock edge.
    """

    def __init__(self):
        self.cycle = 0
        self.enable_q = False
        self.reseed = False
        self.r_valid_q = False
        self.r_even_q = 0
        self.r_odd_q = 0
        self.fill_count = 0
        self.fill_buffer = 0
        self.full = [False, False]
        self.analysed = 0
        self.buffers = [[0] * FINE_LENGTH, [0] * FINE_LENGTH]
        self.analysis = None
        self.held = []
        self.seeds = [0] * TAPS
        self.reseed_count = 0
        self.log = []

    def step(self, enable, threshold, pred_freeze, r_valid, r_even, r_odd):
        cycle = self.cycle
        init = enable and not self.enable_q
        analysis = self.analysis
        busy = analysis is not None
        fire = (busy and analysis.differs and cycle >= analysis.reseed_ready
                and not pred_freeze and not init)
        finish = busy and not analysis.differs and cycle == analysis.decide and not init
        start = not busy and (self.full[0] or self.full[1])

        self.enable_q = enable
        self.reseed = fire and enable
        if enable:
            self.update(init, fire, finish, start, threshold)
            self.r_valid_q = r_valid
            self.r_even_q = r_even
            self.r_odd_q = r_odd
        self.cycle += 1
        return self.reseed

    def update(self, init, fire, finish, start, threshold):
        if init:
            self.fill_count = 0
            self.full = [False, False]
            self.analysis = None
            return
        if fire:
            analysis = self.analysis
            self.held = list(analysis.bins)
            self.seeds = list(analysis.seeds)
            self.reseed_count = min(255, self.reseed_count + 1)
            self.fill_count = 0
            self.full = [False, False]
            self.analysis = None
            self.log.append(self.event(self.cycle + 1))
            return

        full = list(self.full)
        if not self.r_valid_q:
            self.fill_count = 0
        elif self.fill_count == 0:
            if not (full[0] and full[1]):
                self.fill_buffer = 1 if full[0] else 0
                self.store(0)
                self.fill_count = 1
        else:
            self.store(self.fill_count)
            if self.fill_count == FILL_PAIRS - 1:
                self.full[self.fill_buffer] = True
                self.fill_count = 0
            else:
                self.fill_count += 1

        if start:
            self.analysed = 1 if (full[1] and not full[0]) else 0
            samples = self.buffers[self.analysed]
            self.analysis = Analysis(samples, threshold, self.held, self.cycle)
        if finish:
            self.full[self.analysed] = False
            self.analysis = None

    def store(self, pair):
        buffer = self.buffers[self.fill_buffer]
        buffer[2 * pair] = self.r_even_q
        buffer[2 * pair + 1] = self.r_odd_q

    def event(self, cycle):
        bins = self.held + [0] * (MAX_TONES - len(self.held))
        return [cycle, len(self.held)] + bins + [s & 0x1fff for s in self.seeds] + [self.reseed_count]


# FIGURES FOR THE TRACKER NOTE
def tone_snapshot(amplitude, frequency_bins):
    """1,024 samples of a noise-free tone, frequency in fine bins."""
    step = 2 * math.pi * frequency_bins / FINE_LENGTH
    return [wrap(math.floor(amplitude * math.cos(step * n) + 0.5), 10) for n in range(FINE_LENGTH)]


def response(seeds, radians):
    return sum(s / 128 * complex(math.cos(radians * (FIRST_LAG + k)), -math.sin(radians * (FIRST_LAG + k)))
               for k, s in enumerate(seeds))


def signed13(value):
    return value - 8192 if value >= 4096 else value


def report():
    import numpy
    import random

    print("TABLE")
    worst = 0.0
    for angle in range(1024):
        cosine, sine = rotation(angle)
        exact = 2 * math.pi * angle / 1024
        worst = max(worst, abs(cosine - 65536 * math.cos(exact)), abs(sine - 65536 * math.sin(exact)))
    print("  rotation error, worst over 1,024 angles: %.2f LSB of Q1.16 (%.1e)" % (worst, worst / 65536))

    print("THRESHOLD KEY OF A 32 LSB TONE")
    for bins in (8 * 16, 8 * 16 + 8, 20 * 16, 20 * 16 + 8):
        keys = coarse_keys(tone_snapshot(32, bins))
        print("  fine bin %3d (coarse %5.1f): strongest coarse key %d" % (bins, bins / 16, max(keys)))

    print("SOLVE ACCURACY AGAINST DOUBLE PRECISION (seed LSB, rounding included)")
    error = [abs(solve_seeds([f])[k] - 128 * reference_seeds([f])[k]) for f in range(8, 505) for k in range(TAPS)]
    print("  one tone, every fine bin 8 to 504: worst %.2f" % max(error))
    generator = random.Random(7)
    for count in (2, 4):
        errors = []
        while len(errors) < 200:
            coarse = sorted(generator.sample(range(1, 32), count))
            if any(b - a < 2 for a, b in zip(coarse, coarse[1:])):
                continue
            bins = [16 * b + generator.randint(-8, 8) for b in coarse]
            reference = reference_seeds(bins)
            if numpy.max(numpy.abs(reference)) > 30:
                continue
            seeds = [signed13(s & 0x1FFF) for s in solve_seeds(bins)]
            errors.append(numpy.max(numpy.abs(numpy.array(seeds) - 128 * reference)))
        errors = numpy.array(errors)
        print("  %d tones, 200 random sets with seeds inside the range: median %.2f, 90th percentile %.2f, worst %.2f"
              % (count, numpy.median(errors), numpy.percentile(errors, 90), errors.max()))
    for bins in ([60, 179], [60, 179, 310, 424]):
        seeds = solve_seeds(bins)
        reference = reference_seeds(bins)
        print("  bins %s: worst %.2f, seeds %s" % (bins, numpy.max(numpy.abs(numpy.array(seeds) - 128 * reference)), seeds))

    print("RESPONSE AFTER A RESEED, |1 - H| at the tone")
    cases = [("fine bin 100", [100], [2 * math.pi * 100 / 1024]),
             ("half a fine bin off", [100], [2 * math.pi * 100.5 / 1024]),
             ("11.719 MHz", [40], [2 * math.pi * 11.719 / 300]),
             ("0.37 and 1.1 rad", [60, 179], [0.37, 1.1]),
             ("four tones", [60, 179, 310, 424], [0.37, 1.1, 1.9, 2.6])]
    for label, bins, tones in cases:
        seeds = solve_seeds(bins)
        residuals = ["%.1f dB" % (20 * math.log10(max(1e-9, abs(1 - response(seeds, w))))) for w in tones]
        noise = 16 / math.sqrt(12) * math.sqrt(sum((s / 128) ** 2 for s in seeds))
        print("  %s: %s, added quantization noise %.1f LSB rms" % (label, ", ".join(residuals), noise))

    print("SCHEDULE (cycles)")
    for count in range(MAX_TONES + 1):
        analysis = coarse_cycles() + fine_cycles(count) + DECIDE_CYCLES
        print("  %d tones: analysis %d, solve %d" % (count, analysis, solve_cycles(count)))


if __name__ == "__main__":
    report()
