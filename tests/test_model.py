import os
import sys
from pathlib import Path

# thread limits must be set before numpy loads its BLAS
os.environ.setdefault("OMP_NUM_THREADS", "4")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import numpy as np  # noqa: E402
import pytest  # noqa: E402

from model import bootstrap, bss_model, capture, channelizer, correlator, decoder, fft2048, pfb_design  # noqa: E402
from model.correlator import (CONFIRM_FAIL, DECODE_ABORT, DECODED, PENDING_DROP,  # noqa: E402
                              SYNC_DECODE, SYNC_PENDING)
from tests.decoder_faults import FAULTS  # noqa: E402

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"


@pytest.fixture(scope="module")
def coefficients():
    return channelizer.coefficient_words(pfb_design.quantize(pfb_design.design()))


def fft_as_written(values):
    # the specification's loop, one complex integer at a time
    a = [(int(value.real), int(value.imag)) for value in values]
    for stage in range(5):
        span = 16 >> stage
        for i in range(32):
            if i & span:
                continue
            j = i + span
            top = (a[i][0] + a[j][0], a[i][1] + a[j][1])
            bottom = (a[i][0] - a[j][0], a[i][1] - a[j][1])
            exponent = (i % span) << stage
            wr = int(channelizer.round_away(16384 * np.cos(2 * np.pi * exponent / 32)))
            wi = int(channelizer.round_away(-16384 * np.sin(2 * np.pi * exponent / 32)))
            a[i] = top
            a[j] = ((bottom[0] * wr - bottom[1] * wi + 8192) >> 14,
                    (bottom[0] * wi + bottom[1] * wr + 8192) >> 14)
    return [a[int(f"{k:05b}"[::-1], 2)] for k in range(32)]


def test_fft_matches_the_written_algorithm():
    rng = np.random.default_rng(1)
    values = rng.integers(-(1 << 19), 1 << 19, (20, 32)) + 1j * rng.integers(-(1 << 19), 1 << 19, (20, 32))
    real, imag = channelizer.fft32(values.real.astype(np.int64), values.imag.astype(np.int64))
    for row in range(len(values)):
        assert list(zip(real[row].tolist(), imag[row].tolist())) == fft_as_written(values[row])


def test_fft_against_numpy():
    rng = np.random.default_rng(2)
    values = rng.integers(-(1 << 19), 1 << 19, (200, 32)) + 1j * rng.integers(-(1 << 19), 1 << 19, (200, 32))
    real, imag = channelizer.fft32(values.real.astype(np.int64), values.imag.astype(np.int64))
    error = np.abs(real + 1j * imag - np.fft.fft(values, axis=1))

    # twiddles of 14 bits leave about 1e-5 of the largest output, plus half an lsb a stage
    assert error.max() < 2e-5 * np.abs(values).max() * 32 + 3
    assert np.array_equal(channelizer.BIT_REVERSE[channelizer.BIT_REVERSE], np.arange(32))


def test_twiddle_exact_points():
    assert (channelizer.TWIDDLE_RE[0], channelizer.TWIDDLE_IM[0]) == (16384, 0)
    assert (channelizer.TWIDDLE_RE[8], channelizer.TWIDDLE_IM[8]) == (0, -16384)
    assert channelizer.TWIDDLE_RE[4] == 11585
    assert channelizer.TWIDDLE_IM[4] == -11585


def test_branch_outputs_against_the_sum(coefficients):
    rng = np.random.default_rng(3)
    samples = rng.integers(-512, 512, 32 * 30)
    sums = channelizer.branch_outputs(samples, coefficients)
    for block in (0, 5, 11, 12, 29):
        for branch in (0, 7, 31):
            expected = sum(int(coefficients[branch, tap]) * int(samples[32 * (block - tap) + branch])
                           for tap in range(12) if block - tap >= 0)
            assert sums[block, branch] == expected


def test_coefficient_order():
    prototype = np.arange(384)
    words = channelizer.coefficient_words(prototype)
    assert words[0, 0] == 31
    assert words[31, 0] == 0
    assert words[5, 11] == 32 * 11 + 26
    with pytest.raises(ValueError):
        channelizer.coefficient_words(np.full(384, 1 << 17))


