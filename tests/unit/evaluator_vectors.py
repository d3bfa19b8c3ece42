#!/usr/bin/env python3
import os
import random
import sys
from unittest import mock

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import codebook  # noqa: E402
import fixed  # noqa: E402
import gram  # noqa: E402
import lane  # noqa: E402
import predictor  # noqa: E402
import rls  # noqa: E402
import selector  # noqa: E402

FULL = (1 << 62) - 1
FIELD_BITS = 35
SHIFT_BITS = 1
GROUP_BITS = 16 * FIELD_BITS
MATRIX_BITS = 4 * GROUP_BITS
BOUND = 1 << 33                 # largest field magnitude that the Gram unit gives
TOP = (1 << 34) - 1
BOTTOM = -(1 << 34)
HADAMARD = codebook.candidate_index(4, 3)
MAX_UES = 32                    # the bench's vector memory


def gaussian(rng):
    return complex(rng.gauss(0, 1), rng.gauss(0, 1))


def group_fields(matrix, shift):
    """Q27.8 fields of Gs / 2^e from a 4x4 Gram matrix in units of Gs."""
    scale = 256.0 / 2 ** shift
    fields = [round(matrix[p][p].real * scale) for p in range(4)]
    for p, q in ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)):
        fields.append(round(matrix[p][q].real * scale))
        fields.append(round(matrix[p][q].imag * scale))
    return fields


def channel_gram(rng, paths, amplitude, noise=0.005):
    """Gram matrix of 16 rows (4 subbands x 4 rx), full rank or of a few paths."""
    if paths == 0:
        rows = [[gaussian(rng) * amplitude for _ in range(4)] for _ in range(16)]
    else:
        directions = [[gaussian(rng) for _ in range(4)] for _ in range(paths)]
        rows = []
        for _ in range(16):
            gains = [gaussian(rng) for _ in range(paths)]
            rows.append([(sum(g * d[p] for g, d in zip(gains, directions))
                          + noise * gaussian(rng)) * amplitude for p in range(4)])
    return [[sum(r[p].conjugate() * r[q] for r in rows) for q in range(4)] for p in range(4)]


def shift_for(matrix):
    """e as the Gram unit can give it: 1 where the largest diagonal field is 2^32 or more, else 0."""
    largest = round(max(matrix[p][p].real for p in range(4)) * 256)
    assert largest <= BOUND
    return int(largest >= 1 << 32)


def channel_groups(rng, paths, amplitude, noise=0.005):
    """(groups, shifts) of four channel Gram matrices."""
    groups = []
    shifts = []
    for _ in range(4):
        matrix = channel_gram(rng, paths, amplitude, noise)
        shift = shift_for(matrix)
        assert shift <= gram.SHIFT_MAX
        groups.append(group_fields(matrix, shift))
        shifts.append(shift)
    return groups, shifts


def shifted_groups(rng, paths, shifts, noise=0.005):
    """Four channel groups at the largest diagonal that the Gram unit gives with shift
    shifts[g]: 2^25 (1 - 2^-10) at e = 0, so that the fields come just below 2^33, and 2^25 at
    e = 1."""
    groups = []
    for shift in shifts:
        matrix = channel_gram(rng, paths, 1.0, noise)
        largest = max(matrix[p][p].real for p in range(4))
        target = 2.0 ** 25 * (1 - 2.0 ** -10) if shift == 0 else 2.0 ** 25
        matrix = [[value * target / largest for value in row] for row in matrix]
        fields = group_fields(matrix, shift)
        assert max(abs(value) for value in fields) <= BOUND
        groups.append(fields)
    return groups, list(shifts)


def pack(groups, shifts):
    word = 0
    for g, fields in enumerate(groups):
        for i, value in enumerate(fields):
            word |= fixed.to_field(value, FIELD_BITS) << (GROUP_BITS * g + FIELD_BITS * i)
    for g, shift in enumerate(shifts):
        assert 0 <= shift <= gram.SHIFT_MAX
        word |= shift << (MATRIX_BITS + SHIFT_BITS * g)
    return word


# WIDTH CHECKS
class Saturations:
    """Stands in for fixed.round_sat in the lane and notes the widths that saturated."""

    def __init__(self):
        self.widths = set()

    def __call__(self, x, n, bits):
        value = fixed.round_shift(x, n)
        result = fixed.sat(value, bits)
        if result != value:
            self.widths.add(bits)
        return result


def saturated_widths(fields, c, shift):
    with mock.patch.object(lane.fixed, "round_sat", Saturations()) as saturations:
        lane.group_terms(fields, c, shift)
    return saturations.widths


