#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import gram  # noqa: E402
from fixed import to_field  # noqa: E402

ZERO = (0, 0)
MAX_UES = 40                    # the bench's vector memory


def random_samples(rng, amplitude):
    limit = min(2047, int(amplitude * 2048))
    return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(256)]


def random_ctx(rng, noise_var):
    ctx = rng.getrandbits(90)
    return (ctx & ~(0xFFFF << 9)) | (noise_var << 9)


def rounding_case(samples, noise_var, errpow, group, field, shift, sticky):
    """Checks that a field lands on a rounding half at the given shift, with nonzero bits below
    the shift of L + e when sticky, and returns the case."""
    recip, reciprocal_shift = gram.reciprocal(gram.sigma2(noise_var, errpow))
    sums = gram.group_sums(samples, group)
    shifts = gram.scaled_gram(samples, noise_var, errpow)[1]
    assert shifts[group] == shift, (shifts, shift)
    product = sums[field] * recip
    dropped = reciprocal_shift + shift
    assert (product >> dropped) & ((1 << 19) - 1) == 1 << 18, field
    assert (product & ((1 << dropped) - 1) != 0) == sticky, field
    return samples, noise_var, errpow


def place(groups):
    """256 samples from {group: {row: {port: sample}}}, zero elsewhere."""
    samples = [ZERO] * 256
    for g, rows in groups.items():
        for r, ports in rows.items():
            for p, sample in ports.items():
                samples[64 * g + 4 * r + p] = sample
    return samples


def with_full_port(rows):
    """Rows of one group with port 0 at -2048 - 2048j on all 16, which gives e = 1 at the floor."""
    return {r: {**rows.get(r, {}), 0: (-2048, -2048)} for r in range(16)}


def cases(rng):
    # At the sigma2 floor every sample -2048 - 2048j gives the largest legal Gram, e = 1
    full_scale = [(-2048, -2048)] * 256
    alternating = [(2047, 2047), (-2048, -2048), (2047, 2047), (-2048, -2048)] * 64
    opposed = [(2047, -2048), (-2048, 2047), (-2048, -2048), (2047, 2047)] * 64
    # One row short of full scale on port 0 of group 1: e = 0 there with fields just below 2^33
    one_port = [(-2048, -2048), (700, -300), (-5, 2047), ZERO] * 64
    one_port[16 * 5] = (-2048, 2047)
    # At sigma2 = 31 (recip = 2^4 x 1082401) these rows give sums that scale to exact halves at e = 0
    halves = [(512, 0), (512, 0), (-512, 0), ZERO] + [ZERO] * 252
    # At the floor (L = 0) with port 0 at full scale (e = 1), halves of both signs at G = 2^19 and
    # 3 x 2^19 mod 2^20, and a set bit below the rounding at G = 524287 and -524289
    floor_halves = place({
        0: with_full_port({0: {1: (512, 512)}, 1: {2: (1024, 0)}, 2: {2: (512, 512)},
                           3: {3: (724, 10)}, 4: {3: (3, 1)}, 5: {3: (1, 0)}}),
        1: with_full_port({0: {1: (512, 0), 2: (-1024, 0)}, 1: {1: (1024, 0), 3: (-1536, 0)},
                           2: {2: (724, 0), 3: (-724, 0)}, 3: {2: (113, 0), 3: (-1, 0)}})})
    # At sigma2 = 3 (L = 1, e = 0) a set bit below the rounding at G = 524285 and -524291, and
    # halves of both signs at G = 2^19 and 3 x 2^19
    three_halves = place({
        0: {0: {1: (724, 10)}, 1: {1: (3, 0)}, 2: {2: (724, 0), 3: (-724, 0)},
            3: {2: (115, 0), 3: (-1, 0)}},
        1: {0: {0: (512, 512)}, 1: {1: (1024, 0)}, 2: {1: (512, 512)}},
        2: {0: {0: (512, 0), 1: (-1024, 0)}, 1: {2: (1024, 0), 3: (-1536, 0)}},
        3: with_full_port({})})
    ues = [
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
        rounding_case(halves, 20, 11, 0, 4, 0, False),
        rounding_case(floor_halves, 0, 0, 0, 1, 1, False),
        rounding_case(floor_halves, 0, 0, 1, 10, 1, False),
        rounding_case(floor_halves, 0, 0, 0, 3, 1, True),
        rounding_case(floor_halves, 0, 0, 1, 14, 1, True),
        rounding_case(three_halves, 3, 0, 1, 0, 0, False),
        rounding_case(three_halves, 3, 0, 2, 4, 0, False),
        rounding_case(three_halves, 3, 0, 0, 1, 0, True),
        rounding_case(three_halves, 3, 0, 0, 14, 0, True),
        (opposed, 0, 0),
        (random_samples(rng, 1.0), 0, 1),
        (random_samples(rng, 0.5), 64, 4),
        (one_port, 0, 0),
        (one_port, 0, 1),
    ]
    # Full scale at sigma2 = 2^k + 1 and 2^k + 2 up to the largest noise_var and error power:
    # e = 0 from sigma2 = 2 on
    for k in range(0, 21, 2):
        value = (1 << k) + 1 + k % 4 // 2
        noise_var = min(value, 0xFFFF)
        ues.append((full_scale, noise_var, value - noise_var))
    ues.append((random_samples(rng, 1.0), 2, 2))
    return ues


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    samples_lines = []
    params_lines = []
    expect_lines = []
    shift_lines = []
    seen = set()
    ues = cases(rng)
    for samples, noise_var, errpow in ues:
        ctx = random_ctx(rng, noise_var)
        for i, q in samples:
            samples_lines.append("%06x" % ((to_field(q, 12) << 12) | to_field(i, 12)))
        params_lines.append("%028x" % ((errpow << 90) | ctx))
        groups, shifts = gram.scaled_gram(samples, noise_var, errpow)
        for fields in groups:
            for f in fields:
                expect_lines.append("%09x" % to_field(f, gram.FIELD_BITS))
        shift_lines.append("%x" % sum(shift << (gram.SHIFT_BITS * g) for g, shift in enumerate(shifts)))
        seen.update(shifts)
    assert seen == set(range(gram.SHIFT_MAX + 1)), seen
    assert len(ues) <= MAX_UES
    files = {"gram_samples.hex": samples_lines, "gram_params.hex": params_lines,
             "gram_expect.hex": expect_lines, "gram_shift.hex": shift_lines,
             "gram_count.hex": ["%02x" % len(ues)]}
    for name, lines in files.items():
        with open(os.path.join(out, name), "w") as f:
            f.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
