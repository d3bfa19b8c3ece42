#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import gram  # noqa: E402
from fixed import to_field  # noqa: E402

ZERO = (0, 0)


def random_samples(rng, amplitude):
    limit = min(2047, int(amplitude * 2048))
    return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(256)]


def random_ctx(rng, noise_var):
    ctx = rng.getrandbits(90)
    return (ctx & ~(0xFFFF << 9)) | (noise_var << 9)


def rounding_case(samples, noise_var, errpow, field, shift, sticky):
    """Checks that group 0's field lands on a rounding half at the given shift, with nonzero bits
    below the shift of L + e and an even quotient when sticky, and returns the case."""
    recip, reciprocal_shift = gram.reciprocal(gram.sigma2(noise_var, errpow))
    sums = gram.group_sums(samples, 0)
    shifts = gram.scaled_gram(samples, noise_var, errpow)[1]
    assert shifts[0] == shift, (shifts, shift)
    product = sums[field] * recip
    dropped = reciprocal_shift + shift
    assert (product >> dropped) & ((1 << 19) - 1) == 1 << 18, field
    assert (product & ((1 << dropped) - 1) != 0) == sticky, field
    assert not sticky or (product >> (dropped + 19)) % 2 == 0, field
    return samples, noise_var, errpow


def cases(rng):
    # At the sigma2 floor every sample -2048 - 2048j gives the largest legal Gram, e = 1
    full_scale = [(-2048, -2048)] * 256
    alternating = [(2047, 2047), (-2048, -2048), (2047, 2047), (-2048, -2048)] * 64
    opposed = [(2047, -2048), (-2048, 2047), (-2048, -2048), (2047, 2047)] * 64
    # Diagonals just below 2^27 keep e = 0 at the sigma2 floor, which gives the largest fields, within
    # 2^23 of +-2^33
    near_full = [(-2048, -2047), (2047, 2047)] * 128
    # At sigma2 = 31 (recip = 2^4 x 1082401) these rows give sums that scale to exact halves at e = 0
    halves = [(512, 0), (512, 0), (-512, 0), ZERO] + [ZERO] * 252
    # e = 1 needs sigma2 = 1 and a diagonal of 2^27, so antenna 0 is at full scale in all 16 rows of
    # group 0. Re G01 and Im G01 (-2^19 and 2^19) are exact halves, and Re G23 (-2^19 - 1) is a half
    # with a sticky bit
    corner = [(-2048, -2048), ZERO, ZERO, ZERO] * 16 + [ZERO] * 192
    halves_e1 = list(corner)
    halves_e1[1] = (256, 0)
    sticky_e1 = list(corner)
    sticky_e1[2:4] = [(2047, 0), (-256, 0)]
    sticky_e1[6:8] = [(-257, 0), (1, 0)]
    # Re G01 on a half of the rounding with nonzero bits below it at e = 0, at sigma2 = 9 and 5
    sticky_e0 = [(-732, 437), (2047, 1)] + [ZERO] * 254
    sticky_e0_l2 = [(-1537, 506), (2047, 1)] + [ZERO] * 254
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
        rounding_case(halves, 20, 11, 4, 0, False),
        rounding_case(halves_e1, 1, 0, 4, 1, False),
        rounding_case(halves_e1, 1, 0, 5, 1, False),
        rounding_case(sticky_e1, 0, 1, 14, 1, True),
        rounding_case(sticky_e0, 9, 0, 4, 0, True),
        rounding_case(sticky_e0_l2, 5, 0, 4, 0, True),
        (opposed, 0, 0),
        (near_full, 1, 0),
        (random_samples(rng, 1.0), 0, 1),
        (random_samples(rng, 0.5), 64, 4),
    ]
    # Full scale at sigma2 = 2^k gives e = 0 and fields of about 2^(33 - k)
    for k in range(1, 12):
        ues.append((full_scale, 1 << k, 0))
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
            assert -2048 <= min(i, q) and max(i, q) <= 2047, (i, q)
            samples_lines.append("%06x" % ((to_field(q, 12) << 12) | to_field(i, 12)))
        params_lines.append("%028x" % ((errpow << 90) | ctx))
        groups, shifts = gram.scaled_gram(samples, noise_var, errpow)
        for fields in groups:
            for f in fields:
                expect_lines.append("%09x" % to_field(f, gram.FIELD_BITS))
        shift_lines.append("%x" % sum(shift << (gram.SHIFT_BITS * g) for g, shift in enumerate(shifts)))
        seen.update(shifts)
    assert seen == set(range(gram.SHIFT_MAX + 1)), seen
    files = {"gram_samples.hex": samples_lines, "gram_params.hex": params_lines,
             "gram_expect.hex": expect_lines, "gram_shift.hex": shift_lines,
             "gram_count.hex": ["%02x" % len(ues)]}
    for name, lines in files.items():
        with open(os.path.join(out, name), "w") as f:
            f.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
