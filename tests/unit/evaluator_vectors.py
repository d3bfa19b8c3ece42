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


def main():
    rng = random.Random(2024)
    path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(HERE, "evaluator_vectors.hex")
    lines = []
    # One hex line per UE: {beat[63:0], 2'b0, cand_mask[61:0], ue_index[7:0], gram_matrix[1535:0]}
    for ue_index, mask, groups in cases(rng):
        expected = selector.select(ue_index, mask, groups)
        word = expected << 1608 | mask << 1544 | ue_index << 1536 | pack(groups)
        lines.append(f"{word:0420x}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{len(lines)} UEs written to {path}")


if __name__ == "__main__":
    main()
