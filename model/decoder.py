"""Bit-exact model of the decoder: interpolator, transforms, cross spectrum and peak search."""

from dataclasses import dataclass, field

from model import fft2048

SIZE = fft2048.SIZE
STEP = 125
MU_BITS = 7
SYMBOLS = 4
SOURCE_SAMPLES = 2003
HISTORY_SCALE = 256
FIRST_PHASE = (104, 0, 0, 0)
SOURCE_OFFSET = (-2493, 1000, 4000, 7000)

HALF_WIDTH = 749
PN_SEED = 0x019D
ROUND_CROSS = 1 << 14
LIMIT = (1 << 15) - 1
LEAD_FLOOR = 11

QUALITY_GUARD = 520
QUALITY_RESET = 3


def wrap(value, bits):
    """Two's complement value of the low bits of an integer."""
    mask = (1 << bits) - 1
    value &= mask
    return value - (1 << bits) if value >> (bits - 1) else value


def pn_chips(count, seed=PN_SEED):
    register = seed
    chips = []
    for _ in range(count):
        chips.append(register & 1)
        feedback = (register ^ (register >> 1) ^ (register >> 14) ^ (register >> 15)) & 1
        register = (register >> 1) | (feedback << 15)
    return chips


def gray_word(peak):
    shift = (-peak) % SIZE
    index = shift >> 3
    return index ^ (index >> 1)


class Arithmetic:
    """The datapath operations of the decoder; a subclass may change one of them."""

    # quarter-wave sine table, zero past a quarter turn
    def table(self, index):
        return fft2048.SINE[index] if index <= SIZE // 4 else 0

    # one horner step: a product by mu in three slices, the next coefficient and rounding
    def horner(self, factor, mu, coefficient, last):
        low = wrap(factor * (mu & 3), 21)
        middle = wrap(factor * ((mu >> 2) & 3), 21)
        high = wrap(factor * (mu >> 4), 22)
        total = self.horner_sum(low, middle, high, coefficient, last)
        return wrap(total >> 6, 19) if last else wrap(total >> 7, 18)

    def horner_sum(self, low, middle, high, coefficient, last):
        return wrap(low + (middle << 2) + (high << 4) + (coefficient << 7) + (32 if last else 64), 27)

    # first product plus rounding, then the second, in a 36-bit accumulator
    def accumulate(self, first, second):
        partial = wrap((1 << 15) + first, 36)
        total = wrap(self.partial(partial) + second, 36)
        return wrap(total >> 16, 19)

    def partial(self, value):
        return value

    def rotate(self, value, angle, inverse):
        real, imag = value
        low = angle & 511
        negative = angle >> 9
        if negative:
            cosine, sine = self.table(low), self.table(512 - low)
        else:
            cosine, sine = self.table(512 - low), self.table(low)
        cosine_sign = -1 if negative else 1
        sine_sign = -1 if inverse else 1
        out_real = self.accumulate(cosine_sign * cosine * real, sine_sign * sine * imag)
        out_imag = self.accumulate(-sine_sign * sine * real, cosine_sign * cosine * imag)
        return out_real, out_imag

    # X conj(P): the real part rounds the sum, the imaginary part the difference
    def cross(self, x, p):
        real = self.cross_sum(x[0] * p[0], x[1] * p[1])
        imag = wrap((x[1] * p[0] - x[0] * p[1] + ROUND_CROSS) >> 15, 17)
        return real, imag

    def cross_sum(self, left, right):
        return wrap((left + right + ROUND_CROSS) >> 15, 17)


EXACT = Arithmetic()


def interpolate(samples, phase, arithmetic=EXACT):
    """2048 outputs at positions 1 + (phase + 125 j) / 128 of the samples, 12 times the sample."""
    outputs = []
    base = 1
    mu = phase
    for _ in range(SIZE):
        earlier, current, following, latest = samples[base - 1:base + 3]
        outer = latest - earlier
        inner = current - following
        curve = earlier + following - 2 * current
        c3 = wrap(outer + 3 * inner, 16)
        c2 = wrap(3 * curve, 16)
        c1 = wrap(6 * following - 2 * earlier - (3 * current + latest), 16)
        centre = 6 * current
        value = arithmetic.horner(c3, mu, c2, False)
        value = arithmetic.horner(value, mu, c1, False)
        outputs.append(arithmetic.horner(value, mu, centre, True))
        mu += STEP
        if mu >= 1 << MU_BITS:
            mu -= 1 << MU_BITS
            base += 1
    return outputs


def normalising_shift(values):
    """Shift that brings the largest component of a transform output to 2^14 .. 2^15."""
    magnitude = 0
    for real, imag in values:
        for component in (real, imag):
            # ones' complement, so -2^k counts as 2^k - 1
            magnitude |= (component ^ -1 if component < 0 else component) & ((1 << 18) - 1)
    lead = magnitude.bit_length() - 1
    return max(0, lead - LEAD_FLOOR)


def limit(component, shift):
    rounded = (((component << 4) >> shift) + 1) >> 1
    return max(-LIMIT, min(LIMIT, rounded))


def subcarrier_bins(chip):
    return ((HALF_WIDTH - chip), SIZE - (HALF_WIDTH - chip))


