from dataclasses import dataclass, field

import numpy as np

from model import channelizer, correlator, decoder

IDENTITY_MAP = tuple(range(correlator.SLOTS))


@dataclass
class Commit:
    """Bin map and thresholds applied from one block on."""
    block: int
    bin_map: tuple
    sync_thr: int = correlator.SYNC_THR
    confirm_thr: int = correlator.CONFIRM_THR


@dataclass
class Result:
    accepted: np.ndarray
    y_i: np.ndarray
    y_q: np.ndarray
    bin_maps: np.ndarray
    slot_i: np.ndarray
    slot_q: np.ndarray
    code_i: np.ndarray
    code_q: np.ndarray
    mba: np.ndarray
    outcomes: list
    restarts: list
    events: list = field(default_factory=list)

    @property
    def blocks(self):
        return len(self.y_i)


def schedule(blocks, bin_map, sync_thr, confirm_thr, commits):
    """Bin map and thresholds in force at every block, and the restart blocks of every slot."""
    maps = np.tile(np.asarray(bin_map, dtype=np.int64), (blocks, 1))
    sync = np.full(blocks, sync_thr, dtype=np.int64)
    confirm = np.full(blocks, confirm_thr, dtype=np.int64)
    restarts = [[] for _ in range(correlator.SLOTS)]
    for commit in sorted(commits, key=lambda item: item.block):
        if commit.block >= blocks:
            continue
        previous = maps[commit.block].copy()
        maps[commit.block:] = commit.bin_map
        sync[commit.block:] = commit.sync_thr
        confirm[commit.block:] = commit.confirm_thr
        for slot in np.flatnonzero(previous != maps[commit.block]):
            restarts[slot].append(commit.block)
    return maps, sync, confirm, restarts


class Quality:
    """Verdicts of the bit-exact decoder, each symbol decoded when the arbiter asks for it."""

    def __init__(self, slot_i, slot_q, code_i, code_q, quality_shift):
        self.streams = slot_i, slot_q, code_i, code_q
        self.quality_shift = quality_shift
        self.decodes = {}

    def __call__(self, slot, ts, symbol):
        decode = self.decodes.get((slot, ts))
        if decode is None or (len(decode.symbols) <= symbol and not decode.failed):
            streams = [stream[:, slot] for stream in self.streams]
            decode = decoder.decode(*streams, ts, quality_shift=self.quality_shift, symbols=symbol + 1)
            self.decodes[slot, ts] = decode
        return decode.failed != symbol


def run(capture_i, capture_q, coefficients, bin_map=IDENTITY_MAP, sync_thr=correlator.SYNC_THR,
        confirm_thr=correlator.CONFIRM_THR, pend_timeout=correlator.PEND_TIMEOUT, spacing=5,
        arrivals=None, commits=(), truth=None, quality_shift=decoder.QUALITY_RESET):
    """Capture samples in, channel samples of every bin and event records out."""
    capture_i = np.asarray(capture_i, dtype=np.int64)
    capture_q = np.asarray(capture_q, dtype=np.int64)
    if arrivals is None:
        arrivals = channelizer.arrivals(len(capture_i), spacing)
    accepted = channelizer.accept(arrivals)
    y_i, y_q = channelizer.channelize(capture_i[accepted], capture_q[accepted], coefficients)
    blocks = len(y_i)

    maps, sync, confirm, restarts = schedule(blocks, bin_map, sync_thr, confirm_thr, commits)
    slot_i, slot_q = channelizer.slot_stream(y_i, y_q, maps)

    code_i = np.zeros_like(slot_i)
    code_q = np.zeros_like(slot_q)
    mba = np.zeros_like(slot_i)
    outcomes = []
    for slot in range(correlator.SLOTS):
        code_i[:, slot], code_q[:, slot] = correlator.codes(slot_i[:, slot], slot_q[:, slot])
        sums = correlator.running_sums(code_i[:, slot], code_q[:, slot])
        mba[:, slot], sync_hit, confirm_hit = correlator.metrics(sums, sync, confirm)
        outcomes.append(correlator.detect(mba[:, slot], sync_hit, confirm_hit, restarts[slot]))

    quality = Quality(slot_i, slot_q, code_i, code_q, quality_shift) if quality_shift else None
    arbiter = correlator.Arbiter(blocks, pend_timeout, correlator.DECODE_TAIL[spacing], truth, quality)
    events = arbiter.run(outcomes, restarts)
    return Result(accepted, y_i, y_q, maps, slot_i, slot_q, code_i, code_q, mba, outcomes,
                  restarts, events)
