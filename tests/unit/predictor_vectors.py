#!/usr/bin/env python3
import cmath
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import predictor  # noqa: E402
from fixed import to_field  # noqa: E402


def word(h, junk):
    # Sign-extended to 16 bits as received, or with junk above bit 11
    i = to_field(h[0], 16)
    q = to_field(h[1], 16)
    if junk:
        i = (i & 0xFFF) | (junk & 0xF000)
        q = (q & 0xFFF) | ((junk << 4) & 0xF000)
    return (q << 16) | i


def random_sample(rng, limit=2047):
    return (rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit))


def random_coef(rng, limit=32767):
    return (rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit))


def doppler_ue(rng):
    beats = []
    for _ in range(256):
        a = cmath.rect(rng.uniform(0.2, 0.9), rng.uniform(-3.14, 3.14))
        beats.append(tuple((round((a * cmath.exp(1j * 0.3 * n)).real * 2048),
                            round((a * cmath.exp(1j * 0.3 * n)).imag * 2048)) for n in range(3)))
    w1 = (round(cmath.exp(-0.3j).real * 16384), round(cmath.exp(-0.3j).imag * 16384))
    return {"w1": w1, "w2": (0, 0)}, beats


def cases(rng):
    ues = []
    state, beats = doppler_ue(rng)
    ues.append((state, beats, False))
    for limit_w, limit_h, junk in [(32767, 2047, False), (8192, 1024, True),
                                   (32767, 2047, True), (300, 2047, False)]:
        state = {"w1": random_coef(rng, limit_w), "w2": random_coef(rng, limit_w)}
        beats = [tuple(random_sample(rng, limit_h) for _ in range(3)) for _ in range(256)]
        ues.append((state, beats, junk))
    extreme = {"w1": (-32768, -32768), "w2": (-32768, 32767)}
    corners = [(-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048), (0, 0)]
    beats = [(corners[e % 5], corners[(e // 5) % 5], corners[(e // 25) % 5]) for e in range(256)]
    ues.append((extreme, beats, False))
    return ues


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    params_lines = []
    beat_lines = []
    expect_lines = []
    ues = cases(rng)
    for n, (state, beats, junk) in enumerate(ues):
        bank = n % 2
        w = 0
        for k, v in enumerate([state["w1"][0], state["w1"][1], state["w2"][0], state["w2"][1]]):
            w |= to_field(v, 16) << (16 * k)
        errpow = rng.getrandbits(20)
        ctx = rng.getrandbits(90)
        params_lines.append("%044x" % ((bank << 174) | (errpow << 154) | (w << 90) | ctx))
        for _h0, h1, h2 in beats:
            jh1 = rng.getrandbits(16) if junk else 0
            jh2 = rng.getrandbits(16) if junk else 0
            beat_lines.append("%016x" % ((word(h2, jh2) << 32) | word(h1, jh1)))
        for i, q in predictor.predict(state, beats):
            expect_lines.append("%06x" % ((to_field(q, 12) << 12) | to_field(i, 12)))
    files = {"predictor_params.hex": params_lines, "predictor_beats.hex": beat_lines,
             "predictor_expect.hex": expect_lines, "predictor_count.hex": ["%02x" % len(ues)]}
    for name, lines in files.items():
        with open(os.path.join(out, name), "w") as f:
            f.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
