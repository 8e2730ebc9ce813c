from dataclasses import dataclass, field

import numpy as np

SLOTS = 24
HISTORY = 2688
WORD_SAMPLES = 42

LAG_CA = 2000
WINDOW_CA = 508
LAG_BA = 492
WINDOW_BA = 492
ROTATION_PERIOD = 2000
ROTATION_SHIFT = 6

LEVEL_BITS = 18
LEVEL_SHIFT = 6
GAIN_LIMIT = 2048
MAX_GAIN = 8
CODE_SHIFT = 9
MAX_CODE = 3

FILL_SAMPLES = 2508
PEAK_HOLD = 16
CONFIRM_OPEN = 2984
CONFIRM_CLOSE = 3016

SYNC_THR = 77
CONFIRM_THR = 64
PEND_TIMEOUT = 0xFFFFFF
METRIC_SHIFT = 8

# decoder timing model: the decoder frees at ts + 3000 k + tail after its verdict on symbol k, tail by
# capture spacing, and a full decode ends with the verdict on symbol 3
SYMBOL_SPAN = 3000
DECODE_SPAN = 3 * SYMBOL_SPAN
DECODE_TAIL = {5: 615, 4: 769}

SYNC_DECODE = 1
SYNC_PENDING = 2
CONFIRM_FAIL = 3
PENDING_DROP = 4
DECODED = 5
DECODE_ABORT = 6
EVENT_NAMES = {SYNC_DECODE: "SYNC_DECODE", SYNC_PENDING: "SYNC_PENDING", CONFIRM_FAIL: "CONFIRM_FAIL",
               PENDING_DROP: "PENDING_DROP", DECODED: "DECODED", DECODE_ABORT: "DECODE_ABORT"}
ABORT_PREEMPTED = 1
ABORT_BIN_MAP = 2
ABORT_NO_CODE_PEAK = 3

TIME_MASK = (1 << 32) - 1


def gains(i, q):
    """Gain g used at every step, from the level accumulator before its update."""
    magnitude = (np.abs(np.asarray(i, dtype=np.int64)) + np.abs(np.asarray(q, dtype=np.int64))).tolist()
    mask = (1 << LEVEL_BITS) - 1
    result = np.empty(len(magnitude), dtype=np.int64)
    level = 0
    for n, value in enumerate(magnitude):
        mean = level >> LEVEL_SHIFT

        # largest g with (mean << g) < 2048, and 0 when no g qualifies
        result[n] = min(MAX_GAIN, max(0, 11 - mean.bit_length()))
        level = (level + value - mean) & mask
    return result


def quantize(values, gain):
    shifted = np.asarray(values, dtype=np.int64) << gain
    magnitude = np.minimum(MAX_CODE, (np.abs(shifted) + (1 << (CODE_SHIFT - 1))) >> CODE_SHIFT)
    return np.sign(shifted) * magnitude


def codes(i, q):
    gain = gains(i, q)
    return quantize(i, gain), quantize(q, gain)


def rotation_table():
    angle = 2 * np.pi * np.arange(ROTATION_PERIOD) / ROTATION_PERIOD
    scale = 1 << ROTATION_SHIFT
    cosine = scale * np.cos(angle)
    sine = scale * np.sin(angle)
    rounded = [np.sign(v) * np.floor(np.abs(v) + 0.5) for v in (cosine, sine)]
    return rounded[0].astype(np.int64), rounded[1].astype(np.int64)


ROTATION_COS, ROTATION_SIN = rotation_table()


def rotate(time, re, im):
    phase = np.asarray(time, dtype=np.int64) % ROTATION_PERIOD
    c = ROTATION_COS[phase]
    d = ROTATION_SIN[phase]
    half = 1 << (ROTATION_SHIFT - 1)
    return (re * c + im * d + half) >> ROTATION_SHIFT, (im * c - re * d + half) >> ROTATION_SHIFT


def delayed(values, lag):
    # positions before time 0 read as cleared history
    values = np.asarray(values, dtype=np.int64)
    lag = min(lag, len(values))
    return np.concatenate([np.zeros(lag, dtype=np.int64), values[:len(values) - lag]])


def window_sum(terms, window):
    total = np.cumsum(terms, dtype=np.int64)
    return total - delayed(total, window)


def conjugate_product(a_i, a_q, b_i, b_q):
    return a_i * b_i + a_q * b_q, a_q * b_i - a_i * b_q


@dataclass
class Sums:
    pca_re: np.ndarray
    pca_im: np.ndarray
    pba_re: np.ndarray
    pba_im: np.ndarray
    energy: np.ndarray


