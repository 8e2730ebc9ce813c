#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass
from pathlib import Path

# thread limits must be set before numpy loads its BLAS
os.environ.setdefault("OMP_NUM_THREADS", "4")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")

ROOT = Path(__file__).resolve().parents[1]
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

import numpy as np  # noqa: E402

from model import bss_model, capture, channelizer, correlator, decoder, make_cases  # noqa: E402

SHIFT_BITS = 4
MARGIN = 2
TONE_LEVEL = -8.0
TONE_SEED = 31
TONE_COUNT = 16
SUBCARRIER_SPACING = 6.144e6 / decoder.SIZE
SYNC_WINDOW = 100
STATION_FIELDS = make_cases.fields(1, 1, 17, 2, 45, 130)


@dataclass
class Row:
    group: str
    source: str
    slot: int
    ts: int
    forced: bool
    symbols: list
    station: bool

    def ratios(self):
        return [ratio(peak, runner) for peak, runner in self.symbols]


def ratio(peak_power, runner_up):
    # 0 / 0 fails at every shift, because the comparison is strict
    if runner_up == 0:
        return float("inf") if peak_power else 0.0
    return peak_power / runner_up


def ratio_text(peak_power, runner_up):
    if peak_power == runner_up == 0:
        return "0 / 0"
    value = ratio(peak_power, runner_up)
    return "inf" if value == float("inf") else f"{value:.3g}"


def judge(result, slot, ts, symbols=3):
    """peak_power and runner_up of symbols 1 .. symbols of a decode at ts, the check off."""
    streams = [stream[:, slot] for stream in (result.slot_i, result.slot_q, result.code_i, result.code_q)]
    decode = decoder.decode(*streams, ts, quality_shift=0, symbols=symbols + 1)
    return [(trace.peak_power, trace.runner_up) for trace in decode.symbols[1:]]


def fitting_symbols(result, ts, wanted=3):
    """Symbols whose samples the run holds."""
    count = 0
    for symbol in range(1, wanted + 1):
        if ts + decoder.SOURCE_OFFSET[symbol] + decoder.SOURCE_SAMPLES <= result.blocks:
            count = symbol
    return count


def syncs(result, slot):
    return [ts for _, kind, ts in result.outcomes[slot] if kind == "sync"]


def run_capture(stations, blocks, noise_db=-50.0, seed=21):
    real, imag, met = capture.build_capture(blocks * channelizer.BINS, stations, noise_db, seed)
    result = bss_model.run(real, imag, make_cases.coefficients(), spacing=4, quality_shift=0)
    return result, met


def nearest(found, nominal):
    """The sync that a bootstrap gave, or its nominal sync time when it gave none."""
    near = [ts for ts in found if abs(ts - nominal) <= SYNC_WINDOW]
    if near:
        return min(near, key=lambda ts: abs(ts - nominal)), False
    return int(round(nominal)), True


# every bootstrap of the test cases that carries signalling symbols
def case_stations():
    rows = []
    for name, builder in make_cases.BUILDERS.items():
        outcome = builder()
        case, result = outcome.case, outcome.result
        for transmitter in case.transmitters:
            if transmitter.bin not in case.bin_map:
                continue
            slot = case.bin_map.index(transmitter.bin)
            found = syncs(result, slot)
            for burst, start in zip(transmitter.bursts, outcome.starts[transmitter.name]):
                if not burst.words():
                    continue
                ts, forced = nearest(found, start + make_cases.SYNC_OFFSET)
                count = fitting_symbols(result, ts, len(burst.words()))
                if count == 0:
                    continue
                rows.append(Row("test case stations", f"{name} {transmitter.name}", slot, ts, forced,
                                judge(result, slot, ts, count), True))
    return rows


# a station with a tone 8 dB under it on one active subcarrier
def toned_stations():
    rows = []
    rng = np.random.default_rng(TONE_SEED)
    for subcarrier in rng.choice(np.r_[-749:0, 1:750], TONE_COUNT, replace=False).tolist():
        carrier = (subcarrier * SUBCARRIER_SPACING, TONE_LEVEL)
        station = capture.Station(5, -20.0, [(300, make_cases.bootstrap.pack_fields(STATION_FIELDS))],
                                  carrier=carrier)
        result, met = run_capture([station], 12600)
        ts, forced = nearest(syncs(result, 5), met[0][0] + make_cases.SYNC_OFFSET)
        rows.append(Row("station with an in-band tone", f"tone on subcarrier {subcarrier}", 5, ts, forced,
                        judge(result, 5, ts), True))
    return rows


def first_syncs(group, source, result, slot, count, forced_times):
    found = syncs(result, slot)
    times = [(ts, False) for ts in found[:count]] or [(ts, True) for ts in forced_times]
    return [Row(group, source, slot, ts, forced, judge(result, slot, ts, fitting_symbols(result, ts)), False)
            for ts, forced in times]


# a carrier alone in a slot, at three offsets and two levels
def carriers():
    rows = []
    for offset, level in ((0.25e6, -20.0), (-1.1e6, -20.0), (2.0e6, -32.0)):
        station = capture.Station(7, level, [], background_db=None, carrier=(offset, 0.0))
        result, _ = run_capture([station], 12000)
        rows += first_syncs("carrier", f"{offset / 1e6:+.2f} MHz at {level:.0f} dBFS", result, 7, 2,
                            [3000, 6000])
    return rows


# a constant capture, so bin 0 carries a constant and nothing else
def dc_offset():
    blocks = 12000
    real = np.full(blocks * channelizer.BINS, 24, dtype=np.int64)
    imag = np.full(blocks * channelizer.BINS, -10, dtype=np.int64)
    result = bss_model.run(real, imag, make_cases.coefficients(), spacing=4, quality_shift=0)
    return first_syncs("DC offset", "capture at 24 - 10j, no noise", result, 0, 2, [3000, 6000])