def test_tone_lands_in_its_bin(coefficients):
    time = np.arange(32 * 100)
    for frequency_bin, amplitude in ((0, 100), (3, 400), (20, 200), (31, 300)):
        tone = amplitude * np.exp(2j * np.pi * frequency_bin * time / 32)
        y_i, y_q = channelizer.channelize(np.round(tone.real), np.round(tone.imag), coefficients)
        output = np.abs(y_i[20:] + 1j * y_q[20:]).mean(axis=0)

        # a tone at a bin centre sees the dc gain of the prototype, scaled by 2^-20
        gain = coefficients.sum() / (1 << 20)
        assert output[frequency_bin] == pytest.approx(gain * amplitude, abs=2)
        assert np.delete(output, frequency_bin).max() <= 2


def test_channelizer_against_floating_point(coefficients):
    rng = np.random.default_rng(4)
    real = rng.integers(-300, 300, 32 * 60)
    imag = rng.integers(-300, 300, 32 * 60)
    y_i, y_q = channelizer.channelize(real, imag, coefficients)
    branch_i = channelizer.branch_outputs(real, coefficients)
    branch_q = channelizer.branch_outputs(imag, coefficients)
    expected = np.fft.fft((branch_i + 1j * branch_q) / 4096, axis=1) / 256
    assert np.abs(y_i + 1j * y_q - expected).max() < 2.5


def test_output_saturates(coefficients):
    tone = np.full(32 * 40, 511)
    y_i, _ = channelizer.channelize(tone, tone, coefficients * 4)
    assert y_i[20:, 0].min() == 2047
    y_i, _ = channelizer.channelize(-tone, -tone, coefficients * 4)
    assert y_i[20:, 0].max() == -2048


def test_capture_acceptance():
    assert channelizer.accept(channelizer.arrivals(10, 5)).all()
    assert channelizer.accept(channelizer.arrivals(10, 4)).all()
    assert channelizer.accept(channelizer.arrivals(10, 3)).tolist() == [True, False] * 5
    assert channelizer.accept([0, 4, 7, 9, 11, 16]).tolist() == [True, True, False, True, False, True]


def test_gain_and_codes():
    assert correlator.gains([0] * 4, [0] * 4).tolist() == [8] * 4

    # a level of 64 a step settles at mean 64, so g = 4
    gain = correlator.gains([64] * 1000, [0] * 1000)
    assert gain[0] == 8 and gain[-1] == 4
    assert correlator.gains([2048] * 2000, [2047] * 2000)[-1] == 0

    values = np.array([0, 1, -1, 2, 3, -3, 4, 5, -5, 100])
    assert correlator.quantize(values, 8).tolist() == [0, 1, -1, 1, 2, -2, 2, 3, -3, 3]
    assert correlator.quantize(values, 0).tolist() == [0] * 10
    assert correlator.quantize(-values, 5).tolist() == [-v for v in correlator.quantize(values, 5).tolist()]


def sums_as_written(code_i, code_q):
    # recursion on a cleared 2688-sample history, leaving terms rebuilt from it
    history = [(0, 0)] * correlator.HISTORY
    pca = [0, 0]
    pba = [0, 0]
    energy = 0
    trace = []

    def product(a, b):
        return a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1]

    def rot(time, z):
        phase = (time & 0xFFFFFFFF) % 2000
        c = int(correlator.ROTATION_COS[phase])
        d = int(correlator.ROTATION_SIN[phase])
        return (z[0] * c + z[1] * d + 32) >> 6, (z[1] * c - z[0] * d + 32) >> 6

    for n, sample in enumerate(zip(code_i.tolist(), code_q.tolist())):
        history[n % correlator.HISTORY] = sample

        def s(lag):
            return history[(n - lag) % correlator.HISTORY]

        entering = product(s(0), s(2000))
        leaving = product(s(508), s(2508))
        pca = [pca[0] + entering[0] - leaving[0], pca[1] + entering[1] - leaving[1]]
        entering = rot(n, product(s(0), s(492)))
        leaving = rot(n - 492, product(s(492), s(984)))
        pba = [pba[0] + entering[0] - leaving[0], pba[1] + entering[1] - leaving[1]]
        energy += s(0)[0] ** 2 + s(0)[1] ** 2 - s(508)[0] ** 2 - s(508)[1] ** 2
        trace.append((pca[0], pca[1], pba[0], pba[1], energy))
    return np.array(trace)