def narrower_step_changes_terms(fields, c, shift, step):
    """True when saturating the results of the step one bit narrower changes a term."""
    bits = list(lane.STEP_BITS)
    bits[step] -= 1
    with mock.patch.object(lane, "STEP_BITS", tuple(bits)):
        narrower = lane.group_terms(fields, c, shift)
    return narrower != lane.group_terms(fields, c, shift)


# CONSTRUCTED GROUPS
def eigen_group(c, weights):
    """Fields of G = sum over k of w_k conj(x_k) x_k^T, x_k column k of candidate c's V, so that M
    of candidate c is diagonal with entries w_k plus the identity."""
    columns = [[complex(*codebook.padded_column(c, k)[p]) for p in range(4)] for k in range(4)]
    matrix = [[sum(w * x[p].conjugate() * x[q] for w, x in zip(weights, columns)) for q in range(4)]
              for p in range(4)]
    fields = [int(matrix[p][p].real) for p in range(4)]
    for p, q in ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)):
        fields += [int(matrix[p][q].real), int(matrix[p][q].imag)]
    return fields


def precoded_group(c, entries):
    """Fields of G = V A V^H for a Hermitian A given by its lower triangle {(k, l): value}, so that
    M of candidate c (orthogonal columns of norm 2) is A plus the identity."""
    columns = [[complex(*codebook.padded_column(c, k)[p]) for p in range(4)] for k in range(4)]
    a = [[0j] * 4 for _ in range(4)]
    for (k, l), value in entries.items():
        a[k][l] = value
        a[l][k] = complex(value).conjugate()
    matrix = [[sum(columns[k][p] * a[k][l] * columns[l][q].conjugate() for k in range(4) for l in range(4))
               for q in range(4)] for p in range(4)]
    fields = [int(matrix[p][p].real) for p in range(4)]
    for p, q in ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)):
        fields += [int(matrix[p][q].real), int(matrix[p][q].imag)]
    return fields


def clamped_pivots(mask, groups, shifts):
    """(step, e, rounded up) of every clamped pivot in a step whose results feed a counted pivot,
    over the candidates of the mask. The clamp rounds up where T_k is not a multiple of
    2^(6 + e)."""
    found = set()
    for fields, shift in zip(groups, shifts):
        for c in range(62):
            if not (mask >> c) & 1:
                continue
            steps = lane.eliminate(lane.form_matrix(fields, c, shift), c, shift)
            for k, (diagonal, pivot, threshold) in enumerate(steps[:lane.rank_of(c) - 1]):
                if not lane.unclamped(diagonal, threshold, shift):
                    found.add((k, shift, threshold % (1 << (6 + shift)) != 0))
    return found


def largest_thresholds(mask, groups, shifts):
    """Steps k at which T_k reaches its bound 2^(14 + k)."""
    found = set()
    for fields, shift in zip(groups, shifts):
        for c in range(62):
            if (mask >> c) & 1:
                steps = lane.eliminate(lane.form_matrix(fields, c, shift), c, shift)
                found.update(k for k, step in enumerate(steps) if step[2] == 1 << (14 + k))
    return found


def fault_groups(noise_var):
    """The scaled Gram and shifts of the second visit of the high-SNR channel (k = 3)."""
    elements = []
    for e in range(256):
        sample = (((49 * e * e + 11 * e + 5) % 2801) - 1400, ((91 * e * e + 7 * e + 19) % 2801) - 1400)
        elements.append((sample, sample, sample))
    state = rls.initial_state()
    for _ in range(2):
        state = rls.run_ue(state, elements, 3)
    return gram.scaled_gram(predictor.predict(state, elements), noise_var, state["errpow"])


def deficient_groups(rng, rank, noise_var):
    """Groups and shifts of a channel whose rows cycle over rank integer port vectors near full
    scale, one with a port at -2048 - 2048j, so exactly of that rank, with error power 0."""
    vectors = []
    for _ in range(rank):
        vectors.append([(rng.choice((-1, 1)) * rng.randint(1024, 2047),
                         rng.choice((-1, 1)) * rng.randint(1024, 2047)) for _ in range(4)])
    vectors[0][rng.randrange(4)] = (-2048, -2048)
    samples = [sample for row in range(64) for sample in vectors[row % rank]]
    return gram.scaled_gram(samples, noise_var, 0)