def running_sums(code_i, code_q):
    """The context sums after the step of every time n, as exact window sums."""
    s_i = np.asarray(code_i, dtype=np.int64)
    s_q = np.asarray(code_q, dtype=np.int64)

    ca_re, ca_im = conjugate_product(s_i, s_q, delayed(s_i, LAG_CA), delayed(s_q, LAG_CA))
    ba_re, ba_im = conjugate_product(s_i, s_q, delayed(s_i, LAG_BA), delayed(s_q, LAG_BA))
    ba_re, ba_im = rotate(np.arange(len(s_i)), ba_re, ba_im)

    sums = Sums(window_sum(ca_re, WINDOW_CA), window_sum(ca_im, WINDOW_CA),
                window_sum(ba_re, WINDOW_BA), window_sum(ba_im, WINDOW_BA),
                window_sum(s_i * s_i + s_q * s_q, WINDOW_CA))
    for name in ("pca_re", "pca_im", "pba_re", "pba_im"):
        values = getattr(sums, name)
        if values.size and (values.max() >= 1 << 15 or values.min() < -(1 << 15)):
            raise OverflowError(f"{name} leaves 16 bits")
    if sums.energy.size and sums.energy.max() >= 1 << 14:
        raise OverflowError("energy leaves 14 bits")
    return sums


def metrics(sums, sync_thr, confirm_thr):
    mba = sums.pba_re ** 2 + sums.pba_im ** 2
    mca = sums.pca_re ** 2 + sums.pca_im ** 2
    power = sums.energy ** 2
    sync_hit = (mba << METRIC_SHIFT) > np.asarray(sync_thr, dtype=np.int64) * power
    confirm_hit = (mca << METRIC_SHIFT) > np.asarray(confirm_thr, dtype=np.int64) * power
    return mba, sync_hit, confirm_hit


FILL, SEARCH, PEAK, CONFIRM = range(4)
CA_AGE_MAX = 1023
CA_AGE_LIMIT = 508


def detect(mba, sync_hit, confirm_hit, restarts=()):
    """Detector outcomes of one slot as (n, kind, ts), kind 'sync', 'confirmed' or 'failed'."""
    mba = mba.tolist()
    sync_hit = sync_hit.tolist()
    confirm_hit = confirm_hit.tolist()
    restarts = set(restarts)

    outcomes = []
    state = FILL
    fill_end = FILL_SAMPLES
    peak = peak_time = sync_time = 0
    confirmed = False
    ca_age = CA_AGE_MAX
    for n in range(len(mba)):
        if n in restarts:
            state = FILL
            fill_end = n + FILL_SAMPLES
            ca_age = CA_AGE_MAX

        # steps since the C-against-A metric last passed its threshold
        ca_age = 0 if confirm_hit[n] else min(ca_age + 1, CA_AGE_MAX)

        if state == FILL:
            if n + 1 >= fill_end:
                state = SEARCH
        elif state == SEARCH:
            if sync_hit[n]:
                peak, peak_time, state = mba[n], n, PEAK
        elif state == PEAK:
            if mba[n] > peak:
                peak, peak_time = mba[n], n
            elif n - peak_time == PEAK_HOLD:
                # only the sync symbol has its C part 492 samples before B
                if ca_age < CA_AGE_LIMIT:
                    sync_time, confirmed, state = peak_time, False, CONFIRM
                    outcomes.append((n, "sync", sync_time))
                else:
                    state = SEARCH
        else:
            if sync_time + CONFIRM_OPEN <= n and confirm_hit[n]:
                confirmed = True
            if n == sync_time + CONFIRM_CLOSE:
                outcomes.append((n, "confirmed" if confirmed else "failed", sync_time))
                state = SEARCH
    return outcomes


def record(kind, slot, time, bits=0):
    return (kind << 61) | (slot << 56) | ((time & TIME_MASK) << 24) | (bits & 0xFFFFFF)


def older(age, other):
    # ages are 32-bit times that wrap
    return 0 < ((other - age) & TIME_MASK) < 1 << 31


@dataclass
class Decode:
    slot: int
    sync_time: int
    age: int
    verdicts: list

    @property
    def end(self):
        return self.verdicts[-1]


@dataclass
class Event:
    issued: int
    kind: int
    slot: int
    time: int
    bits: int = 0

    @property
    def word(self):
        return record(self.kind, self.slot, self.time, self.bits)

    def __str__(self):
        return (f"n={self.issued:6d} {EVENT_NAMES[self.kind]:13s} slot {self.slot:2d} "
                f"time {self.time:6d} bits {self.bits:06x}")


