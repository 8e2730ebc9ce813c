#!/usr/bin/env python3
"""Correlator reference and stimulus for the corr unit testbench.

Writes the hex files that corr_tb.sv reads: the slot stream, the expected
3-bit codes and running sums of every step, and the expected event records.
The arithmetic follows the specification, sections Correlator and Unit
interfaces. Where it leaves a choice open, this follows the RTL: a gain of 0
for a mean of 2048 or more, an 18-bit level that wraps, the restart sample
counted as the first of fill, and a pending claim that a slot keeps while it
is decoded. The decoder is taken to end a decode when its block count has
passed.
"""

import argparse
import math
import os
import random

FILL, SEARCH, PEAK, CONFIRM = 0, 1, 2, 3
SLOTS = 24
RING = 2688
SINCE_MAX = (1 << 25) - 1


def round_away(x):
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


COS_TABLE = [round_away(64 * math.cos(2 * math.pi * r / 2000)) for r in range(501)]


def rotation_factors(phi):
    quadrant, r = divmod(phi, 500)
    if quadrant == 0:
        return COS_TABLE[r], COS_TABLE[500 - r]
    if quadrant == 1:
        return -COS_TABLE[500 - r], COS_TABLE[r]
    if quadrant == 2:
        return -COS_TABLE[r], -COS_TABLE[500 - r]
    return COS_TABLE[500 - r], -COS_TABLE[r]


def rot(t, z):
    c, d = rotation_factors(t % 2000)
    return ((z[0] * c + z[1] * d + 32) >> 6, (z[1] * c - z[0] * d + 32) >> 6)


