import cmath
import math
import random
import unittest
from unittest import mock

import fixed
import codebook
import lane
import selector
from codebook import CANDIDATES, INVERSE_POWER

# Per-group error against the float reference, in bits. The largest is held to the bound at
# e = 0 for rank 4 at s = 4, the loosest of any candidate
TOLERANCE_WORST = 0.212
TOLERANCE_MEAN = 0.008

FIELD_BOUND = 1 << 22


def gram_fields(channel):
    """(fields, e): the Gram matrix of a list of 4-port rows as Q16.8 fields of Gs / 2^e, with e
    such that the largest diagonal lies between 2^21 and 2^22 where e > 0."""
    gram = [[sum(row[p].conjugate() * row[q] for row in channel)
             for q in range(4)] for p in range(4)]
    largest = round(max(gram[p][p].real for p in range(4)) * 256)
    shift = max(0, largest.bit_length() - 22)
    assert shift <= lane.SHIFT_MAX
    scale = 256 / 2 ** shift
    fields = [0] * 16
    for p in range(4):
        fields[p] = round(gram[p][p].real * scale)
    for (p, q), i in lane.OFF_DIAGONAL_FIELD.items():
        fields[i] = round(gram[p][q].real * scale)
        fields[i + 1] = round(gram[p][q].imag * scale)
    assert max(abs(value) for value in fields) <= FIELD_BOUND
    return fields, shift


def float_log2det(fields, c, shift=0):
    gram = [[0j] * 4 for _ in range(4)]
    unit = 2 ** shift / 256
    for p in range(4):
        gram[p][p] = fields[p] * unit
    for (p, q), i in lane.OFF_DIAGONAL_FIELD.items():
        gram[p][q] = complex(fields[i], fields[i + 1]) * unit
        gram[q][p] = gram[p][q].conjugate()
    cand = CANDIDATES[c]
    rank = cand.rank
    norm = math.sqrt(INVERSE_POWER[c])
    w = [[complex(*cand.matrix[p][l]) / norm for l in range(rank)]
         for p in range(4)]
    a = [[sum(w[p][k].conjugate() * gram[p][q] * w[q][l]
              for p in range(4) for q in range(4)) + (1 if k == l else 0)
          for l in range(rank)] for k in range(rank)]
    det = 1.0
    for j in range(rank):
        det *= a[j][j].real
        for k in range(j + 1, rank):
            factor = a[k][j] / a[j][j]
            for l in range(j, rank):
                a[k][l] -= factor * a[j][l]
    return math.log2(det)


def gaussian(rng):
    return complex(rng.gauss(0, 1), rng.gauss(0, 1))


class Rounding:
    """Stands in for fixed.round_sat and notes the widths at which a result saturated."""

    def __init__(self):
        self.saturated = set()

    def __call__(self, x, n, bits):
        value = fixed.round_shift(x, n)
        result = fixed.sat(value, bits)
        if result != value:
            self.saturated.add(bits)
        return result


def saturated_widths(fields, c, shift):
    with mock.patch.object(lane.fixed, "round_sat", Rounding()) as rounding:
        lane.group_terms(fields, c, shift)
    return rounding.saturated


def random_channel(rng, kind, amplitude):
    """16 rows (4 subbands x 4 rx) of a full-rank, rank-1 or rank-2 channel."""
    if kind == 0:
        return [[gaussian(rng) * amplitude for _ in range(4)] for _ in range(16)]
    paths = [[gaussian(rng) for _ in range(4)] for _ in range(kind)]
    rows = []
    for _ in range(16):
        gains = [gaussian(rng) for _ in range(kind)]
        rows.append([(sum(g * path[p] for g, path in zip(gains, paths))
                      + 0.005 * gaussian(rng)) * amplitude for p in range(4)])
    return rows


def scaled_channel(rng, kind, largest):
    """A random channel of the kind, scaled so that the largest diagonal of its Gram is largest."""
    rows = random_channel(rng, kind, 1.0)
    diagonal = max(sum(abs(row[p]) ** 2 for row in rows) for p in range(4))
    factor = math.sqrt(largest / diagonal)
    return [[value * factor for value in row] for row in rows]


