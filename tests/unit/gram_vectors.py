#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import gram  # noqa: E402
from fixed import to_field  # noqa: E402


def random_samples(rng, amplitude):
    limit = min(2047, int(amplitude * 2048))
    return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(256)]


def random_ctx(rng, noise_var):
    ctx = rng.getrandbits(90)
    return (ctx & ~(0xFFFF << 9)) | (noise_var << 9)


def cases(rng):
    full_scale = [(-2048, -2048)] * 256
    alternating = [(2047, 2047), (-2048, -2048), (2047, 2047), (-2048, -2048)] * 64
    # At sigma2 = 31 these rows give sums that scale to exact halves
    halves = [(512, 0), (512, 0), (1536, 0), (-512, 0)] + [(0, 0)] * 252
    # At sigma2 = 9, Re G01 = 898773 is half an LSB plus bits below the rounding
    sticky = [(439, 140), (2047, 1)] + [(0, 0)] * 254
    return [
        (random_samples(rng, 0.5), 300, 2000),
        (full_scale, 0, 0),
        (alternating, 1, 0),
        (random_samples(rng, 1.0), 0xFFFF, 0xFFFFF),
        (random_samples(rng, 0.02), 0, 37),
        (random_samples(rng, 0.9), 5, 0),
        (random_samples(rng, 0.3), 1 << 10, 1 << 19),
        (random_samples(rng, 0.1), 0x8000, 0),
        (random_samples(rng, 0.7), 0, 1),
        (random_samples(rng, 0.05), 0x1234, 0x54321),
        (halves, 20, 11),
        (sticky, 9, 0),
    ]


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    samples_lines = []
    params_lines = []
    expect_lines = []
    ues = cases(rng)
    for samples, noise_var, errpow in ues:
        ctx = random_ctx(rng, noise_var)
        for i, q in samples:
            samples_lines.append("%06x" % ((to_field(q, 12) << 12) | to_field(i, 12)))
        params_lines.append("%028x" % ((errpow << 90) | ctx))
        for fields in gram.scaled_gram(samples, noise_var, errpow):
            for f in fields:
                expect_lines.append("%06x" % to_field(f, 24))
    files = {"gram_samples.hex": samples_lines, "gram_params.hex": params_lines,
             "gram_expect.hex": expect_lines, "gram_count.hex": ["%02x" % len(ues)]}
    for name, lines in files.items():
        with open(os.path.join(out, name), "w") as f:
            f.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
