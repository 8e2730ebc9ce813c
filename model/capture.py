import numpy as np

from model import bootstrap

CAPTURE_RATE = 192e6
CHANNEL_RATE = 6e6
BINS = 32
DECIMATION = 32
CAPTURE_BITS = 10
CHANNEL_BITS = 12
BIN_SPACING = CAPTURE_RATE / BINS

# channel sample rate against bootstrap sample rate, and capture rate against both
CHANNEL_RATIO = (125, 128)
CAPTURE_RATIO = (125, 4)

# occupied bandwidth of the stand-in for the frame that follows a bootstrap
BACKGROUND_BANDWIDTH = 5.833e6


def bin_frequency(k):
    # bins 16 to 31 are negative frequencies
    k = int(k) % BINS
    return (k if k < BINS // 2 else k - BINS) * BIN_SPACING


def resample(signal, up, down, delay=0.0):
    # band-limited resampling on the FFT grid, circular over the whole signal
    length = len(signal)
    if (length * up) % down:
        raise ValueError("length times up must be a multiple of down")
    out_length = length * up // down
    spectrum = np.fft.fft(signal)
    spectrum *= np.exp(-2j * np.pi * np.fft.fftfreq(length) * delay)

    kept = min(length, out_length) // 2
    resampled = np.zeros(out_length, dtype=complex)
    resampled[:kept] = spectrum[:kept]
    resampled[out_length - kept + 1:] = spectrum[length - kept + 1:]
    return np.fft.ifft(resampled) * (out_length / length)


def background(length, rng, power=1.0):
    spectrum = rng.standard_normal(length) + 1j * rng.standard_normal(length)
    frequency = np.fft.fftfreq(length) * bootstrap.SAMPLE_RATE
    spectrum[np.abs(frequency) > BACKGROUND_BANDWIDTH / 2] = 0
    signal = np.fft.ifft(spectrum)
    return signal * np.sqrt(power / np.mean(np.abs(signal) ** 2))


def station_waveform(length, bootstraps, rng, background_db=0.0, minor_version=0):
    # the frame stand-in stops while a bootstrap is sent, as on air
    signal = np.zeros(length, dtype=complex)
    if background_db is not None:
        signal += background(length, rng, 10 ** (background_db / 10))
    for start, words in bootstraps:
        burst = bootstrap.generate(words, minor_version)
        stop = start + len(burst)
        if start < 0 or stop > length:
            raise ValueError("bootstrap does not fit in the waveform")
        signal[start:stop] = burst
    return signal


def propagate(signal, echo=None, carrier=None, origin=0):
    """A station's signal as received, at the bootstrap sample rate.

    echo is (delay in samples, gain in dB, Doppler shift in Hz, phase at
    sample origin) of a second path, and carrier (offset in Hz, level in dB)
    a tone beside the station, both relative to the direct path.
    """
    received = np.array(signal, dtype=complex)
    time = (np.arange(len(received)) - origin) / bootstrap.SAMPLE_RATE
    if echo is not None:
        delay, gain_db, doppler, phase = echo
        path = 10 ** (gain_db / 20) * np.exp(1j * (2 * np.pi * doppler * time + phase))
        received[delay:] += path[delay:] * signal[:len(signal) - delay]
    if carrier is not None:
        offset, level_db = carrier
        received += 10 ** (level_db / 20) * np.exp(2j * np.pi * offset * time)
    return received


def place(times, ratio):
    # the first time is met exactly, later ones to within half a 6.144 Msps sample
    up, down = ratio
    exact = [time * down / up for time in times]
    delay = exact[0] - np.floor(exact[0]) if exact else 0.0
    starts = [int(np.round(value - delay)) for value in exact]
    met = [(start + delay) * up / down for start in starts]
    return starts, delay, met


def quantize(signal, bits):
    limit = 1 << (bits - 1)
    real = np.clip(np.round(signal.real), -limit, limit - 1).astype(np.int32)
    imag = np.clip(np.round(signal.imag), -limit, limit - 1).astype(np.int32)
    return real, imag


def amplitude(level_db, bits):
    # 0 dBFS is the rms of a complex tone that just reaches full scale
    return (1 << (bits - 1)) * 10 ** (level_db / 20)


def build_channel(length, bootstraps, level_db=-20.0, background_db=0.0, noise_db=-60.0,
                  minor_version=0, seed=1, bits=CHANNEL_BITS):
    """One 6 Msps channel of 12-bit samples carrying one station.

    bootstraps holds (start time in channel samples, symbol words) pairs.
    Returns I, Q and the start times met.
    """
    rng = np.random.default_rng(seed)
    up, down = CHANNEL_RATIO
    times = [time for time, _ in bootstraps]
    starts, delay, met = place(times, CHANNEL_RATIO)

    source_length = -(-length * down // up)
    source_length += (-source_length) % down
    bursts = [(start, words) for start, (_, words) in zip(starts, bootstraps)]
    source = station_waveform(source_length, bursts, rng, background_db, minor_version)
    signal = resample(source, up, down, delay)[:length]

    signal *= amplitude(level_db, bits)
    noise = rng.standard_normal(length) + 1j * rng.standard_normal(length)
    signal += noise * amplitude(noise_db, bits) / np.sqrt(2)
    real, imag = quantize(signal, bits)
    return real, imag, met


class Station:
    def __init__(self, frequency_bin, level_db, bootstraps, background_db=0.0, minor_version=0,
                 echo=None, carrier=None):
        self.frequency_bin = frequency_bin
        self.level_db = level_db
        self.bootstraps = list(bootstraps)
        self.background_db = background_db
        self.minor_version = minor_version
        self.echo = echo
        self.carrier = carrier


def build_capture(length, stations, noise_db=-50.0, seed=1):
    """A 192 Msps capture of 10-bit samples.

    Each station sits at the centre of its bin and carries (start time in
    channel samples, symbol words) bootstraps. A bootstrap at channel time t
    starts at capture sample 32 t. level_db is the bootstrap power in dBFS and
    background_db the frame stand-in against it (None for no frame). noise_db
    is the thermal noise over the whole capture band, so each channel sees it
    15 dB lower. A station may also have an echo and a carrier beside it (see
    propagate), timed from its first bootstrap. Returns I, Q and, for each station, the start times met in
    channel samples.
    """
    rng = np.random.default_rng(seed)
    up, down = CAPTURE_RATIO
    source_length = -(-length * down // up)
    source_length += (-source_length) % down
    sample = np.arange(length)

    signal = np.zeros(length, dtype=complex)
    met_times = []
    for station in stations:
        capture_times = [DECIMATION * time for time, _ in station.bootstraps]
        starts, delay, met = place(capture_times, CAPTURE_RATIO)
        bursts = [(start, words) for start, (_, words) in zip(starts, station.bootstraps)]
        source = station_waveform(source_length, bursts, rng, station.background_db,
                                  station.minor_version)
        source = propagate(source, station.echo, station.carrier, starts[0] if starts else 0)
        waveform = resample(source, up, down, delay)[:length]

        # bin centres are whole cycles per 32 samples, so the mixer repeats exactly
        cycles = int(round(bin_frequency(station.frequency_bin) / BIN_SPACING))
        mixer = np.exp(2j * np.pi * cycles * (sample % BINS) / BINS)
        signal += waveform * mixer * amplitude(station.level_db, CAPTURE_BITS)
        met_times.append([time / DECIMATION for time in met])

    noise = rng.standard_normal(length) + 1j * rng.standard_normal(length)
    signal += noise * amplitude(noise_db, CAPTURE_BITS) / np.sqrt(2)
    real, imag = quantize(signal, CAPTURE_BITS)
    return real, imag, met_times


def write_hex(path, real, imag, bits=CAPTURE_BITS):
    # one word a line, I in the upper half
    mask = (1 << bits) - 1
    digits = -(-2 * bits // 4)
    words = ((np.asarray(real) & mask) << bits) | (np.asarray(imag) & mask)
    with open(path, "w") as handle:
        handle.writelines(f"{int(word):0{digits}x}\n" for word in words)