def wrap(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def gain(level):
    mean = level >> 6
    if mean >= 2048:
        return 0
    for g in range(8, -1, -1):
        if (mean << g) < 2048:
            return g
    return 0


def quantize(value, g):
    v = value << g
    mag = min(3, (abs(v) + 256) >> 9)
    return -mag if v < 0 else mag


def mul_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


class Slot:
    def __init__(self):
        self.level = 0
        self.energy = 0
        self.pca = (0, 0)
        self.pba = (0, 0)
        self.state = FILL
        self.count = 0
        self.confirmed = 0
        self.metric = 0
        self.since = 0
        self.claim = 0
        self.by_sync = 0
        self.age = 0
        self.ca_age = 1023


class Correlator:
    def __init__(self, sync_thr, confirm_thr, pend_timeout, decode_blocks, ending_blocks=0):
        self.sync_thr = sync_thr
        self.confirm_thr = confirm_thr
        self.pend_timeout = pend_timeout
        self.decode_blocks = decode_blocks
        self.ending_blocks = ending_blocks
        self.slots = [Slot() for _ in range(SLOTS)]
        self.history = [dict() for _ in range(SLOTS)]
        self.run_valid = False
        self.run_slot = 0
        self.run_ts = 0
        self.run_age = 0
        self.clear_valid = False
        self.clear_slot = 0
        self.events = []

    def sample(self, slot, t):
        if t < 0:
            return (0, 0)
        return self.history[slot].get(t, (0, 0))

    def block(self, n, samples, restarts):
        # a decode ends when its block count has passed, before this block's steps
        if self.run_valid and n >= self.run_ts + self.decode_blocks:
            self.run_valid = False
            self.clear_valid = True
            self.clear_slot = self.run_slot
        codes = []
        sums = []
        for s in range(SLOTS):
            code, ctx = self.step(s, n, samples[s], restarts[s])
            codes.append(code)
            sums.append(ctx)
        return codes, sums

    def record(self, kind, slot, time, bits):
        self.events.append((kind << 61) | (slot << 56) | ((time & 0xFFFFFFFF) << 24) | bits)

    def step(self, s, n, sample, restart):
        c = self.slots[s]
        i, q = sample

        # gain and codes
        g = gain(c.level)
        level = (c.level + abs(i) + abs(q) - (c.level >> 6)) & 0x3FFFF
        x = (quantize(i, g), quantize(q, g))
        self.history[s][n] = x
        self.history[s].pop(n - RING, None)

        # running sums
        a = self.sample(s, n - 492)
        b = self.sample(s, n - 508)
        cc = self.sample(s, n - 984)
        d = self.sample(s, n - 2000)
        e = self.sample(s, n - 2508)
        p1 = mul_conj(x, d)
        p2 = mul_conj(b, e)
        pca = (wrap(c.pca[0] + p1[0] - p2[0], 16), wrap(c.pca[1] + p1[1] - p2[1], 16))
        r1 = rot(n, mul_conj(x, a))
        r2 = rot(n - 492, mul_conj(a, cc))
        pba = (wrap(c.pba[0] + r1[0] - r2[0], 16), wrap(c.pba[1] + r1[1] - r2[1], 16))
        energy = (c.energy + x[0] ** 2 + x[1] ** 2 - b[0] ** 2 - b[1] ** 2) & 0x3FFF

        # metrics, and the steps since C against A passed its threshold
        mba = pba[0] ** 2 + pba[1] ** 2
        mca = pca[0] ** 2 + pca[1] ** 2
        sync_hit = (mba << 8) > self.sync_thr * energy * energy
        confirm_hit = (mca << 8) > self.confirm_thr * energy * energy
        ca_age = 1023 if restart else c.ca_age
        ca_age = 0 if confirm_hit else min(ca_age + 1, 1023)

        # pending claim, with a finished decode's clear first
        claim, by_sync = c.claim, c.by_sync
        if self.clear_valid and self.clear_slot == s:
            claim, by_sync = 0, 0
            self.clear_valid = False
        running_here = self.run_valid and self.run_slot == s
        since = min(c.since + 1, SINCE_MAX)
        age = c.age

        # a decode that signals its end is neither preempted nor aborted
        ending = (self.ending_blocks > 0 and self.run_valid
                  and n >= self.run_ts + self.decode_blocks - self.ending_blocks)

        declared = False
        confirm_fail = False
        state, count, confirmed, peak = c.state, c.count, c.confirmed, c.metric
        ts = n - 16
        if restart:
            state, count, confirmed = FILL, 1, 0
            if running_here and not ending:
                self.record(6, s, self.run_ts, 2)
                self.run_valid = False
            claim, by_sync = 0, 0
        elif c.state == FILL:
            count = c.count + 1
            if count == 2508:
                state, count = SEARCH, 0
        elif c.state == SEARCH:
            if sync_hit:
                state, peak, count = PEAK, mba, 0
        elif c.state == PEAK:
            if mba > c.metric:
                peak, count = mba, 0
            else:
                count = c.count + 1
                if count == 16:
                    if ca_age < 508:
                        declared = True
                        state, confirmed = CONFIRM, 0
                    else:
                        state, count = SEARCH, 0
        else:
            count = c.count + 1
            ok = c.confirmed or (confirm_hit and count >= 2984)
            confirmed = 1 if ok else 0
            if count == 3016:
                state, count, confirmed = SEARCH, 0, 0
                confirm_fail = not ok

        pending = claim and not running_here
        if declared:
            since = 16
            if not self.run_valid:
                start_age = age if pending else ts
                self.record(1, s, ts, 0)
                self.run_valid, self.run_slot, self.run_ts, self.run_age = True, s, ts, start_age
                claim, by_sync, age = 1, 0, start_age
            elif pending and ((age - self.run_age) & 0xFFFFFFFF) > 1 << 31 and not ending:
                self.record(6, self.run_slot, self.run_ts, 1)
                self.record(1, s, ts, 0)
                self.run_valid, self.run_slot, self.run_ts, self.run_age = True, s, ts, age
                by_sync = 0
            else:
                self.record(2, s, ts, self.run_slot)
                if not claim:
                    claim, by_sync, age = 1, 1, ts

        if c.state == CONFIRM and not restart and c.count + 1 == 3016:
            if confirm_fail:
                tsf = n - 3016
                aborted = self.run_valid and self.run_slot == s and self.run_ts == tsf and not ending
                self.record(3, s, tsf, 1 if aborted else 0)
                if aborted:
                    self.run_valid = False
                    claim = 0
                elif by_sync:
                    claim = 0
            by_sync = 0

        running_here = self.run_valid and self.run_slot == s
        if not declared and claim and not running_here and since > self.pend_timeout:
            self.record(4, s, n, 0)
            claim, by_sync = 0, 0

        c.level, c.energy, c.pca, c.pba = level, energy, pca, pba
        c.state, c.count, c.confirmed, c.metric = state, count, confirmed, peak
        c.since, c.claim, c.by_sync, c.age = since, claim, by_sync, age
        c.ca_age = ca_age
        code = ((x[0] & 7) << 3) | (x[1] & 7)
        ctx = (level | (energy << 18) | ((pca[0] & 0xFFFF) << 32) | ((pca[1] & 0xFFFF) << 48)
               | ((pba[0] & 0xFFFF) << 64) | ((pba[1] & 0xFFFF) << 80))
        return code, ctx


def bootstrap_symbols(rng, t0, symbols, power):
    """Sync symbol C-A-B at t0, then B-C-A symbols, at 6 Msps, with B shifted in frequency."""
    out = {}
    for k in range(symbols):
        a = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) * power for _ in range(2000)]
        base = t0 + 3000 * k
        if k == 0:
            parts = [("c", 508), ("a", 2000), ("b", 492)]
        else:
            parts = [("b", 492), ("c", 508), ("a", 2000)]
        t = base
        for name, length in parts:
            for j in range(length):
                if name == "a":
                    v = a[j]
                elif name == "c":
                    v = a[1492 + j]
                else:
                    v = a[1508 + j] * complex(math.cos(2 * math.pi * t / 2000), math.sin(2 * math.pi * t / 2000))
                out[t] = v
                t += 1
    return out