class CodebookTest(unittest.TestCase):

    def test_sizes(self):
        self.assertEqual(len(CANDIDATES), 62)
        ranks = [cand.rank for cand in CANDIDATES]
        self.assertEqual([ranks.count(r) for r in (1, 2, 3, 4)], [28, 22, 7, 5])
        for c, cand in enumerate(CANDIDATES):
            self.assertEqual(codebook.candidate_index(cand.rank, cand.tpmi), c)
            self.assertIn(INVERSE_POWER[c], (4, 8, 12, 16))

    def test_orthogonal_columns(self):
        # Equal column norms everywhere except rank 3 TPMI 1 and 2, whose
        # first layer spans two ports in the standard's table
        for c, cand in enumerate(CANDIDATES):
            columns = [[complex(*cand.matrix[p][l]) for p in range(4)]
                       for l in range(cand.rank)]
            norms = []
            for k in range(cand.rank):
                for l in range(cand.rank):
                    inner = sum(x.conjugate() * y
                                for x, y in zip(columns[k], columns[l]))
                    if k == l:
                        norms.append(inner.real)
                    else:
                        self.assertEqual(inner, 0, (c, k, l))
            if (cand.rank, cand.tpmi) in ((3, 1), (3, 2)):
                self.assertEqual(norms, [2, 1, 1])
            else:
                self.assertEqual(len(set(norms)), 1, c)
            self.assertLessEqual(sum(norms) / INVERSE_POWER[c], 1)

    def test_rank1_structure(self):
        # TPMI 0-3 select one port, 4-11 co-phase a port pair, 12-27 are
        # [1, j^a, j^b, j^(a+b)] with a = (tpmi - 12) // 4 and b = (tpmi - 12) % 4
        unit = ((1, 0), (0, 1), (-1, 0), (0, -1))
        pair = (unit[0], unit[2], unit[1], unit[3])
        for tpmi in range(28):
            column = tuple(row[0] for row in CANDIDATES[tpmi].matrix)
            if tpmi < 4:
                expected = tuple(unit[0] if p == tpmi else (0, 0) for p in range(4))
            elif tpmi < 12:
                first = 0 if tpmi < 8 else 1
                y = pair[(tpmi - 4) % 4]
                expected = tuple(unit[0] if p == first else y if p == first + 2
                                 else (0, 0) for p in range(4))
            else:
                a, b = divmod(tpmi - 12, 4)
                expected = (unit[0], unit[a], unit[b], unit[(a + b) % 4])
            self.assertEqual(column, expected, tpmi)

    def test_columns_are_rank1_patterns(self):
        patterns = {tuple(row[0] for row in CANDIDATES[t].matrix) for t in range(28)}
        for c, cand in enumerate(CANDIDATES[28:], 28):
            for layer in range(cand.rank):
                column = tuple(row[layer] for row in cand.matrix)
                self.assertIn(column, patterns, (c, layer))

    def test_masks(self):
        counts = [bin(codebook.coherence_mask(code)).count("1")
                  for code in (0, 1, 2, 3)]
        self.assertEqual(counts, [12, 32, 62, 0])
        non = codebook.coherence_mask(0)
        partial = codebook.coherence_mask(1)
        full = codebook.coherence_mask(2)
        self.assertEqual(non & partial, non)
        self.assertEqual(partial & full, partial)
        self.assertEqual(full, (1 << 62) - 1)
        self.assertEqual(non, 0x0F | 0x3F << 28 | 1 << 50 | 1 << 57)

    def test_matrix_word(self):
        for c in range(62):
            word = codebook.matrix_word(c)
            self.assertLess(word, 1 << 48)
            for layer in range(4):
                column = codebook.padded_column(c, layer)
                for port in range(4):
                    code = (word >> (3 * (4 * layer + port))) & 7
                    value = (0, 0) if code < 4 else \
                        ((1, 0), (0, 1), (-1, 0), (0, -1))[code & 3]
                    self.assertEqual(value, column[port])