def test_running_sums_are_window_sums():
    rng = np.random.default_rng(5)
    code_i = rng.integers(-3, 4, 7000)
    code_q = rng.integers(-3, 4, 7000)

    # a correlated stretch keeps the sums away from zero
    code_i[4000:4600] = code_i[3508:4108]
    code_q[4000:4600] = code_q[3508:4108]
    sums = correlator.running_sums(code_i, code_q)
    vectorized = np.stack([sums.pca_re, sums.pca_im, sums.pba_re, sums.pba_im, sums.energy], axis=1)
    assert np.array_equal(vectorized, sums_as_written(code_i, code_q))

    # a window one sample short is caught
    short = correlator.window_sum(code_i * code_i + code_q * code_q, correlator.WINDOW_CA - 1)
    assert not np.array_equal(short, sums.energy)


def test_rotation_table():
    assert (correlator.ROTATION_COS[0], correlator.ROTATION_SIN[0]) == (64, 0)
    assert (correlator.ROTATION_COS[500], correlator.ROTATION_SIN[500]) == (0, 64)
    re, im = correlator.rotate(np.array([500]), np.array([0]), np.array([64]))
    assert (re[0], im[0]) == (64, 0)


@pytest.fixture(scope="module")
def clean_channel(coefficients):
    words = bootstrap.pack_fields({"ea_wake_up_1": 1, "min_time_to_next": 3, "bsr_coefficient": 9,
                                   "preamble_structure": 77})
    stations = [capture.Station(2, -16.0, [(400, words)]), capture.Station(3, -20.0, [(900, [])])]
    real, imag, met = capture.build_capture(32 * 13600, stations, seed=5)
    result = bss_model.run(real, imag, coefficients, spacing=5, truth=lambda slot, ts: 0xABCDEF)
    return result, met


def test_detection_on_a_clean_bootstrap(clean_channel):
    result, met = clean_channel
    outcomes = result.outcomes[2]
    ts = outcomes[0][2]
    assert outcomes[0] == (ts + 16, "sync", ts)
    assert outcomes[1] == (ts + 3016, "confirmed", ts)
    assert abs(ts - (met[0][0] + 3004)) <= 2

    # the lone sync symbol is found and never confirmed
    lone = result.outcomes[3]
    assert lone[0][1] == "sync" and lone[1][1] == "failed"
    assert abs(lone[0][2] - (met[1][0] + 3004)) <= 2

    # nothing on the empty slots
    assert all(not result.outcomes[slot] for slot in range(24) if slot not in (2, 3))


def test_events_of_a_clean_bootstrap(clean_channel):
    result, _ = clean_channel
    ts = result.outcomes[2][0][2]
    lone = result.outcomes[3][0][2]
    kinds = [(event.kind, event.slot) for event in result.events]
    # the later symbols' B-against-A peaks on slot 2 are rejected
    assert kinds == [(SYNC_DECODE, 2), (SYNC_PENDING, 3), (CONFIRM_FAIL, 3), (DECODED, 2)]
    decoded = next(event for event in result.events if event.kind == DECODED)
    assert (decoded.issued, decoded.time, decoded.bits) == (ts + 9615, ts, 0xABCDEF)
    assert result.events[1].bits == 2
    assert result.events[2].time == lone and result.events[2].bits == 0


def test_exact_decoder_reads_a_clean_bootstrap(clean_channel):
    result, _ = clean_channel
    ts = result.outcomes[2][0][2]
    decode = decoder.decode(result.slot_i[:, 2], result.slot_q[:, 2], result.code_i[:, 2], result.code_q[:, 2], ts)
    words = bootstrap.pack_fields({"ea_wake_up_1": 1, "min_time_to_next": 3, "bsr_coefficient": 9,
                                   "preamble_structure": 77})
    assert decode.words == words
    for trace in decode.symbols[1:]:
        assert decoder.margin(trace)[1] > decoder.powers(trace)[trace.peak] // 2


