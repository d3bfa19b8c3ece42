#!/usr/bin/env python3
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import codebook  # noqa: E402
import fixed  # noqa: E402
import gram  # noqa: E402
import lane  # noqa: E402

FIELD_BITS = gram.FIELD_BITS
LEGAL = 1 << 33                 # largest field magnitude of a Gram from a channel
TOP = (1 << (FIELD_BITS - 1)) - 1
BOTTOM = -(1 << (FIELD_BITS - 1))
PAIR_CANDIDATES = range(50)     # rank 1 and rank 2
RECORD_DIGITS = 592

# Every kind of job that the vectors must hold at least once
KINDS = ("rank 1", "rank 2", "shift 0", "shift 1", "zero Gram", "largest legal field", "M saturated",
         "P0 clamped", "P0 at its quotient", "P1 counted", "P1 clamped", "P1 at its quotient",
         "P1 one below its quotient", "S11 negative", "S11 saturated", "S11 tie rounded down",
         "S11 tie rounded up", "T1 rounded up to sigma 2^13")


def gaussian(rng):
    return complex(rng.gauss(0, 1), rng.gauss(0, 1))


def channel_gram(rng, paths, noise):
    """Gram matrix of 16 rows, full rank or of a few paths, with unit-scale entries."""
    if paths == 0:
        rows = [[gaussian(rng) for _ in range(4)] for _ in range(16)]
    else:
        directions = [[gaussian(rng) for _ in range(4)] for _ in range(paths)]
        rows = []
        for _ in range(16):
            gains = [gaussian(rng) for _ in range(paths)]
            rows.append([sum(g * d[p] for g, d in zip(gains, directions)) + noise * gaussian(rng)
                         for p in range(4)])
    return [[sum(r[p].conjugate() * r[q] for r in rows) for q in range(4)] for p in range(4)]


def legal_group(rng):
    """(fields, shift) of a channel Gram whose largest diagonal field is log-uniform from 2^4 to 2^34 at
    shift 0. The shift is the Gram unit's: 1 where that field would pass 2^33."""
    matrix = channel_gram(rng, rng.choice((0, 1, 1, 2, 3)), rng.choice((0.0, 0.001, 0.05)))
    largest = max(matrix[p][p].real for p in range(4))
    octave = 33 if rng.random() < 0.3 else rng.randint(4, 32)
    target = 2.0 ** (octave + rng.random())
    shift = max(0, round(target).bit_length() - 33)
    assert shift <= gram.SHIFT_MAX
    unit = target / largest / 2 ** shift
    fields = [round(matrix[p][p].real * unit) for p in range(4)]
    for p, q in gram.PAIRS:
        fields += [round(matrix[p][q].real * unit), round(matrix[p][q].imag * unit)]
    assert max(abs(field) for field in fields) <= LEGAL
    return fields, shift


def small_group(rng, spread):
    """An indefinite group of small fields, which puts M near the identity and its pivots at their clamps."""
    return [rng.randint(-spread, spread) for _ in range(16)], rng.randrange(2)


def extreme_group(rng):
    """Fields anywhere in 35 bits, mostly at or near the bounds, which saturate M and S11."""
    choices = (TOP, BOTTOM, TOP >> 1, BOTTOM >> 1, 0)
    fields = [rng.choice(choices) if rng.random() < 0.8 else rng.randint(BOTTOM, TOP) for _ in range(16)]
    return fields, rng.randrange(2)


def job_kinds(fields, c, shift):
    """The kinds that one group gives one candidate."""
    kinds = {f"rank {lane.rank_of(c)}", f"shift {shift}"}
    if not any(fields):
        kinds.add("zero Gram")
    if max(abs(field) for field in fields) == LEGAL:
        kinds.add("largest legal field")
    matrix = lane.form_matrix(fields, c, shift)
    used = (matrix[(0, 0)][0], matrix[(1, 1)][0]) + matrix[(1, 0)]
    if any(abs(value) == 1 << (lane.M_BITS - 1) or value == (1 << (lane.M_BITS - 1)) - 1 for value in used):
        kinds.add("M saturated")
    steps = lane.eliminate(matrix, c, shift)
    m00, pivot0, threshold0 = steps[0]
    quotient0 = -(-threshold0 >> (lane.THRESHOLD_BITS + shift))
    if not lane.unclamped(m00, threshold0, shift):
        kinds.add("P0 clamped")
    if m00 == quotient0:
        kinds.add("P0 at its quotient")
    exponent0 = pivot0.bit_length() - 1
    sigma = codebook.INVERSE_POWER[c] // 4
    threshold1 = steps[1][2]
    if threshold1 == sigma << 13:
        kinds.add("T1 rounded up to sigma 2^13")
    numerator = pivot0 * matrix[(1, 1)][0] - matrix[(1, 0)][0] ** 2 - matrix[(1, 0)][1] ** 2
    rounded = fixed.round_shift(numerator, exponent0)
    # P0 < 2^(e0 + 1), so S11 saturates only below
    assert rounded < 1 << 35
    if rounded < -(1 << 35):
        kinds.add("S11 saturated")
    if exponent0 > 0 and numerator % (1 << exponent0) == 1 << (exponent0 - 1):
        kinds.add("S11 tie rounded up" if rounded & 1 == 0 and rounded != numerator >> exponent0
                  else "S11 tie rounded down")
    if lane.rank_of(c) == 2:
        s11 = steps[1][0]
        quotient1 = -(-threshold1 >> (lane.THRESHOLD_BITS + shift))
        if s11 < 0:
            kinds.add("S11 negative")
        kinds.add("P1 counted" if lane.unclamped(s11, threshold1, shift) else "P1 clamped")
        if s11 == quotient1:
            kinds.add("P1 at its quotient")
        if s11 == quotient1 - 1:
            kinds.add("P1 one below its quotient")
    return kinds