class LogTest(unittest.TestCase):

    def test_table(self):
        self.assertEqual(lane.LOG_TABLE[0], 0)
        self.assertEqual(lane.LOG_TABLE[-1], 4096)
        for i, value in enumerate(lane.LOG_TABLE):
            exact = 4096 * math.log2(1 + i / 64)
            self.assertLessEqual(abs(value - exact), 0.5, i)

    def test_log_accuracy_and_order(self):
        # Thresholds reach down to 1 and pivots up to 2^27 - 1
        rng = random.Random(5)
        previous = -1
        for x in list(range(1, 70000, 7)) + list(range((1 << 27) - 3000, 1 << 27)):
            value = lane.log2_fixed(x)
            self.assertGreaterEqual(value, previous)
            previous = value
        for x in [rng.randrange(64, 1 << 27) for _ in range(5000)] + list(range(1, 64)):
            error = lane.log2_fixed(x) - 4096 * math.log2(x)
            self.assertLess(abs(error), 1.3, x)
        for e in range(27):
            self.assertEqual(lane.log2_fixed(1 << e), 4096 * e)


def errors_against_float(rng, kind, low, high, trials):
    """Errors of every candidate's group term against floating point on the same fields, for
    random channels of the kind whose largest Gram diagonal is log-uniform in [2^low, 2^high]."""
    errors = []
    shifts = set()
    for _ in range(trials):
        fields, shift = gram_fields(scaled_channel(rng, kind, 2 ** rng.uniform(low, high)))
        shifts.add(shift)
        for c in range(62):
            model = lane.group_log2det(fields, c, shift) / 4096
            errors.append(abs(model - float_log2det(fields, c, shift)))
    return errors, shifts


