#!/usr/bin/env python3
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import rls  # noqa: E402
from fixed import to_field  # noqa: E402


def word(h, junk):
    i = to_field(h[0], 16)
    q = to_field(h[1], 16)
    if junk:
        i = (i & 0xFFF) | (junk & 0xF000)
        q = (q & 0xFFF) | ((junk << 4) & 0xF000)
    return (q << 16) | i


def quantise(value):
    return (max(-2048, min(2047, round(value.real * 2048))),
            max(-2048, min(2047, round(value.imag * 2048))))


def doppler(rng, level, omega, visit, noise):
    beats = []
    for _ in range(256):
        a = cmath.rect(level * rng.uniform(0.5, 1.0), rng.uniform(-math.pi, math.pi))
        beats.append(tuple(quantise(a * cmath.exp(1j * omega * (visit + o))
                                    + complex(rng.gauss(0, noise), rng.gauss(0, noise)))
                           for o in range(3)))
    return beats


def full_scale(rng):
    return [tuple((rng.choice((-2048, 2047)), rng.choice((-2048, 2047))) for _ in range(3))
            for _ in range(256)]


def ctx_word(rng, ue_index, restart, k):
    return ue_index | restart << 8 | rng.getrandbits(16) << 9 | k << 25 | rng.getrandbits(62) << 28


# Start states far from normal operation, stored in the SRAM by the bench. They reach the
# cross clamp, the diagonal floor and a negative quadratic form, which real traffic does not.
TINY = {"w1": (28971, 0), "w2": (0, -19908), "p11": 1, "p22": 48, "p12": (6, 0), "errpow": 367188}
INDEFINITE = {"w1": (100, 0), "w2": (0, 0), "p11": 100, "p22": 100, "p12": (-300, 0), "errpow": 1000}
EXTREME = {"w1": (-32768, 32767), "w2": (32767, -32768), "p11": 524287, "p22": 3,
           "p12": (-524288, 524287), "errpow": 1048575}

# (reset before, ue_index, restart, k, channel, stored start state)
PLAN = [
    (0, 9, 0, 3, ("doppler", 0.5, 0.3, 0.0), None),
    (0, 9, 0, 3, ("doppler", 0.5, 0.3, 0.0), None),
    (0, 9, 1, 3, ("doppler", 0.5, 0.3, 0.0), None),
    (0, 9, 0, 7, ("doppler", 0.4, 0.0, 0.01), None),
    (0, 9, 0, 7, ("doppler", 0.4, 0.0, 0.01), None),
    (0, 20, 0, 7, ("doppler", 0.05, 1.0, 0.002), None),
    (0, 9, 0, 5, ("doppler", 0.9, -0.5, 0.05), None),
    (0, 100, 0, 4, ("full",), None),
    (0, 100, 0, 4, ("full",), None),
    (1, 9, 0, 6, ("doppler", 0.5, 0.3, 0.0), None),
    (0, 20, 0, 3, ("doppler", 0.02, 0.2, 0.0), None),
    (0, 20, 0, 3, ("silent",), None),
    (0, 33, 0, 6, ("doppler", 0.7, 2.5, 0.1), None),
    (0, 20, 0, 3, ("doppler", 0.02, 0.2, 0.0), None),
    (0, 40, 0, 3, ("full",), TINY),
    (0, 41, 0, 5, ("doppler", 0.5, 0.0, 0.0), INDEFINITE),
    (0, 42, 0, 7, ("doppler", 0.5, 0.0, 0.0), EXTREME),
    (0, 42, 0, 7, ("doppler", 0.5, 0.1, 0.01), None),
]


def main(out_dir):
    os.makedirs(out_dir, exist_ok=True)
    rng = random.Random(20)
    store = rls.StateStore()
    ues = []
    beats_lines = []
    expect = []
    preloads = []
    counts = {"skip": 0, "negative_xpi": 0, "clamped": 0}
    for visit, (reset, ue_index, restart, k, channel, stored) in enumerate(PLAN):
        if reset:
            store.reset()
        preload = 0
        if stored is not None:
            word0, word1, word2 = rls.pack_state(stored)
            preload = word2 << 128 | word1 << 64 | word0
            store.words[ue_index] = (word0, word1, word2)
            store.valid[ue_index] = True
        preloads.append(preload)
        if channel[0] == "doppler":
            beats = doppler(rng, channel[1], channel[2], visit, channel[3])
        elif channel[0] == "full":
            beats = full_scale(rng)
        else:
            beats = [((0, 0), (0, 0), (0, 0))] * 256
        ctx = ctx_word(rng, ue_index, restart, k)
        state = store.load(ctx)
        trace = []
        state = rls.run_ue(state, beats, k, trace)
        store.store(ue_index, state)
        for key in counts:
            counts[key] += sum(1 for t in trace if t[key])
        junk = rng.getrandbits(16) if visit % 3 == 2 else 0
        ues.append((stored is not None) << 91 | reset << 90 | ctx)
        for h0, h1, h2 in beats:
            beats_lines.append(word(h2, junk) << 64 | word(h1, junk) << 32 | word(h0, junk))
        word0, word1, word2 = rls.pack_state(state)
        expect.append(word2 << 128 | word1 << 64 | word0)
    with open(os.path.join(out_dir, "rls_ues.hex"), "w") as f:
        f.writelines("%024x\n" % u for u in ues)
    with open(os.path.join(out_dir, "rls_beats.hex"), "w") as f:
        f.writelines("%024x\n" % b for b in beats_lines)
    with open(os.path.join(out_dir, "rls_expect.hex"), "w") as f:
        f.writelines("%048x\n" % e for e in expect)
    with open(os.path.join(out_dir, "rls_preload.hex"), "w") as f:
        f.writelines("%048x\n" % p for p in preloads)
    with open(os.path.join(out_dir, "rls_count.hex"), "w") as f:
        f.write("%02x\n" % len(ues))
    print("%d UEs, events: %s" % (len(ues), counts))


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else ".")
