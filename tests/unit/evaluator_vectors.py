#!/usr/bin/env python3
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import codebook  # noqa: E402
import fixed  # noqa: E402
import selector  # noqa: E402

FULL = (1 << 62) - 1


def gaussian(rng):
    return complex(rng.gauss(0, 1), rng.gauss(0, 1))


def channel_groups(rng, paths, amplitude, noise=0.005):
    """Four groups of Q16.8 fields from 16 rows (4 subbands x 4 rx) per group."""
    groups = []
    for _ in range(4):
        if paths == 0:
            rows = [[gaussian(rng) * amplitude for _ in range(4)] for _ in range(16)]
        else:
            directions = [[gaussian(rng) for _ in range(4)] for _ in range(paths)]
            rows = []
            for _ in range(16):
                gains = [gaussian(rng) for _ in range(paths)]
                rows.append([(sum(g * d[p] for g, d in zip(gains, directions))
                              + noise * gaussian(rng)) * amplitude for p in range(4)])
        gram = [[sum(r[p].conjugate() * r[q] for r in rows) for q in range(4)]
                for p in range(4)]
        fields = [fixed.sat(round(gram[p][p].real * 256), 24) for p in range(4)]
        for p, q in ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)):
            fields.append(fixed.sat(round(gram[p][q].real * 256), 24))
            fields.append(fixed.sat(round(gram[p][q].imag * 256), 24))
        groups.append(fields)
    return groups


def pack(groups):
    word = 0
    for g, fields in enumerate(groups):
        for i, value in enumerate(fields):
            word |= fixed.to_field(value, 24) << (384 * g + 24 * i)
    return word


def cases(rng):
    top = (1 << 23) - 1
    bottom = -(1 << 23)
    yield 0x11, FULL, channel_groups(rng, 0, 2.0)
    yield 0x22, codebook.coherence_mask(1), channel_groups(rng, 1, 4.0)
    yield 0x33, codebook.coherence_mask(0), channel_groups(rng, 2, 1.0)
    # Register mask of fully coherent precoders only, nonCoherent UE
    yield 0x44, codebook.coherence_mask(0) & ~codebook.coherence_mask(1), channel_groups(rng, 0, 1.0)
    yield 0x55, FULL, [[0] * 16] * 4
    yield 0x66, rng.getrandbits(62), channel_groups(rng, 0, 0.2)
    yield 0x77, FULL, [[top] * 4 + [top, bottom] * 6, [bottom] * 16,
                       [top, 0, top, 0] + [bottom, top, 0, 0] * 3, [top] * 16]
    yield 0x88, 1 << 61, channel_groups(rng, 0, 3.0)
    yield 0x99, 0, channel_groups(rng, 0, 1.0)
    yield 0xAA, 0, channel_groups(rng, 0, 1.0)
    yield 0xBB, FULL, channel_groups(rng, 2, 30.0)
    yield 0xCC, codebook.coherence_mask(2) & rng.getrandbits(62), channel_groups(rng, 1, 0.05)
    yield 0xDD, FULL, channel_groups(rng, 1, 10.0, noise=0.0)
    # Extreme fields that, for some candidate, saturate every entry and step of the elimination
    extreme = [top, bottom, top, bottom, top, top, bottom, top, bottom, bottom, top, bottom, bottom, top, top,
               bottom]
    inverted = [-1 - field for field in extreme]
    yield 0xEE, FULL, [extreme, inverted, extreme, inverted]
    # Groups in which saturating a step-1 or step-2 result one bit wider would change a group term
    yield 0xF0, FULL, [
        [-30451, 647131, 689182, -322931, 491252, 523042, -685905, 792562, -595880, -361976, 600855, 505508,
         1005347, -924530, 919895, -866178],
        [1884186, 1442114, 1564617, -1527598, -543061, -295400, -1811547, 1504995, 1380236, 878981, 880606,
         -853861, -596441, -201405, -172313, -1599329],
        [3802550, -6885464, 6871455, -2698883, 3865162, 3782398, 1353392, -5130399, 6352752, -1434898, 5836877,
         -1412077, -4576213, -6397504, -6301214, -6534034],
        [851113, 788332, 848754, -848904, 929478, 474654, 332278, -665963, -21104, 166040, -370380, -294433,
         414393, 291708, -256862, -609992]]


def main():
    rng = random.Random(2024)
    path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(HERE, "evaluator_vectors.hex")
    capacity_path = os.path.join(os.path.dirname(path), "evaluator_capacities.hex")
    lines = []
    capacity_lines = []
    # One hex line per UE: {beat[63:0], 2'b0, cand_mask[61:0], ue_index[7:0], gram_matrix[1535:0]}
    # and in the second file the capacity of every candidate c in bits 24c+20:24c
    for ue_index, mask, groups in cases(rng):
        expected = selector.select(ue_index, mask, groups)
        word = expected << 1608 | mask << 1544 | ue_index << 1536 | pack(groups)
        lines.append(f"{word:0420x}")
        capacities = 0
        for c in range(62):
            capacities |= selector.capacity(groups, c) << (24 * c)
        capacity_lines.append(f"{capacities:0372x}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(capacity_path, "w") as out:
        out.write("\n".join(capacity_lines) + "\n")
    print(f"{len(lines)} UEs written to {path} and {capacity_path}")


if __name__ == "__main__":
    main()