# slot, sync symbol start, symbols, amplitude over the noise
PLAN = [
    (8, 0, 1, 3.0),
    (10, 500, 1, 3.0),
    (17, 1000, 2, 3.0),
    (3, 3700, 2, 3.0),
    (17, 7000, 2, 3.0),
    (20, 11000, 2, 3.0),
    (11, 12000, 2, 3.0),
]


def scenario(seed, plan=PLAN):
    rng = random.Random(seed)
    noise = [rng.choice([20.0, 60.0, 200.0, 600.0]) for _ in range(SLOTS)]
    noise[11] = 6.0
    signals = [dict() for _ in range(SLOTS)]
    for slot, t0, symbols, scale in plan:
        signals[slot].update(bootstrap_symbols(rng, t0, symbols, noise[slot] * scale))
    return noise, signals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--blocks", type=int, default=18100)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--sync-thr", type=int, default=77)
    parser.add_argument("--confirm-thr", type=int, default=64)
    parser.add_argument("--pend-timeout", type=int, default=7000)
    parser.add_argument("--decode-blocks", type=int, default=3400)
    parser.add_argument("--ending-blocks", type=int, default=0,
                        help="the decoder signals its end over the last blocks of each decode")
    parser.add_argument("--restart", default="20:14500")
    parser.add_argument("--new-thresholds", default="12500:77:200",
                        help="block:sync:confirm, the thresholds committed for that block on")
    parser.add_argument("--plan", help="slot:start:symbols,... in place of the default bootstraps")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    plan = PLAN
    if args.plan:
        plan = [tuple(int(v) for v in item.split(":")) + (3.0,) for item in args.plan.split(",")]
    noise, signals = scenario(args.seed, plan)
    rng = random.Random(args.seed + 1)
    restarts = {}
    for item in args.restart.split(","):
        if item:
            slot, n = item.split(":")
            restarts.setdefault(int(n), set()).add(int(slot))

    model = Correlator(args.sync_thr, args.confirm_thr, args.pend_timeout, args.decode_blocks, args.ending_blocks)
    with open(os.path.join(args.out, "stream.hex"), "w") as stream_file, \
            open(os.path.join(args.out, "codes.hex"), "w") as code_file, \
            open(os.path.join(args.out, "sums.hex"), "w") as sum_file:
        change_block, new_sync, new_confirm = (int(v) for v in args.new_thresholds.split(":"))
        for n in range(args.blocks):
            if n == change_block:
                model.sync_thr, model.confirm_thr = new_sync, new_confirm
            samples = []
            flags = []
            for s in range(SLOTS):
                v = complex(rng.gauss(0, noise[s]), rng.gauss(0, noise[s])) + signals[s].get(n, 0)
                i = max(-2048, min(2047, int(round(v.real))))
                q = max(-2048, min(2047, int(round(v.imag))))
                r = 1 if s in restarts.get(n, ()) else 0
                samples.append((i, q))
                flags.append(r)
                stream_file.write("%07x\n" % ((r << 24) | ((i & 0xFFF) << 12) | (q & 0xFFF)))
            codes, sums = model.block(n, samples, flags)
            for s in range(SLOTS):
                code_file.write("%02x\n" % codes[s])
                sum_file.write("%024x\n" % sums[s])
    with open(os.path.join(args.out, "events.hex"), "w") as f:
        for e in model.events:
            f.write("%016x\n" % e)
    with open(os.path.join(args.out, "params.hex"), "w") as f:
        for value in (args.blocks, args.sync_thr, args.confirm_thr, args.pend_timeout,
                      args.decode_blocks, len(model.events), change_block, new_sync, new_confirm,
                      args.ending_blocks):
            f.write("%08x\n" % value)
    names = {1: "SYNC_DECODE", 2: "SYNC_PENDING", 3: "CONFIRM_FAIL", 4: "PENDING_DROP", 6: "DECODE_ABORT"}
    for e in model.events:
        print("%-13s slot %2d time %6d bits %d" % (names[e >> 61], (e >> 56) & 31, (e >> 24) & 0xFFFFFFFF, e & 0xFFFFFF))


if __name__ == "__main__":
    main()