def test_guard_is_520_outputs_on_each_side():
    for peak in (0, 7, 1024, 2047):
        guarded = [index for index in range(decoder.SIZE) if decoder.guarded(index, peak)]
        assert len(guarded) == 2 * decoder.QUALITY_GUARD + 1 == 1041
        for distance in (520, -520):
            assert decoder.guarded((peak + distance) % decoder.SIZE, peak)
        for distance in (521, -521):
            assert not decoder.guarded((peak + distance) % decoder.SIZE, peak)

        # an output at distance 520 is not judged, one at 521 is
        values = [0] * decoder.SIZE
        values[peak] = 1000
        values[(peak + 520) % decoder.SIZE] = 900
        values[(peak - 520) % decoder.SIZE] = 800
        assert decoder.runner_up(values, peak) == 0
        values[(peak - 521) % decoder.SIZE] = 7
        values[(peak + 521) % decoder.SIZE] = 5
        assert decoder.runner_up(values, peak) == 7


def test_quality_comparison_is_strict():
    assert not decoder.passes(8 * 1234, 1234, 3)
    assert decoder.passes(8 * 1234 + 1, 1234, 3)
    assert not decoder.passes(2 ** 30, 2 ** 15, 15)
    assert decoder.passes(2 ** 30 + 1, 2 ** 15, 15)

    # all outputs zero fails at every shift but 0, which turns the check off
    assert not any(decoder.passes(0, 0, shift) for shift in range(1, 16))
    assert decoder.passes(0, 0, 0) and decoder.passes(1, 2 ** 30, 0)


def test_clean_station_passes_the_quality_check(clean_channel):
    result, _ = clean_channel
    ts = result.outcomes[2][0][2]
    streams = (result.slot_i[:, 2], result.slot_q[:, 2], result.code_i[:, 2], result.code_q[:, 2])
    decode = decoder.decode(*streams, ts, quality_shift=decoder.QUALITY_RESET)
    assert decode.failed == 0 and len(decode.words) == 3
    for trace in decode.symbols[1:]:
        assert trace.peak_power == decoder.powers(trace)[trace.peak]
        assert trace.peak_power >= trace.runner_up << (decoder.QUALITY_RESET + 1)


def slot_streams(result, slot):
    return result.slot_i[:, slot], result.slot_q[:, slot], result.code_i[:, slot], result.code_q[:, slot]


@pytest.fixture(scope="module")
def narrowband(coefficients):
    """A carrier on bin 7 and a constant capture (bin 0), each with the syncs it gives."""
    carrier = capture.Station(7, -20.0, [], background_db=None, carrier=(0.25e6, 0.0))
    real, imag, _ = capture.build_capture(32 * 12000, [carrier], seed=6)
    carrier_run = bss_model.run(real, imag, coefficients, spacing=4, quality_shift=0)
    constant = np.full(32 * 6000, 24), np.full(32 * 6000, -10)
    dc_run = bss_model.run(*constant, coefficients, spacing=4, quality_shift=0)
    return carrier_run, dc_run


def test_carrier_fails_on_symbol_1(narrowband):
    result, _ = narrowband
    ts = result.outcomes[7][0][2]
    decode = decoder.decode(*slot_streams(result, 7), ts, quality_shift=decoder.QUALITY_RESET)
    assert decode.failed == 1 and len(decode.symbols) == 2
    trace = decode.symbols[1]
    assert trace.peak_power <= trace.runner_up << (decoder.QUALITY_RESET - 1)

    # with the check off the carrier decodes as in release 1.0
    off = decoder.decode(*slot_streams(result, 7), ts, quality_shift=0)
    assert off.failed == 0 and len(off.words) == 3 and off.words[0] == decode.words[0]


