import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import bootstrap, capture, correlator, decoder, fft2048  # noqa: E402
from tests.decoder_faults import FAULTS  # noqa: E402

FIELD_LIMITS = {"ea_wake_up_1": 2, "min_time_to_next": 32, "system_bandwidth": 4,
                "ea_wake_up_2": 2, "bsr_coefficient": 128, "preamble_structure": 256}

KINDS = ("station", "tone", "echo", "carrier", "dc", "noise")

# the in-band tone sits on active subcarrier 300, 3 kHz apart at 6.144 Msps
TONE_SUBCARRIER = 300
CARRIER_HZ = 21e3
DC_LEVEL = (412, -263)

SHIFTS = 16


def history_codes(real, imag):
    # gain and 3-bit codes of the correlator, one slot from its reset
    code_i, code_q = correlator.codes(real, imag)
    return code_i, code_q


def verdicts(trace):
    # bit s: the symbol passes with quality_shift s
    return sum(1 << shift for shift in range(SHIFTS) if decoder.passes(trace.peak_power, trace.runner_up, shift))


def echoed_channel(length, start, words, level, seed, echo_db):
    # a second path exactly one guard (6.144 Msps samples) late puts code peaks at the guard's edge
    rng = np.random.default_rng(seed)
    up, down = capture.CHANNEL_RATIO
    starts, delay, _ = capture.place([start], capture.CHANNEL_RATIO)
    source_length = -(-length * down // up)
    source_length += (-source_length) % down
    source = capture.station_waveform(source_length, [(starts[0], words)], rng)
    source = capture.propagate(source, echo=(decoder.QUALITY_GUARD, echo_db, 0.0, 0.0))
    signal = capture.resample(source, up, down, delay)[:length] * capture.amplitude(level, capture.CHANNEL_BITS)
    noise = rng.standard_normal(length) + 1j * rng.standard_normal(length)
    signal += noise * capture.amplitude(-60.0, capture.CHANNEL_BITS) / np.sqrt(2)
    return capture.quantize(signal, capture.CHANNEL_BITS)


def segment(kind, length, start, words, level, seed, tone_db, echo_db):
    """One slot's samples, a bootstrap from start for a station."""
    time = np.arange(length)
    if kind == "echo":
        return echoed_channel(length, start, words, level, seed, echo_db)
    if kind in ("station", "tone"):
        real, imag, _ = capture.build_channel(length, [(start, words)], level_db=level, seed=seed)
        if kind == "station":
            return real, imag
        signal = real + 1j * imag
        tone = capture.amplitude(level + tone_db, capture.CHANNEL_BITS)
        signal = signal + tone * np.exp(2j * np.pi * TONE_SUBCARRIER * bootstrap.SAMPLE_RATE / fft2048.SIZE
                                        / capture.CHANNEL_RATE * time)
        return capture.quantize(signal, capture.CHANNEL_BITS)
    if kind == "carrier":
        signal = capture.amplitude(level, capture.CHANNEL_BITS) * np.exp(
            2j * np.pi * CARRIER_HZ / capture.CHANNEL_RATE * time + 0.7)
        return capture.quantize(signal, capture.CHANNEL_BITS)
    if kind == "dc":
        return np.full(length, DC_LEVEL[0]), np.full(length, DC_LEVEL[1])
    rng = np.random.default_rng(seed)
    noise = (rng.standard_normal(length) + 1j * rng.standard_normal(length)) / np.sqrt(2)
    return capture.quantize(noise * capture.amplitude(level, capture.CHANNEL_BITS), capture.CHANNEL_BITS)


def packed(values, flags=None):
    flags = flags or [0] * len(values)
    return [fft2048.pack_word(value, flag) for value, flag in zip(values, flags)]


def write_image(path, words):
    with open(path, "w") as handle:
        handle.writelines(f"{word:010x}\n" for word in words)


# words that the bench must not compare carry bit 39
IGNORED = 1 << 39


def write_decode(folder, index, result):
    for symbol, trace in enumerate(result.symbols):
        write_image(os.path.join(folder, f"farrow{index}{symbol}.hex"),
                    [word & ((1 << 38) - 1) for word in packed(trace.interpolated)])
        write_image(os.path.join(folder, f"forward{index}{symbol}.hex"), packed(trace.spectrum))
        active = set()
        for chip in range(decoder.HALF_WIDTH):
            active.update(fft2048.bit_reverse(k) for k in decoder.subcarrier_bins(chip))
        previous = [fft2048.pack_word(value, flag) if address in active else IGNORED
                    for address, (value, flag) in enumerate(trace.previous)]
        write_image(os.path.join(folder, f"prev{index}{symbol}.hex"), previous)
        if symbol > 0:
            write_image(os.path.join(folder, f"cross{index}{symbol}.hex"), packed(trace.cross))
            write_image(os.path.join(folder, f"inverse{index}{symbol}.hex"), packed(trace.correlation))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--positions", type=int, nargs=2, default=(0, 41),
                        help="word position of ts - 2492 for the two bootstraps")
    parser.add_argument("--levels", type=float, nargs=2, default=(-20.0, -32.0))
    parser.add_argument("--error", type=int, default=0, help="offset of ts from the nominal sync peak")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="model a datapath fault, which the bench must find")
    parser.add_argument("--kinds", choices=KINDS, nargs=2, default=("station", "station"),
                        help="signal in the slot around each decode")
    parser.add_argument("--tone", type=float, default=-8.0, help="level of the in-band tone against the station, dB")
    parser.add_argument("--echo", type=float, default=-6.0, help="level of the late path against the station, dB")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    sent = []
    for _ in range(2):
        values = {name: int(rng.integers(limit)) for name, limit in FIELD_LIMITS.items()}
        sent.append(bootstrap.pack_fields(values))

    # sync peaks with ts - 2492 at the asked word positions, far enough apart for two decodes
    times = []
    ts = 3000 + 42 * 64
    for position in args.positions:
        ts += (position - (ts - 2492) % 42) % 42
        times.append(ts)
        ts += 12200
    length = times[-1] + 10000

    real = np.zeros(length, dtype=np.int64)
    imag = np.zeros(length, dtype=np.int64)
    for index, (ts, words, level, kind) in enumerate(zip(times, sent, args.levels, args.kinds)):
        lower = 0 if index == 0 else times[index - 1] + 9100
        upper = length if index == len(times) - 1 else ts + 9100
        start = ts + 1 - 3000 + rng.uniform(-0.4, 0.4)
        part_i, part_q = segment(kind, length, start, words, level, args.seed + index, args.tone,
                                 args.echo)
        real[lower:upper] = part_i[lower:upper]
        imag[lower:upper] = part_q[lower:upper]
    code_i, code_q = history_codes(real, imag)
    codes = ((code_i & 7) << 3) | (code_q & 7)
    arithmetic = FAULTS[args.fault] if args.fault else decoder.EXACT

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stream.hex"), "w") as handle:
        handle.writelines(f"{((int(i) & 0xFFF) << 12) | (int(q) & 0xFFF):06x}\n" for i, q in zip(real, imag))
    with open(os.path.join(args.out, "codes.hex"), "w") as handle:
        handle.writelines(f"{int(c):02x}\n" for c in codes)

    params = []
    searches = []
    qualities = []
    for index, (ts, words) in enumerate(zip(times, sent)):
        ts += args.error
        result = decoder.decode(real, imag, code_i, code_q, ts, arithmetic)
        print(f"ts {ts} position {(ts - 2492) % 42} sent {' '.join(f'{w:02x}' for w in words)} "
              f"model {' '.join(f'{w:02x}' for w in result.words)}")
        params += [ts, result.bits]
        searches += [(trace.spectrum_shift << 16) | (trace.search_shift << 12) | trace.peak
                     for trace in result.symbols]
        qualities.append(0)
        for symbol, trace in enumerate(result.symbols[1:], start=1):
            mask = verdicts(trace)
            qualities.append((mask << 64) | (trace.peak_power << 32) | trace.runner_up)
            print(f"  symbol {symbol} peak {trace.peak} power {trace.peak_power} runner-up {trace.runner_up} "
                  f"ratio {trace.peak_power / max(trace.runner_up, 1):.2f} passes with shifts up to "
                  f"{(mask + 1).bit_length() - 2}")
        write_decode(args.out, index, result)
    params.append(length)
    with open(os.path.join(args.out, "params.hex"), "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in params)
    with open(os.path.join(args.out, "search.hex"), "w") as handle:
        handle.writelines(f"{value:05x}\n" for value in searches)
    with open(os.path.join(args.out, "quality.hex"), "w") as handle:
        handle.writelines(f"{value:020x}\n" for value in qualities)


if __name__ == "__main__":
    main()
