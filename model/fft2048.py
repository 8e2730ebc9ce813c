"""Bit-exact model of the decoder's 2048-point FFT with block floating point."""

import math

SIZE = 2048
LOG_SIZE = 11
HALF = SIZE // 2
QUARTER = SIZE // 4
COMPONENT_BITS = 19
INPUT_LIMIT = 1 << 16
TWIDDLE_BITS = 16
ROUND_PRODUCT = 1 << (TWIDDLE_BITS - 1)
MAX_SHIFT = 3


def round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def sine_table():
    """Quarter wave of sin(2*pi*i/2048) in Q16, i = 0..512."""
    return [round_away((1 << TWIDDLE_BITS) * math.sin(2 * math.pi * i / SIZE))
            for i in range(QUARTER + 1)]


SINE = sine_table()


def twiddle(exponent, inverse):
    """Twiddle exp(-+j*2*pi*exponent/2048) for exponent 0..1023, in Q16."""
    if not 0 <= exponent < HALF:
        raise ValueError(f"twiddle exponent out of range: {exponent}")
    if exponent <= QUARTER:
        cosine = SINE[QUARTER - exponent]
        sine = SINE[exponent]
    else:
        cosine = -SINE[exponent - QUARTER]
        sine = SINE[HALF - exponent]
    return cosine, (sine if inverse else -sine)


def rotate(value, exponent, inverse):
    real, imag = value
    w_real, w_imag = twiddle(exponent, inverse)
    out_real = (real * w_real - imag * w_imag + ROUND_PRODUCT) >> TWIDDLE_BITS
    out_imag = (real * w_imag + imag * w_real + ROUND_PRODUCT) >> TWIDDLE_BITS
    return out_real, out_imag


def scale(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    return tuple((component + half) >> shift for component in value)


def choose_shift(peak):
    """Smallest shift that brings a magnitude of up to peak below 2^16."""
    shift = 0
    while shift < MAX_SHIFT and peak >= (INPUT_LIMIT << shift):
        shift += 1
    return shift


def bit_reverse(index, bits=LOG_SIZE):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def pass_order(inverse):
    """Position of the butterfly distance bit, pass by pass."""
    return list(range(LOG_SIZE)) if inverse else list(range(LOG_SIZE - 1, -1, -1))


def transform(block, inverse=False, trace=None, rotate=rotate):
    """Transform 2048 (real, imag) integer pairs in memory order.

    Returns the new block and the exponent (the total right shift). trace,
    if given, is a list that receives the shift of every pass. rotate is the
    butterfly's complex product by a twiddle.
    """
    if len(block) != SIZE:
        raise ValueError(f"block must hold {SIZE} words")
    data = [(int(real), int(imag)) for real, imag in block]
    for real, imag in data:
        if abs(real) >= INPUT_LIMIT or abs(imag) >= INPUT_LIMIT:
            raise ValueError("input component magnitude must be below 2^16")
    shift = 0
    exponent = 0
    order = pass_order(inverse)
    for number, position in enumerate(order):
        span = 1 << position
        peak = 0
        if trace is not None:
            trace.append(shift)
        for butterfly in range(HALF):
            low = butterfly & (span - 1)
            top_index = ((butterfly >> position) << (position + 1)) | low
            bottom_index = top_index | span
            angle = low << (LOG_SIZE - 1 - position)
            a_real, a_imag = scale(data[top_index], shift)
            b_real, b_imag = scale(data[bottom_index], shift)
            if inverse:
                t_real, t_imag = rotate((b_real, b_imag), angle, inverse)
                top = (a_real + t_real, a_imag + t_imag)
                bottom = (a_real - t_real, a_imag - t_imag)
            else:
                top = (a_real + b_real, a_imag + b_imag)
                bottom = rotate((a_real - b_real, a_imag - b_imag), angle, inverse)
            data[top_index] = top
            data[bottom_index] = bottom
            for component in top + bottom:
                peak |= abs(component)
        if number + 1 < len(order):
            shift = choose_shift(peak)
            exponent += shift
    limit = 1 << (COMPONENT_BITS - 1)
    for real, imag in data:
        if not (-limit <= real < limit and -limit <= imag < limit):
            raise OverflowError("output does not fit 19 bits")
    return data, exponent


def forward_fft(samples):
    """Forward transform of natural-order samples, result in bit-reversed order."""
    return transform(samples, inverse=False)


def inverse_fft(spectrum):
    """Inverse transform of a bit-reversed spectrum, result in natural order."""
    return transform(spectrum, inverse=True)


def pack_word(value, flag=0):
    mask = (1 << COMPONENT_BITS) - 1
    real, imag = value
    return ((flag & 1) << (2 * COMPONENT_BITS)) | ((real & mask) << COMPONENT_BITS) | (imag & mask)


def unpack_word(word):
    mask = (1 << COMPONENT_BITS) - 1
    sign = 1 << (COMPONENT_BITS - 1)

    def signed(field):
        return (field ^ sign) - sign

    flag = (word >> (2 * COMPONENT_BITS)) & 1
    return (signed((word >> COMPONENT_BITS) & mask), signed(word & mask)), flag


def transform_words(words, inverse=False):
    """Transform 39-bit memory words; every word keeps its flag bit."""
    values = []
    flags = []
    for word in words:
        value, flag = unpack_word(word)
        values.append(value)
        flags.append(flag)
    result, exponent = transform(values, inverse)
    return [pack_word(value, flag) for value, flag in zip(result, flags)], exponent