# thermal noise alone and frame stand-ins without bootstraps
def noise():
    rows = []
    stations = [capture.Station(bin, level, []) for bin, level in ((3, -14.0), (9, -20.0), (15, -26.0))]
    result, _ = run_capture(stations, 40000, seed=22)
    forced = list(range(3000, 33000, 5000))
    for slot, source in ((3, "frame stand-in at -14 dBFS"), (9, "frame stand-in at -20 dBFS"),
                         (15, "frame stand-in at -26 dBFS"), (22, "thermal noise alone")):
        rows += first_syncs("noise", source, result, slot, 6, forced)
    total = sum(len(syncs(result, slot)) for slot in range(correlator.SLOTS))
    return rows, total, result.blocks


# the slots beside a station at -14 dBFS with two bootstraps
def neighbours():
    words = make_cases.bootstrap.pack_fields(STATION_FIELDS)
    station = capture.Station(12, -14.0, [(300, words), (14000, words)])
    result, _ = run_capture([station], 27000, seed=23)
    rows = []
    for slot in (11, 13):
        rows += first_syncs("slot beside a station at -14 dBFS", f"bin {slot}", result, slot, 4,
                            [3300, 6300, 17000, 20000])
    return rows


def carrier_hold(quality_shift, spacing=5, blocks=40000):
    """Share of the time that a carrier alone holds the decoder, and its records."""
    station = capture.Station(7, -20.0, [], background_db=None, carrier=(0.25e6, 0.0))
    real, imag, _ = capture.build_capture(blocks * channelizer.BINS, [station], seed=24)
    result = bss_model.run(real, imag, make_cases.coefficients(), spacing=spacing, quality_shift=quality_shift)
    # from the first decode to the start of the last, so that fill does not count
    starts = [event.issued for event in result.events if event.kind == correlator.SYNC_DECODE]
    ends = [event.issued for event in result.events
            if event.kind in (correlator.DECODE_ABORT, correlator.DECODED)]
    busy = sum(end - start for start, end in zip(starts, ends) if end < starts[-1])
    found = syncs(result, 7)
    return busy / (starts[-1] - starts[0]), np.diff(found).mean(), result.events


def margins(rows, shift):
    passing = min(min(row.ratios()) for row in rows if row.station)
    failing = max(max(row.ratios()) for row in rows if not row.station)
    return passing / (1 << shift), (1 << shift) / failing if failing else float("inf")


def choose(rows):
    candidates = []
    for shift in range(1, 1 << SHIFT_BITS):
        above, below = margins(rows, shift)
        if above >= MARGIN and below >= MARGIN:
            candidates.append((min(above, below), shift))
    return max(candidates)[1] if candidates else None


def table(rows):
    header = ("input", "source", "slot", "ts", "symbol 1", "symbol 2", "symbol 3")
    lines = []
    for row in rows:
        texts = [ratio_text(*symbol) for symbol in row.symbols]
        texts += ["not held"] * (3 - len(texts))
        ts = f"{row.ts} (forced)" if row.forced else str(row.ts)
        lines.append((row.group, row.source, str(row.slot), ts, *texts))
    return make_cases.table(header, lines)


def summary(rows):
    header = ("input", "decodes", "symbols", "smallest ratio", "largest ratio", "must")
    lines = []
    for group in dict.fromkeys(row.group for row in rows):
        members = [row for row in rows if row.group == group]
        values = [value for row in members for value in row.ratios()]
        zeros = sum(1 for row in members for symbol in row.symbols if symbol == (0, 0))
        smallest = "0 / 0" if zeros else f"{min(values):.3g}"
        largest = "0 / 0" if zeros == len(values) else f"{max(values):.3g}"
        forced = sum(row.forced for row in members)
        decodes = f"{len(members)} ({forced} forced)" if forced else str(len(members))
        lines.append((group, decodes, str(len(values)), smallest, largest,
                      "pass" if members[0].station else "fail"))
    return make_cases.table(header, lines)


def main():
    parser = argparse.ArgumentParser(description="ratios peak_power / runner_up and the quality shift")
    parser.parse_args()

    rows = case_stations() + toned_stations() + carriers() + dc_offset()
    noise_rows, noise_syncs, noise_blocks = noise()
    rows += noise_rows + neighbours()
    print("\n".join(table(rows)))
    print()
    print("\n".join(summary(rows)))
    print()
    print(f"noise run: {noise_syncs} syncs on 24 slots in {noise_blocks} blocks")

    for shift in (0, decoder.QUALITY_RESET):
        share, period, events = carrier_hold(shift)
        kinds = sorted({correlator.EVENT_NAMES[event.kind] for event in events})
        print(f"carrier alone, spacing 5, quality_shift {shift}: syncs {period:.0f} samples apart, "
              f"decoder held {100 * share:.1f} % of the time, records {', '.join(kinds)}")

    passing = min(rows, key=lambda row: min(row.ratios()) if row.station else float("inf"))
    failing = max(rows, key=lambda row: max(row.ratios()) if not row.station else -1.0)
    print(f"smallest station ratio {min(passing.ratios()):.4g} ({passing.group}, {passing.source})")
    print(f"largest other ratio {max(failing.ratios()):.4g} ({failing.group}, {failing.source})")
    for shift in range(1, 1 << SHIFT_BITS):
        above, below = margins(rows, shift)
        print(f"quality_shift {shift:2d}: stations pass by {above:8.3g}, the others fail by {below:8.3g}")
    shift = choose(rows)
    if shift is None:
        print(f"no quality_shift passes the stations and fails the others by a factor of {MARGIN}")
        return 1
    print(f"chosen quality_shift {shift}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