def test_noise_free_dc_offset_fails(narrowband):
    _, result = narrowband
    syncs = [ts for _, kind, ts in result.outcomes[0] if kind == "sync"]
    assert syncs
    decode = decoder.decode(*slot_streams(result, 0), syncs[0], quality_shift=1)
    assert decode.failed == 1
    assert decode.symbols[1].peak_power == decode.symbols[1].runner_up == 0


def test_noise_fails(clean_channel):
    # an empty slot at a forced sync time
    result, _ = clean_channel
    for ts in (3000, 6000):
        decode = decoder.decode(*slot_streams(result, 12), ts, quality_shift=decoder.QUALITY_RESET)
        assert decode.failed == 1


def test_decoder_rotation_is_the_transform_rotation():
    rng = np.random.default_rng(8)
    for real, imag, angle, inverse in zip(rng.integers(-(1 << 17), 1 << 17, 3000),
                                          rng.integers(-(1 << 17), 1 << 17, 3000),
                                          rng.integers(0, 1024, 3000), rng.integers(0, 2, 3000)):
        value = (int(real), int(imag))
        assert decoder.EXACT.rotate(value, int(angle), bool(inverse)) == fft2048.rotate(value, int(angle), bool(inverse))


def test_decoder_chips_are_the_pn_signs():
    chips = decoder.pn_chips(4 * decoder.HALF_WIDTH)
    for symbol in range(4):
        signs = bootstrap.pn_signs(symbol)
        for chip in range(decoder.HALF_WIDTH):
            for k in decoder.subcarrier_bins(chip):
                assert signs[k] == 1 - 2 * chips[symbol * decoder.HALF_WIDTH + chip]


def test_normalisation_and_limit():
    assert decoder.normalising_shift([(4095, -4096)]) == 0
    assert decoder.normalising_shift([(4096, 0)]) == 1
    assert decoder.normalising_shift([(0, -(1 << 17))]) == 5
    assert decoder.normalising_shift([(0, -(1 << 17) - 1)]) == 6
    assert decoder.limit(-(1 << 17), 5) == -32767
    assert decoder.limit(100, 0) == 800
    assert decoder.limit(-3, 4) == -1


def test_record_layout():
    assert correlator.record(SYNC_PENDING, 23, 0x12345678, 0x1F) == 0x5712345678_00001F
    assert correlator.record(DECODED, 1, 0xFFFFFFFF, 0xA621AB) == 0xA1FFFFFFFFA621AB
    assert correlator.record(DECODE_ABORT, 17, 2509, 0x103) == 0xD1000009CD000103


def arbitrate(outcomes, blocks=40000, pend_timeout=correlator.PEND_TIMEOUT, restarts=None, failing=None):
    """failing maps a decode's (slot, ts) to the symbol that fails its quality check."""
    slots = [[] for _ in range(24)]
    for n, slot, kind, ts in outcomes:
        slots[slot].append((n, kind, ts))
    restarts = restarts or [[] for _ in range(24)]
    quality = None
    if failing is not None:
        def quality(slot, ts, symbol):
            return failing.get((slot, ts)) != symbol
    arbiter = correlator.Arbiter(blocks, pend_timeout, 700, truth=lambda slot, ts: 0x100 * slot + 1,
                                 quality=quality)
    return [(event.issued, event.kind, event.slot, event.time, event.bits)
            for event in arbiter.run(slots, restarts)]


def sync(slot, ts, confirmed=True):
    yield ts + 16, slot, "sync", ts
    yield ts + 3016, slot, "confirmed" if confirmed else "failed", ts


def test_arbitration_idle_and_busy():
    events = arbitrate([*sync(4, 1000), *sync(9, 2000)])
    assert events == [(1016, SYNC_DECODE, 4, 1000, 0), (2016, SYNC_PENDING, 9, 2000, 4),
                      (10700, DECODED, 4, 1000, 0x401)]