def pack(groups, shifts):
    word = 0
    for g, fields in enumerate(groups):
        for i, value in enumerate(fields):
            word |= fixed.to_field(value, FIELD_BITS) << (560 * g + FIELD_BITS * i)
    for g, shift in enumerate(shifts):
        word |= shift << (2240 + g)
    return word


def gap(rng):
    """Cycles from the strobe of group 3 to the next strobe of group 0: the lane's cadence of 8, other
    multiples of 8, or a pause of 40 cycles or more."""
    pick = rng.random()
    if pick < 0.75:
        return 8
    if pick < 0.85:
        return 8 * rng.randint(2, 4)
    if pick < 0.95:
        return rng.randint(40, 60)
    return rng.randint(61, 200)


def record(groups, shifts, c, pause, reset):
    capacity = sum(lane.group_log2det(fields, c, shift) for fields, shift in zip(groups, shifts))
    assert 0 <= capacity < 1 << 21
    word = pack(groups, shifts)
    word |= c << 2248
    word |= codebook.scale_code(c) << 2256
    word |= codebook.matrix_word(c) << 2264
    word |= capacity << 2312
    word |= pause << 2344
    word |= reset << 2360
    return f"{word:0{RECORD_DIGITS}x}"


def groups_of(rng, maker):
    made = [maker(rng) for _ in range(4)]
    return [fields for fields, _ in made], [shift for _, shift in made]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=3000, help="candidates on random legal groups")
    parser.add_argument("--out", required=True, help="folder for pair_records.hex and pair_count.hex")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    seen = {kind: 0 for kind in KINDS}
    lines = []

    def add(groups, shifts, c, reset=0):
        for fields, shift in zip(groups, shifts):
            for kind in job_kinds(fields, c, shift):
                seen[kind] += 1
        lines.append(record(groups, shifts, c, gap(rng), reset))

    # Every pair candidate on the zero Gram at both shifts and on the largest legal fields
    zero = [[0] * 16] * 4
    ones = [LEGAL] * 4 + [LEGAL, 0] * 6
    diagonal = [LEGAL] * 4 + [0] * 12
    conjugate = [LEGAL, LEGAL, 0, 0] + [0, LEGAL] + [0] * 10
    for c in PAIR_CANDIDATES:
        add(zero, [0, 1, 1, 0], c)
        add([ones, diagonal, ones, conjugate], [1, 0, 0, 1], c)

    # Fields at the bounds of 35 bits saturate M for some candidates. With P0 just below 2^20 or 2^30
    # (M = diag(P0, P1) for rank 1 and 2 TPMI 0), T1 rounds up to sigma 2^13.
    bounds = [[TOP] * 4 + [TOP, BOTTOM] * 6, [BOTTOM] * 16, [TOP, 0, TOP, 0] + [BOTTOM, TOP, 0, 0] * 3,
              [TOP] * 4 + [TOP, 0] * 6]
    for c in PAIR_CANDIDATES:
        add(bounds, [0, 1, 1, 0], c)
    rounding = [[16 * ((1 << 20) - 65), 16 * 5000] + [0] * 14, [16 * ((1 << 30) - 33), 16 * 5000] + [0] * 14]
    for c in (codebook.candidate_index(1, 0), codebook.candidate_index(2, 0)):
        add(rounding + rounding, [0, 1, 0, 1], c)

    # Clamps and pivots near their quotients from small indefinite groups, and saturation from fields at
    # the bounds, for every pair candidate
    for c in PAIR_CANDIDATES:
        for spread in (40, 400, 4000):
            groups, shifts = groups_of(rng, lambda r: small_group(r, spread))
            add(groups, shifts, c)
        for _ in range(3):
            groups, shifts = groups_of(rng, extreme_group)
            add(groups, shifts, c)

    # Random legal groups, one candidate reset in the middle of its job
    for index in range(args.random):
        groups, shifts = groups_of(rng, legal_group)
        add(groups, shifts, rng.choice(PAIR_CANDIDATES), reset=int(index == args.random // 2))

    missing = [kind for kind, count in seen.items() if count == 0]
    for kind in KINDS:
        print(f"{kind:32s} {seen[kind]:7d} jobs")
    if missing:
        print("PAIR VECTORS FAIL, no job of kind: " + ", ".join(missing))
        return 1
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "pair_records.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "pair_count.hex"), "w") as handle:
        handle.write(f"{len(lines):08x}\n")
    print(f"{len(lines)} candidates written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