class MetricTest(unittest.TestCase):

    def test_against_float(self):
        # Full-rank, rank-1 and rank-2 channels whose fields need no shift
        rng = random.Random(11)
        errors = []
        for trial in range(240):
            found, shifts = errors_against_float(rng, trial % 3, -4, 14, 1)
            self.assertEqual(shifts, {0})
            errors += found
        self.assertLess(max(errors), TOLERANCE_WORST)
        self.assertLess(sum(errors) / len(errors), TOLERANCE_MEAN)

    def test_full_rank_at_every_shift(self):
        # Full-rank channels with e from 1 to 12, held to the same bounds as without a shift
        rng = random.Random(12)
        misses = []
        for shift in range(1, 13):
            errors, shifts = errors_against_float(rng, 0, 13 + shift, min(14 + shift, 25), 8)
            self.assertEqual(shifts, {shift})
            worst = max(errors)
            mean = sum(errors) / len(errors)
            if worst >= TOLERANCE_WORST or mean >= TOLERANCE_MEAN:
                misses.append("e %d: largest %.4f, mean %.5f" % (shift, worst, mean))
        self.assertEqual(misses, [])

    def test_padded_pivots_are_zero(self):
        # Every e, with random channels of every kind and the zero Gram
        rng = random.Random(3)
        for shift in range(13):
            groups = [[0] * 16]
            for kind in range(3):
                fields, found = gram_fields(scaled_channel(rng, kind, 2 ** min(13.5 + shift, 25)))
                self.assertEqual(found, shift)
                groups.append(fields)
            for fields in groups:
                for c in range(62):
                    terms = lane.group_terms(fields, c, shift)
                    rank = CANDIDATES[c].rank
                    self.assertTrue(all(t == 0 for t in terms[rank:]), (shift, c, terms))
                    self.assertTrue(all(t >= 0 for t in terms), (shift, c, terms))

    def test_zero_gram(self):
        # Up to e = 6 the identity s 2^(4 - e) is exact in M and a zero Gram scores 0. Above,
        # M rounds it, so a layer that rounds up scores log2(round(x) / x) with x = s 2^(4 - e),
        # at most log2(4 / 3) (s = 12 at e = 7 and 8), and one that rounds down is clamped.
        for shift in range(13):
            for c in range(62):
                terms = lane.group_terms([0] * 16, c, shift)
                if shift <= 6:
                    self.assertEqual(terms, [0] * 4, (shift, c))
                for term in terms:
                    self.assertLessEqual(term, round(4096 * math.log2(4 / 3)), (shift, c))
        self.assertEqual(lane.group_terms([0] * 16, 53, 7), [1700, 1700, 1700, 0])

    def test_identity_and_threshold(self):
        # T0 = sigma 2^12 at every e, and a zero Gram gives M = s 2^(4 - e) I rounded to Q20.4
        for shift in range(13):
            for c in (0, 42, 53, 60):
                sigma = INVERSE_POWER[c] // 4
                matrix = lane.form_matrix([0] * 16, c, shift)
                steps = lane.eliminate(matrix, c, shift)
                self.assertEqual(steps[0][2], sigma << 12)
                self.assertEqual(matrix[(0, 0)][0], fixed.round_shift(sigma << (12 - shift), 6))

    def test_clamp(self):
        # A zero Gram at e = 0 sits exactly on the threshold, 64 S = T, and is not clamped
        steps = lane.eliminate(lane.form_matrix([0] * 16, 57, 0), 57, 0)
        self.assertEqual(steps[0], (64, 64, 4096))
        self.assertEqual(lane.pivot_terms(steps, 4, 0), [0] * 4)

        # One LSB of M below it: clamped to ceil(T / 64) = 64, term 0
        fields = [-16] + [0] * 15
        steps = lane.eliminate(lane.form_matrix(fields, 0, 0), 0, 0)
        self.assertEqual(steps[0], (63, 64, 4096))
        self.assertEqual(lane.group_terms(fields, 0, 0), [0] * 4)

        # P0 = 2^13 + 3 takes T1 to round(4097.5) = 4098, and the negative S11 is clamped to
        # ceil(4098 / 64) = 65
        fields = [16 * (8195 - 64), -(1 << 12)] + [0] * 14
        steps = lane.eliminate(lane.form_matrix(fields, 57, 0), 57, 0)
        self.assertEqual(steps[:2], [(8195, 8195, 4096), (-192, 65, 4098)])

        # A negative diagonal is clamped, its term is 0 and the later pivots still count
        fields = [-(1 << 20), 1 << 12, 0, 0] + [0] * 12
        terms = lane.group_terms(fields, 28, 0)
        self.assertEqual(terms[0], 0)
        self.assertGreater(terms[1], 0)
        steps = lane.eliminate(lane.form_matrix(fields, 28, 0), 28, 0)
        self.assertEqual(steps[0][1], 64)

    def test_clamp_with_shift(self):
        # The clamp compares 2^(6 + e) S with T and rounds T up by 6 + e bits
        for shift in range(13):
            for c in (0, 53, 60):
                steps = lane.eliminate(lane.form_matrix([-(1 << 20)] + [0] * 15, c, shift), c,
                                       shift)
                threshold = (INVERSE_POWER[c] // 4) << 12
                self.assertLess(steps[0][0], 0)
                self.assertEqual(steps[0][1:], (-(-threshold >> (6 + shift)), threshold))

        # At e = 5 (c = 57, T0 = 4096, 2^(6 + e) = 2^11) S0 = 3 is not clamped and scores
        # L(3) + 11 x 4096 - L(4096) = log2(1.5). T1 = round(4096 x 3 / 2) = 6144, and
        # S11 = round((3 x 2 - 1) / 2) = 2 rounds half to even and is clamped to 3
        fields = [16, 0, 0, 0, 16] + [0] * 11
        steps = lane.eliminate(lane.form_matrix(fields, 57, 5), 57, 5)
        self.assertEqual(steps[:2], [(3, 3, 4096), (2, 3, 6144)])
        self.assertEqual(lane.group_terms(fields, 57, 5)[:2], [lane.log2_fixed(3) - 4096, 0])

        # A zero S0 at e = 5 is clamped to ceil(4096 / 2^11) = 2
        steps = lane.eliminate(lane.form_matrix([-32] + [0] * 15, 57, 5), 57, 5)
        self.assertEqual(steps[0], (0, 2, 4096))

        # At e = 7 a zero Gram rounds S to 0 (half to even), so P = ceil(4096 / 2^13) = 1
        steps = lane.eliminate(lane.form_matrix([0] * 16, 0, 7), 0, 7)
        self.assertEqual(steps[0], (0, 1, 4096))

        # At e = 12 every pivot of a zero Gram is clamped to 1, and T stays at T0
        steps = lane.eliminate(lane.form_matrix([0] * 16, 57, 12), 57, 12)
        self.assertEqual(steps, [(0, 1, 4096)] * 4)

        # A pivot of 1 leaves the numerators exact: S11 = 1 x 100 - 7^2
        fields = [0, 16 * 100, 0, 0, 16 * 7] + [0] * 11
        steps = lane.eliminate(lane.form_matrix(fields, 57, 12), 57, 12)
        self.assertEqual(steps[:2], [(0, 1, 4096), (51, 51, 4096)])

        # Just above the threshold the term is L(S) + (6 + e) x 4096 - L(T)
        fields = [1] + [0] * 15
        steps = lane.eliminate(lane.form_matrix(fields, 0, 7), 0, 7)
        self.assertEqual(steps[0], (1, 1, 4096))
        self.assertEqual(lane.group_terms(fields, 0, 7)[0], 4096)
        fields = [16] + [0] * 15
        steps = lane.eliminate(lane.form_matrix(fields, 0, 12), 0, 12)
        self.assertEqual(steps[0], (1, 1, 4096))
        self.assertEqual(lane.group_terms(fields, 0, 12)[0], 6 * 4096)

    def test_single_port(self):
        # Rank 1 TPMI 0 sees only G00: log2(1 + G00 / 4), exactly 2 bits for Gs00 = 12 at e
        # from 0 to 4, where the fields hold it exactly
        for shift in range(5):
            fields = [0] * 16
            fields[0] = (12 << 8) >> shift
            self.assertEqual(lane.group_log2det(fields, 0, shift), 2 * 4096, shift)

    def test_terms_at_most_the_widths_allow(self):
        # Pivot k is below 2^(23 + k), every threshold is at least 2^12 and e is at most 12, so a
        # group term is at most (29 + 30 + 31 + 32) x 4096 and four of them stay below 2^21
        self.assertLess(4 * 122 * 4096, 1 << selector.CAPACITY_BITS)
        top = 1 << 22
        extreme = [top, -top, top, -top, top, top, -top, top, -top, -top, top, -top, -top, top,
                   top, -top]
        for fields in (extreme, [-value for value in extreme], [top] * 16, [top] * 4 + [0] * 12):
            for shift in (0, 6, 12):
                for c in range(62):
                    terms = lane.group_terms(fields, c, shift)
                    self.assertTrue(all(t >= 0 for t in terms), (c, shift))
                    self.assertLessEqual(sum(terms), 122 * 4096)

    def test_extremes_saturate_every_step(self):
        # Fields at 2^22, the largest the Gram unit gives, saturate the results of all three
        # steps for some candidate. M cannot saturate there: an entry sums 16 fields with
        # weights of at most 2 in all, so |M| <= 2^22 + 2^8
        top = 1 << 22
        extreme = [top, -top, top, -top, top, top, -top, top, -top, -top, top, -top, -top, top,
                   top, -top]
        for fields in (extreme, [-value for value in extreme]):
            for shift in (0, 12):
                found = [c for c in range(62)
                         if saturated_widths(fields, c, shift) == set(lane.STEP_BITS)]
                self.assertTrue(found, shift)
                for c in range(62):
                    for re, im in lane.form_matrix(fields, c, shift).values():
                        self.assertLessEqual(max(abs(re), abs(im)), top + 256)

    def test_largest_legal_gram(self):
        # Every sample -2048 - 2048j at the sigma2 floor, a full-scale alternating channel and
        # random full-scale channels: nothing saturates in M or in any step
        import gram
        rng = random.Random(17)
        channels = [[(-2048, -2048)] * 256,
                    [(2047, 2047), (-2048, -2048), (2047, 2047), (-2048, -2048)] * 64]
        for _ in range(2):
            channels.append([(rng.choice((-2048, 2047)), rng.choice((-2048, 2047)))
                             for _ in range(256)])
        for samples in channels:
            groups, shifts = gram.scaled_gram(samples, 0, 0)
            self.assertIn(shifts[0], (11, 12))
            for fields, shift in zip(groups[:2], shifts):
                for c in range(62):
                    self.assertEqual(saturated_widths(fields, c, shift), set(), c)
                    self.assertTrue(all(t >= 0 for t in lane.group_terms(fields, c, shift)), c)


class SelectorTest(unittest.TestCase):

    def test_empty_set(self):
        groups = [[1000] * 4 + [0] * 12] * 4
        self.assertEqual(selector.select(0x5A, 0, groups, [0, 3, 7, 12]), 0x5A)

    def test_ties_go_to_lower_rank_then_tpmi(self):
        # A zero Gram gives zero for every candidate
        groups = [[0] * 16] * 4
        mask = codebook.coherence_mask(2) & ~0x3
        result = selector.select(7, mask, groups, [0, 3, 6, 12])
        self.assertEqual((result >> 8) & 7, 1)
        self.assertEqual((result >> 11) & 31, 2)
        only_high_ranks = mask & ~((1 << 28) - 1) & ~(1 << 28)
        result = selector.select(7, only_high_ranks, groups, [12, 0, 5, 0])
        self.assertEqual(((result >> 8) & 7, (result >> 11) & 31), (2, 1))

    def test_order_independent(self):
        rng = random.Random(9)
        groups, shifts = zip(*[gram_fields(random_channel(rng, 0, 3.0 * 5 ** g)) for g in range(4)])
        self.assertEqual(len(set(shifts)), 3)
        values = [(selector.capacity(groups, shifts, c), c) for c in range(62)]
        values.append((values[40][0], 3))
        reference = max(values, key=lambda v: (v[0], -v[1]))
        for _ in range(20):
            rng.shuffle(values)
            best = values[0]
            for value in values[1:]:
                if selector.better(value, best):
                    best = value
            self.assertEqual(best, reference)

    def test_beat_fields(self):
        rng = random.Random(4)
        groups, shifts = zip(*[gram_fields(random_channel(rng, 1, 3.0 * 5 ** g)) for g in range(4)])
        mask = codebook.coherence_mask(1)
        result = selector.select(200, mask, groups, shifts)
        values = {c: selector.capacity(groups, shifts, c) for c in range(62)
                  if (mask >> c) & 1}
        best_c = max(values, key=lambda c: (values[c], -c))
        cand = CANDIDATES[best_c]
        self.assertEqual(result & 0xFF, 200)
        self.assertEqual((result >> 8) & 7, cand.rank)
        self.assertEqual((result >> 11) & 31, cand.tpmi)
        self.assertEqual((result >> 16) & 0xFFF,
                         fixed.round_shift(values[best_c], 9))
        for r in range(4):
            per_rank = max(v for c, v in values.items()
                           if CANDIDATES[c].rank == r + 1)
            self.assertEqual((result >> (28 + 9 * r)) & 0x1FF,
                             fixed.round_shift(per_rank, 12))

    def test_rank_without_candidates_reports_zero(self):
        groups = [[5000] * 4 + [100, 50] * 6] * 4
        mask = (1 << 28) - 1
        result = selector.select(1, mask, groups, [0, 0, 2, 2])
        self.assertEqual(result >> 37, 0)
        self.assertNotEqual((result >> 28) & 0x1FF, 0)


if __name__ == "__main__":
    unittest.main()