def test_arbitration_preempts_the_younger_decode():
    events = arbitrate([*sync(4, 1000, False), *sync(9, 2000), *sync(4, 5000), *sync(9, 8000)])
    assert events == [(1016, SYNC_DECODE, 4, 1000, 0), (2016, SYNC_PENDING, 9, 2000, 4),
                      (4016, CONFIRM_FAIL, 4, 1000, 1), (5016, SYNC_DECODE, 4, 5000, 0),
                      (8016, DECODE_ABORT, 4, 5000, 1), (8016, SYNC_DECODE, 9, 8000, 0),
                      (17700, DECODED, 9, 8000, 0x901)]


def test_arbitration_keeps_an_older_decode():
    # the running decode is older than the pending slot, so the slot waits again
    events = arbitrate([*sync(4, 1000), *sync(9, 2000), *sync(9, 6000)])
    assert events[2] == (6016, SYNC_PENDING, 9, 6000, 4)
    assert events[3] == (10700, DECODED, 4, 1000, 0x401)


def test_pending_timeout_and_confirm_fail():
    events = arbitrate([*sync(4, 1000), *sync(9, 2000), *sync(11, 3000, False)], pend_timeout=500)
    assert (2501, PENDING_DROP, 9, 2501, 0) in events
    assert (3501, PENDING_DROP, 11, 3501, 0) in events
    assert (6016, CONFIRM_FAIL, 11, 3000, 0) in events

    # with a long timeout only the failed sync's own pending flag is cleared
    events = arbitrate([*sync(4, 1000), *sync(9, 2000), *sync(11, 3000, False)], pend_timeout=100000)
    assert not [event for event in events if event[1] == PENDING_DROP]


def test_preempted_slot_stays_pending():
    # the preempted slot's flag was set by the preemption, so its own failed sync keeps it
    outcomes = [*sync(4, 1000, False), *sync(9, 2000), *sync(4, 5000, False), *sync(9, 6000)]
    events = arbitrate(outcomes, pend_timeout=4100)
    assert events[4:] == [(6016, DECODE_ABORT, 4, 5000, 1), (6016, SYNC_DECODE, 9, 6000, 0),
                          (8016, CONFIRM_FAIL, 4, 5000, 0), (9101, PENDING_DROP, 4, 9101, 0),
                          (15700, DECODED, 9, 6000, 0x901)]


def test_sync_of_the_decoding_slot():
    # logged only: no drop during the decode, and not pending once it ends
    outcomes = [*sync(4, 1000), *sync(4, 7000), *sync(9, 11000), *sync(4, 13000)]
    events = arbitrate(outcomes, pend_timeout=1500)
    assert events == [(1016, SYNC_DECODE, 4, 1000, 0), (7016, SYNC_PENDING, 4, 7000, 4),
                      (10700, DECODED, 4, 1000, 0x401), (11016, SYNC_DECODE, 9, 11000, 0),
                      (13016, SYNC_PENDING, 4, 13000, 9), (14501, PENDING_DROP, 4, 14501, 0),
                      (20700, DECODED, 9, 11000, 0x901)]

    # its failed confirmation leaves the decode running
    outcomes = [*sync(4, 1000), *sync(4, 7000, False), *sync(9, 11000), *sync(4, 13000)]
    events = arbitrate(outcomes)
    assert events == [(1016, SYNC_DECODE, 4, 1000, 0), (7016, SYNC_PENDING, 4, 7000, 4),
                      (10016, CONFIRM_FAIL, 4, 7000, 0), (10700, DECODED, 4, 1000, 0x401),
                      (11016, SYNC_DECODE, 9, 11000, 0), (13016, SYNC_PENDING, 4, 13000, 9),
                      (20700, DECODED, 9, 11000, 0x901)]


def test_restart_aborts_the_decode():
    restarts = [[] for _ in range(24)]
    restarts[4] = [5000]
    restarts[9] = [5000]
    events = arbitrate([(1016, 4, "sync", 1000), (2016, 9, "sync", 2000)], restarts=restarts)
    assert events == [(1016, SYNC_DECODE, 4, 1000, 0), (2016, SYNC_PENDING, 9, 2000, 4),
                      (5000, DECODE_ABORT, 4, 1000, 2)]