def cases(rng):
    yield 0x11, FULL, channel_groups(rng, 0, 2.0)
    yield 0x22, codebook.coherence_mask(1), channel_groups(rng, 1, 4.0)
    yield 0x33, codebook.coherence_mask(0), channel_groups(rng, 2, 1.0)
    # Register mask of fully coherent precoders only, nonCoherent UE
    yield 0x44, codebook.coherence_mask(0) & ~codebook.coherence_mask(1), channel_groups(rng, 0, 1.0)
    yield 0x55, FULL, ([[0] * 16] * 4, [0] * 4)
    yield 0x56, FULL, ([[0] * 16] * 4, [1, 0, 1, 1])
    yield 0x66, rng.getrandbits(62), channel_groups(rng, 0, 0.2)
    yield 0x88, 1 << 61, channel_groups(rng, 0, 3.0)
    yield 0x99, 0, channel_groups(rng, 0, 1.0)
    yield 0xAA, 0, channel_groups(rng, 0, 1.0)
    yield 0xBB, FULL, channel_groups(rng, 2, 30.0)
    yield 0xCC, codebook.coherence_mask(2) & rng.getrandbits(62), channel_groups(rng, 1, 0.05)
    yield 0xDD, FULL, channel_groups(rng, 1, 10.0, noise=0.0)

    # Both shifts on full-rank, rank-1 and rank-2 channels at the largest diagonal of each
    yield 0xE0, FULL, shifted_groups(rng, 0, (0, 1, 0, 1))
    yield 0xE1, FULL, shifted_groups(rng, 2, (1, 0, 1, 1))
    yield 0xE2, FULL, shifted_groups(rng, 1, (0, 0, 1, 0), noise=0.0)

    # Fields at 2^33, the largest the Gram unit gives, saturate the results of every step for some
    # candidate. An entry of M sums the 16 fields with weights whose real and imaginary parts come
    # to at most 16 in all, so M stays within 2^33 + 2^8 there and cannot saturate.
    extreme = [BOUND, -BOUND, BOUND, -BOUND, BOUND, BOUND, -BOUND, BOUND, -BOUND, -BOUND, BOUND, -BOUND,
               -BOUND, BOUND, BOUND, -BOUND]
    inverted = [-field for field in extreme]
    shifts = [0, 1, 1, 0]
    for fields, shift in zip((extreme, inverted, extreme, inverted), shifts):
        assert any(saturated_widths(fields, c, shift) == set(lane.STEP_BITS) for c in range(62))
        assert all(max(abs(v) for entry in lane.form_matrix(fields, c, shift).values() for v in entry)
                   <= BOUND + 256 for c in range(62))
    yield 0xEE, FULL, ([extreme, inverted, extreme, inverted], shifts)

    # Beyond the Gram unit's range, fields up to 2^34 - 1 saturate M and every step for some
    # candidate, and indefinite groups saturate the steps
    full = [TOP] * 16
    assert saturated_widths(full, codebook.candidate_index(4, 4), 0) == {lane.M_BITS} | set(lane.STEP_BITS)
    yield 0x77, FULL, ([[TOP] * 4 + [TOP, BOTTOM] * 6, [BOTTOM] * 16, [TOP, 0, TOP, 0] + [BOTTOM, TOP, 0, 0] * 3,
                        full], [1, 1, 0, 0])

    # Groups in which saturating the results of any one step one bit narrower changes the last
    # term of precoder rank 4 TPMI 3. M is diagonal with a last entry just below 2^34, and the
    # pivots before it sit just below twice a power of two, so the last diagonal nearly doubles
    # at each step. That needs fields above 2^33, which no channel gives.
    def narrow_group(shift):
        identity = 256 >> shift
        weights = [(512 >> shift) - 1 - identity, (472 >> shift) - identity, (472 >> shift) - identity]
        return eigen_group(HADAMARD, weights + [TOP - sum(weights) - identity - 64])
    narrow = [narrow_group(shift) for shift in (0, 1)]
    for fields, shift in zip(narrow, (0, 1)):
        assert BOUND < max(abs(v) for v in fields) <= TOP
        for step in range(3):
            assert narrower_step_changes_terms(fields, HADAMARD, shift, step), (shift, step)
        assert saturated_widths(fields, HADAMARD, shift) == set()
    yield 0xF0, FULL, ([narrow[0], narrow[1], eigen_group(HADAMARD, [4096, 1 << 20, 1 << 19, 1 << 32]), narrow[0]],
                       [0, 1, 1, 0])

    # The largest legal Gram (every sample -2048 - 2048j at the sigma2 floor, e = 1), a full-scale
    # alternating channel at the floor, then both beside the high-SNR Gram of the fault
    largest, largest_shifts = gram.scaled_gram([(-2048, -2048)] * 256, 0, 0)
    assert largest_shifts == [1] * 4 and largest[0] == [(1 << 32) - (1 << 7)] * 4 + [(1 << 32) - (1 << 7), 0] * 6
    alternating, alternating_shifts = gram.scaled_gram(
        [(2047, 2047), (-2048, -2048), (2047, 2047), (-2048, -2048)] * 64, 0, 0)
    yield 0xF1, FULL, (largest, largest_shifts)
    fault, fault_shifts = fault_groups(64)
    assert fault_shifts == [0] * 4
    yield 0x64, FULL, (fault, fault_shifts)
    yield 0x65, FULL, fault_groups(1024)
    yield 0xF2, codebook.coherence_mask(1), ([largest[0], alternating[0], fault[1], alternating[2]],
                                             [largest_shifts[0], alternating_shifts[0], fault_shifts[1],
                                              alternating_shifts[2]])

    # High-SNR rank-deficient groups: exactly rank 1, 2 and 3 at noise_var 0 to 64. Rank 1 at
    # noise_var 0 has a port at full scale on every row and takes e = 1
    for ue_index, rank, noise_var, shift in ((0xB1, 1, 0, 1), (0xB2, 2, 4, 0), (0xB3, 3, 64, 0), (0xB4, 1, 16, 0)):
        groups, shifts = deficient_groups(rng, rank, noise_var)
        assert shifts == [shift] * 4
        yield ue_index, FULL, (groups, shifts)

    # Clamped pivots in every step at both shifts, with T_k rounded up by the clamp where it is not
    # a multiple of 2^(6 + e). M = A + s 2^(4 - e) I for candidate rank 4 TPMI 3, and these
    # groups are indefinite, because the identity holds the pivots of a positive group above
    # their clamps.
    clamp_groups = [precoded_group(HADAMARD, {(0, 0): -300, (1, 1): 1000, (2, 2): -200, (3, 3): 4000}),
                    precoded_group(HADAMARD, {(0, 0): 70, (1, 1): -100, (2, 2): 300, (3, 3): 4000}),
                    precoded_group(HADAMARD, {(0, 0): 6, (1, 1): 4, (2, 2): -128, (3, 3): 1000}),
                    precoded_group(HADAMARD, {(0, 0): 300, (1, 1): -40, (2, 2): -90, (3, 3): 999})]
    yield 0xF3, FULL, (clamp_groups, [0, 0, 1, 1])

    # T_k reaches 2^(14 + k) at every step for candidate rank 4 TPMI 3 (s = 16) with pivots just
    # below powers of two, at both shifts
    def largest_threshold_group(shift):
        identity = 256 >> shift
        return precoded_group(HADAMARD, {(0, 0): 65535 - identity, (1, 0): 181, (1, 1): 65537 - identity,
                                         (2, 0): 181, (2, 1): 128, (2, 2): 65538 - identity, (3, 3): 5000})
    yield 0xF4, FULL, ([largest_threshold_group(0), largest_threshold_group(1),
                        largest_threshold_group(1), largest_threshold_group(0)], [0, 1, 1, 0])


