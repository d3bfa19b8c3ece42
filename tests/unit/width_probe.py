"""Rank-deficient probe of the model with the Gram fields, M and the step results widened by w bits."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import codebook  # noqa: E402
import fixed  # noqa: E402
import gram  # noqa: E402
import lane  # noqa: E402
import selector  # noqa: E402
import top  # noqa: E402
from codebook import CANDIDATES  # noqa: E402
from test_capacity import UE_INDEX, float_group_capacities  # noqa: E402

NOISE_VARS = (0, 1, 4, 16, 64)
RANKS = (1, 2, 3)
KINDS = ("repeated", "integer", "gaussian")


# WIDTHS
# Absolute widths of release 4.1 plus w, so the probe means the same on any model.
def widen(w):
    gram.FIELD_BITS = 24 + w
    gram.SHIFT_MAX = max(0, 12 - w)
    gram.group_shift = lambda sums, shift: max(
        0, (sums[0] | sums[1] | sums[2] | sums[3]).bit_length() - shift - 16 - w)
    lane.M_BITS = 24 + w
    lane.STEP_BITS = (25 + w, 26 + w, 27 + w)
    lane.SHIFT_MAX = max(0, 12 - w)
    lane.log2_fixed = log2_wide


def log2_wide(x):
    assert x > 0
    exponent = x.bit_length() - 1
    mantissa = ((x << 26) >> exponent) - (1 << 26)
    index = mantissa >> 20
    fraction = (mantissa >> 10) & 1023
    slope = lane.LOG_TABLE[index + 1] - lane.LOG_TABLE[index]
    return (exponent << 12) + lane.LOG_TABLE[index] + fixed.round_shift(slope * fraction, 10)


# CHANNELS
def gaussian(rng):
    return complex(rng.gauss(0, 1), rng.gauss(0, 1))


def samples_of(rng, rank, kind):
    """256 samples of a static channel whose 64 rows span rank port vectors: repeated integer
    vectors near full scale, Gaussian-integer combinations, or Gaussian with noise 60 dB down."""
    if kind == "repeated":
        vectors = [[(rng.choice((-1, 1)) * rng.randint(1024, 2047),
                     rng.choice((-1, 1)) * rng.randint(1024, 2047)) for _ in range(4)]
                   for _ in range(rank)]
        vectors[0][rng.randrange(4)] = (-2048, -2048)
        return [sample for row in range(64) for sample in vectors[row % rank]]
    if kind == "integer":
        limit = int(math.sqrt(2047 / (2 * rank)))

        def component():
            return rng.choice((-1, 1)) * rng.randint(limit // 2, limit)

        vectors = [[complex(component(), component()) for _ in range(4)] for _ in range(rank)]
        samples = []
        for _ in range(64):
            gains = [complex(component(), component()) for _ in range(rank)]
            for p in range(4):
                value = sum(g * v[p] for g, v in zip(gains, vectors))
                samples.append((int(value.real), int(value.imag)))
        return samples
    vectors = [[gaussian(rng) for _ in range(4)] for _ in range(rank)]
    rows = []
    for _ in range(64):
        gains = [gaussian(rng) for _ in range(rank)]
        rows.append([sum(g * v[p] for g, v in zip(gains, vectors)) + 1e-3 * gaussian(rng)
                     for p in range(4)])
    peak = max(max(abs(h.real), abs(h.imag)) for row in rows for h in row)
    return [(round(h.real / peak * 2047), round(h.imag / peak * 2047)) for row in rows for h in row]


# PROBE
def probe():
    """(largest shift, largest group term error, misses over 1 bit/s/Hz), errors in bits."""
    rng = random.Random(41)
    largest_shift = 0
    largest_error = 0.0
    misses = 0
    for rank in RANKS:
        for kind in KINDS:
            samples = samples_of(rng, rank, kind)
            for noise_var in NOISE_VARS:
                groups, shifts = gram.scaled_gram(samples, noise_var, 0)
                reference = float_group_capacities(samples, gram.sigma2(noise_var, 0) / 2.0 ** 20)
                largest_shift = max(largest_shift, max(shifts))
                for g in range(4):
                    worst = max(abs(lane.group_log2det(groups[g], c, shifts[g]) / 4096
                                    - reference[g][c]) for c in range(62))
                    largest_error = max(largest_error, worst)
                    misses += worst > 1.0
                result = selector.select(UE_INDEX, top.MASK_ALL, groups, shifts)
                mean = [sum(values[c] for values in reference) / 4 for c in range(62)]
                chosen = codebook.candidate_index((result >> 8) & 7, (result >> 11) & 31)
                field = abs(((result >> 16) & 0xFFF) / 32.0 - mean[chosen])
                per_rank = max(abs(((result >> (28 + 9 * r)) & 0x1FF) / 4.0
                                   - max(v for c, v in enumerate(mean)
                                         if CANDIDATES[c].rank == r + 1)) for r in range(4))
                misses += max(field, per_rank, max(mean) - mean[chosen]) > 1.0
    return largest_shift, largest_error, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("widths", type=int, nargs="+", help="bits added to every width")
    args = parser.parse_args()
    print(" w  largest shift  largest term error  misses")
    for w in args.widths:
        widen(w)
        shift, error, misses = probe()
        print("%2d  %13d  %18.3f  %6d" % (w, shift, error, misses))


if __name__ == "__main__":
    main()