def test_quality_abort_ends_the_decode():
    # the verdict on symbol k comes at ts + 3000 k + 700, and the slot is then free
    for symbol in (1, 2, 3):
        events = arbitrate([*sync(4, 1000), *sync(9, 2000), *sync(4, 12000)], failing={(4, 1000): symbol})
        abort = 1000 + 3000 * symbol + 700
        assert events[:3] == [(1016, SYNC_DECODE, 4, 1000, 0), (2016, SYNC_PENDING, 9, 2000, 4),
                              (abort, DECODE_ABORT, 4, 1000, 3 | symbol << 8)]
        assert events[3:] == [(12016, SYNC_DECODE, 4, 12000, 0), (21700, DECODED, 4, 12000, 0x401)]

    # a failing decode of another slot does not touch the pending slot, whose next sync starts
    events = arbitrate([*sync(4, 1000), *sync(9, 2000), *sync(9, 6000)], failing={(4, 1000): 1})
    assert events == [(1016, SYNC_DECODE, 4, 1000, 0), (2016, SYNC_PENDING, 9, 2000, 4),
                      (4700, DECODE_ABORT, 4, 1000, 0x103), (6016, SYNC_DECODE, 9, 6000, 0),
                      (15700, DECODED, 9, 6000, 0x901)]


def test_quality_abort_after_preemption_and_restart():
    # a preempted or restarted decode gives its own record and never a verdict
    outcomes = [*sync(4, 1000, False), *sync(9, 2000), *sync(4, 5000), *sync(9, 8000)]
    events = arbitrate(outcomes, failing={(4, 5000): 1, (9, 8000): 2})
    assert events[4:] == [(8016, DECODE_ABORT, 4, 5000, 1), (8016, SYNC_DECODE, 9, 8000, 0),
                          (14700, DECODE_ABORT, 9, 8000, 0x203)]

    restarts = [[] for _ in range(24)]
    restarts[4] = [3000]
    events = arbitrate([(1016, 4, "sync", 1000)], restarts=restarts, failing={(4, 1000): 1})
    assert events == [(1016, SYNC_DECODE, 4, 1000, 0), (3000, DECODE_ABORT, 4, 1000, 2)]


def test_verdicts_follow_the_decoder(clean_channel):
    result, _ = clean_channel
    ts = result.outcomes[2][0][2]
    quality = bss_model.Quality(result.slot_i, result.slot_q, result.code_i, result.code_q, 1)
    assert quality(2, ts, 1)
    assert len(quality.decodes[2, ts].symbols) == 2
    verdicts = [quality(2, ts, symbol) for symbol in (2, 3)]
    assert len(quality.decodes[2, ts].symbols) == 4
    decode = quality.decodes[2, ts]
    expected = [decoder.passes(trace.peak_power, trace.runner_up, 1) for trace in decode.symbols[2:]]
    assert verdicts == expected == [True, True]

    # an empty slot fails on symbol 1 and is not decoded further
    assert not quality(12, 3000, 1)
    assert quality.decodes[12, 3000].failed == 1


def test_detector_fill_and_restart():
    length = 9000
    mba = np.zeros(length, dtype=np.int64)
    hit = np.zeros(length, dtype=bool)
    confirm = np.zeros(length, dtype=bool)
    mba[2000:2100] = 50
    mba[3000:3100] = np.arange(100)
    mba[5000:5100] = np.arange(100)
    hit[2000:2100] = hit[3000:3100] = hit[5000:5100] = True

    # C-against-A hits within 508 steps ahead of each declaration
    confirm[[2100, 2700, 4700]] = True

    # the peak during fill is ignored, the one in confirm too
    assert correlator.detect(mba, hit, confirm) == [(3115, "sync", 3099), (6115, "failed", 3099)]

    # a peak that begins during fill is taken up at the first search step
    mba[2400:2600] = 10 ** 6
    hit[2400:2600] = True
    assert correlator.detect(mba, hit, confirm)[0] == (2524, "sync", 2508)

    # a restart puts the slot back in fill and drops the confirm wait
    assert correlator.detect(mba, hit, confirm, restarts=[3500]) == [(2524, "sync", 2508)]
    assert correlator.detect(mba, hit, confirm, restarts=[2000])[0] == (5115, "sync", 5099)

    # without a recent C-against-A hit the peak is dropped
    confirm[4700] = False
    assert correlator.detect(mba, hit, confirm, restarts=[2000]) == []
    confirm[4700] = True

    # confirmation counts inside the window only
    confirm[5099 + 2983] = True
    assert correlator.detect(mba, hit, confirm, restarts=[2000])[1] == (8115, "failed", 5099)
    confirm[5099 + 3016] = True
    assert correlator.detect(mba, hit, confirm, restarts=[2000])[1] == (8115, "confirmed", 5099)