def main():
    rng = random.Random(2024)
    path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(HERE, "evaluator_vectors.hex")
    capacity_path = os.path.join(os.path.dirname(path), "evaluator_capacities.hex")
    lines = []
    capacity_lines = []
    seen_shifts = set()
    clamps = set()
    thresholds = set()
    # One hex line per UE: {beat[63:0], 2'b0, cand_mask[61:0], ue_index[7:0], gram_shift[3:0],
    # gram_matrix[2239:0]} and in the second file the capacity of every candidate c in bits 24c+20:24c
    for ue_index, mask, (groups, shifts) in cases(rng):
        seen_shifts.update(shifts)
        clamps |= clamped_pivots(mask, groups, shifts)
        thresholds |= largest_thresholds(mask, groups, shifts)
        expected = selector.select(ue_index, mask, groups, shifts)
        low = MATRIX_BITS + 4 * SHIFT_BITS
        word = expected << (low + 72) | mask << (low + 8) | ue_index << low | pack(groups, shifts)
        lines.append(f"{word:0{(low + 136) // 4}x}")
        capacities = 0
        for c in range(62):
            capacities |= selector.capacity(groups, shifts, c) << (24 * c)
        capacity_lines.append(f"{capacities:0372x}")
    assert seen_shifts == set(range(gram.SHIFT_MAX + 1))
    assert len(lines) <= MAX_UES

    # Clamped pivots in every step at both shifts, rounded up in steps 1 and 2 (T_0 is a multiple
    # of 2^(6 + e) for every s), and T_k at its bound
    assert {(k, shift) for k, shift, _up in clamps} == {(k, e) for k in range(3) for e in (0, 1)}, clamps
    assert {(k, shift) for k, shift, up in clamps if up} == {(k, e) for k in (1, 2) for e in (0, 1)}, clamps
    assert thresholds == {0, 1, 2, 3}, thresholds
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(capacity_path, "w") as out:
        out.write("\n".join(capacity_lines) + "\n")
    print(f"{len(lines)} UEs written to {path} and {capacity_path}")


if __name__ == "__main__":
    main()