@dataclass
class SymbolTrace:
    samples: list
    interpolated: list
    spectrum: list
    spectrum_exponent: int
    spectrum_shift: int
    previous: list
    cross: list = None
    correlation: list = None
    correlation_exponent: int = 0
    search_shift: int = 0
    peak: int = 0
    word: int = 0
    peak_power: int = 0
    runner_up: int = 0


@dataclass
class Decode:
    words: list
    symbols: list = field(default_factory=list)
    failed: int = 0

    @property
    def bits(self):
        return (self.words[0] << 16) | (self.words[1] << 8) | self.words[2]


def source(channel_i, channel_q, code_i, code_q, sync_time, symbol):
    """The 2003 samples that the interpolator takes for one symbol."""
    first = sync_time + SOURCE_OFFSET[symbol]
    times = range(first, first + SOURCE_SAMPLES)
    if symbol == 0:
        # the 3-bit history, zero where it was cleared
        return [(int(code_i[t]) * HISTORY_SCALE, int(code_q[t]) * HISTORY_SCALE) if t >= 0 else (0, 0)
                for t in times]
    return [(int(channel_i[t]), int(channel_q[t])) for t in times]


def guarded(index, peak):
    distance = (index - peak) % SIZE
    return min(distance, SIZE - distance) <= QUALITY_GUARD


def runner_up(values, peak):
    """Largest power outside the guard around the peak, 0 when all are 0."""
    return max(power for index, power in enumerate(values) if not guarded(index, peak))


def passes(peak_power, runner_up, quality_shift):
    return quality_shift == 0 or peak_power > runner_up << quality_shift


def decode(channel_i, channel_q, code_i, code_q, sync_time, arithmetic=EXACT, quality_shift=0,
           symbols=SYMBOLS):
    """Record bits of a decode that starts at sync time ts, with every intermediate value.

    The decode stops after the first symbol that fails the quality check, or
    after the given number of symbols (symbol 0 included).
    """
    chips = pn_chips(SYMBOLS * HALF_WIDTH)
    previous = [(0, 0)] * SIZE
    previous_flags = [0] * SIZE
    traces = []
    failed = 0
    for symbol in range(symbols):
        samples = source(channel_i, channel_q, code_i, code_q, sync_time, symbol)
        real = interpolate([i for i, _ in samples], FIRST_PHASE[symbol], arithmetic)
        imag = interpolate([q for _, q in samples], FIRST_PHASE[symbol], arithmetic)
        interpolated = list(zip(real, imag))

        spectrum, exponent = fft2048.transform(interpolated, rotate=arithmetic.rotate)
        shift = normalising_shift(spectrum)

        # active subcarriers only, in the memory's bit-reversed order
        current = [(0, 0)] * SIZE
        flags = [0] * SIZE
        cross = [(0, 0)] * SIZE
        for chip in range(HALF_WIDTH):
            sign = chips[symbol * HALF_WIDTH + chip]
            for subcarrier in subcarrier_bins(chip):
                address = fft2048.bit_reverse(subcarrier)
                real_part, imag_part = spectrum[address]
                x = (limit(real_part, shift), limit(imag_part, shift))
                current[address] = x
                flags[address] = sign
                if symbol > 0:
                    p = previous[address]
                    if sign ^ previous_flags[address]:
                        p = (-p[0], -p[1])
                    cross[address] = arithmetic.cross(x, p)

        trace = SymbolTrace(samples, interpolated, spectrum, exponent, shift,
                            [(value, flag) for value, flag in zip(current, flags)])
        if symbol > 0:
            correlation, inverse_exponent = fft2048.transform(cross, inverse=True, rotate=arithmetic.rotate)
            search_shift = normalising_shift(correlation)
            values = []
            best = -1
            peak = 0
            for index, (real_part, imag_part) in enumerate(correlation):
                x_re = limit(real_part, search_shift)
                x_im = limit(imag_part, search_shift)
                power = x_re * x_re + x_im * x_im
                values.append(power)
                if power > best:
                    best, peak = power, index
            trace.cross = cross
            trace.correlation = correlation
            trace.correlation_exponent = inverse_exponent
            trace.search_shift = search_shift
            trace.peak = peak
            trace.word = gray_word(peak)

            # second pass over the same powers
            trace.peak_power = best
            trace.runner_up = runner_up(values, peak)
        traces.append(trace)
        previous, previous_flags = current, flags
        if symbol > 0 and not passes(trace.peak_power, trace.runner_up, quality_shift):
            failed = symbol
            break
    return Decode([trace.word for trace in traces[1:]], traces, failed)


def powers(trace):
    """Search powers of one symbol's correlation, as the peak search compares them."""
    result = []
    for real_part, imag_part in trace.correlation:
        x_re = limit(real_part, trace.search_shift)
        x_im = limit(imag_part, trace.search_shift)
        result.append(x_re * x_re + x_im * x_im)
    return result


def margin(trace):
    """Lead of the peak over the largest power in another code group: (runner-up index, lead)."""
    values = powers(trace)
    group = gray_word(trace.peak)
    best = max((power, -index) for index, power in enumerate(values) if gray_word(index) != group)
    return -best[1], values[trace.peak] - best[0]