def test_schedule_marks_restarts():
    commit = bss_model.Commit(block=50, bin_map=tuple([1, 0] + list(range(2, 24))), sync_thr=90)
    maps, sync_thr, confirm_thr, restarts = bss_model.schedule(100, bss_model.IDENTITY_MAP, 77, 64, [commit])
    assert maps[49, 0] == 0 and maps[50, 0] == 1
    assert sync_thr[49] == 77 and sync_thr[50] == 90
    assert restarts[0] == [50] and restarts[1] == [50] and restarts[2] == []


CASE_NAMES = sorted(path.name for path in CASES.glob("*") if (path / "params.hex").exists())


@pytest.mark.parametrize("case", CASE_NAMES)
def test_case_files_agree(case):
    def read(name):
        lines = (CASES / case / name).read_text().split("\n")
        assert lines[0].startswith("//")
        return [int(line, 16) for line in lines[1:] if line]

    params = read("params.hex")
    assert len(params) == 32
    assert len(read("capture.hex")) == params[0]
    assert len(read("coef.hex")) == 384
    assert len(read("bins.hex")) == 32 * params[4]
    assert len(read("events.hex")) == params[5]
    assert sorted(params[6:30]) == sorted(set(params[6:30])) and max(params[6:30]) < 32
    assert params[30] in (4, 5)


def read_case(name, file):
    lines = (CASES / name / file).read_text().split("\n")
    return [int(line, 16) for line in lines[1:] if line]


def signed(values, bits):
    values = np.asarray(values, dtype=np.int64)
    return np.where(values >> (bits - 1), values - (1 << bits), values)


@pytest.fixture(scope="module")
def workload_decodes():
    """Slot streams of the workload's decoded records, from the case files."""
    params = read_case("workload", "params.hex")
    bins = np.asarray(read_case("workload", "bins.hex"), dtype=np.int64).reshape(params[4], 32)
    decodes = []
    for word in read_case("workload", "events.hex"):
        if word >> 61 != DECODED:
            continue
        slot, ts = (word >> 56) & 31, (word >> 24) & 0xFFFFFFFF
        column = bins[:, params[6 + slot]]
        real, imag = signed(column >> 12, 12), signed(column & 0xFFF, 12)
        code_i, code_q = correlator.codes(real, imag)
        decodes.append((word & 0xFFFFFF, (real, imag, code_i, code_q, ts)))
    return decodes


def test_workload_records_are_the_exact_decodes(workload_decodes):
    assert len(workload_decodes) == 2
    for bits, stream in workload_decodes:
        assert decoder.decode(*stream).bits == bits


def test_workload_decodes_pass_the_quality_check(workload_decodes):
    for bits, stream in workload_decodes:
        decode = decoder.decode(*stream, quality_shift=decoder.QUALITY_RESET)
        assert decode.failed == 0 and decode.bits == bits


def test_evtq_ends_with_a_quality_abort():
    records = read_case("evtq", "events.hex")
    aborts = [word for word in records if word >> 61 == DECODE_ABORT]
    assert len(aborts) == 1 and aborts[0] == records[-1]
    assert aborts[0] & 0xFFFFFF == correlator.ABORT_NO_CODE_PEAK | 1 << 8


@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_every_decoder_fault_changes_the_marginal_record(workload_decodes, fault):
    bits, stream = workload_decodes[0]
    assert decoder.decode(*stream, arithmetic=FAULTS[fault]).bits != bits