@dataclass
class SlotState:
    pending: bool = False
    age: int = 0
    origin: int = None
    last_sync: int = 0


@dataclass
class Arbiter:
    blocks: int
    pend_timeout: int = PEND_TIMEOUT
    decode_tail: int = DECODE_TAIL[5]
    truth: object = None
    quality: object = None
    events: list = field(default_factory=list)

    def run(self, outcomes, restarts):
        """outcomes[s] is the detector list of slot s, restarts[s] the blocks that restart it."""
        by_block = {}
        for slot in range(SLOTS):
            for n, kind, ts in outcomes[slot]:
                by_block.setdefault(n, []).append((slot, kind, ts))
            for n in restarts[slot]:
                by_block.setdefault(n, []).append((slot, "restart", n))

        self.slots = [SlotState() for _ in range(SLOTS)]
        self.decode = None
        for n in range(self.blocks):
            if self.decode is not None and n in self.decode.verdicts:
                self.verdict(n, self.decode.verdicts.index(n) + 1)

            actions = sorted(by_block.get(n, []), key=lambda item: (item[0], item[1] != "restart"))
            active = {slot for slot, _, _ in actions}
            active.update(slot for slot in range(SLOTS) if self.slots[slot].pending)
            for slot in sorted(active):
                self.step(n, slot, [item for item in actions if item[0] == slot])
        return self.events

    def emit(self, n, kind, slot, time, bits=0):
        self.events.append(Event(n, kind, slot, time & TIME_MASK, bits))

    def verdict(self, n, symbol):
        decode = self.decode
        if self.quality is not None and not self.quality(decode.slot, decode.sync_time, symbol):
            self.emit(n, DECODE_ABORT, decode.slot, decode.sync_time, ABORT_NO_CODE_PEAK | symbol << 8)
            self.decode = None
        elif symbol == len(decode.verdicts):
            bits = self.truth(decode.slot, decode.sync_time) if self.truth else 0
            self.emit(n, DECODED, decode.slot, decode.sync_time, bits)
            self.decode = None

    def start(self, n, slot, ts, age):
        verdicts = [ts + SYMBOL_SPAN * symbol + self.decode_tail for symbol in (1, 2, 3)]
        self.decode = Decode(slot, ts, age, verdicts)
        self.slots[slot].pending = False
        self.emit(n, SYNC_DECODE, slot, ts)

    def step(self, n, slot, actions):
        state = self.slots[slot]
        kinds = [kind for _, kind, _ in actions]
        if "restart" in kinds:
            state.pending = False
            if self.decode is not None and self.decode.slot == slot:
                self.emit(n, DECODE_ABORT, slot, self.decode.sync_time, ABORT_BIN_MAP)
                self.decode = None
            return

        for _, kind, ts in actions:
            if kind == "sync":
                self.sync(n, slot, ts)
            elif kind == "failed":
                self.fail(n, slot, ts)

        # the timeout is checked after the detector, and not in a step that declares a sync
        since = (n - state.last_sync) & TIME_MASK
        if "sync" not in kinds and state.pending and since > self.pend_timeout:
            state.pending = False
            self.emit(n, PENDING_DROP, slot, n)

    def sync(self, n, slot, ts):
        state = self.slots[slot]
        state.last_sync = ts
        decode = self.decode
        if decode is None:
            self.start(n, slot, ts, state.age if state.pending else ts)
        elif decode.slot == slot:
            # the slot holds the decoder already, so the sync is logged and nothing else
            self.emit(n, SYNC_PENDING, slot, ts, slot)
        elif state.pending and older(state.age, decode.age):
            self.emit(n, DECODE_ABORT, decode.slot, decode.sync_time, ABORT_PREEMPTED)
            preempted = self.slots[decode.slot]
            preempted.pending, preempted.age, preempted.origin = True, decode.age, None
            self.start(n, slot, ts, state.age)
        else:
            if not state.pending:
                state.pending, state.age, state.origin = True, ts, ts
            self.emit(n, SYNC_PENDING, slot, ts, decode.slot)

    def fail(self, n, slot, ts):
        state = self.slots[slot]
        aborted = self.decode is not None and self.decode.slot == slot and self.decode.sync_time == ts
        if aborted:
            self.decode = None
        if state.pending and state.origin == ts:
            state.pending = False
        self.emit(n, CONFIRM_FAIL, slot, ts, int(aborted))


def history_word(slot, time):
    """Delay memory lane, word address and sample position of one history sample."""
    position = time % HISTORY
    return slot % 6, 64 * (slot // 6) + position // WORD_SAMPLES, position % WORD_SAMPLES
