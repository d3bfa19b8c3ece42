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

FIELD_BOUND = 1 << 33


def gram_fields(channel, shift=None):
    """(fields, e): the Gram matrix of a list of 4-port rows as Q27.8 fields of Gs / 2^e. Unless it
    is given, e is 1 where the largest diagonal of Gs is 2^24 or more, so that its field lies
    between 2^31 and 2^32, and 0 below. The Gram unit gives e = 1 at the top of that range only,
    but either shift is legal there."""
    gram = [[sum(row[p].conjugate() * row[q] for row in channel)
             for q in range(4)] for p in range(4)]
    largest = round(max(gram[p][p].real for p in range(4)) * 256)
    if shift is None:
        shift = int(largest >= 1 << 32)
    assert 0 <= shift <= lane.SHIFT_MAX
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


def terms_and_saturations(fields, c, shift):
    """The group terms of candidate c and the widths at which a result saturated on the way."""
    with mock.patch.object(lane.fixed, "round_sat", Rounding()) as rounding:
        terms = lane.group_terms(fields, c, shift)
    return terms, rounding.saturated


def saturated_widths(fields, c, shift):
    return terms_and_saturations(fields, c, shift)[1]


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
        # Inputs from 1 to 2^38 - 1, the widest step result
        rng = random.Random(5)
        previous = -1
        for x in (list(range(1, 70000, 7)) + list(range((1 << 27) - 3000, (1 << 27) + 3000))
                  + list(range((1 << 38) - 3000, 1 << 38))):
            value = lane.log2_fixed(x)
            self.assertGreaterEqual(value, previous)
            previous = value
        for x in [rng.randrange(64, 1 << 38) for _ in range(5000)] + list(range(1, 64)):
            error = lane.log2_fixed(x) - 4096 * math.log2(x)
            self.assertLess(abs(error), 1.3, x)
        for e in range(38):
            self.assertEqual(lane.log2_fixed(1 << e), 4096 * e)
        # The largest input rounds up to L = 38 x 4096, which fits 18 bits
        self.assertEqual(lane.log2_fixed((1 << 38) - 1), 38 * 4096)
        self.assertLess(38 * 4096, 1 << 18)
        with self.assertRaises(AssertionError):
            lane.log2_fixed(1 << 38)

    def test_log_drops_bits_below_the_fraction(self):
        # Only f[25:10] counts, the 16 bits of x below its leading one, so the bits below them
        # change nothing, whether f drops them (above 2^27) or not
        rng = random.Random(6)
        for _ in range(2000):
            e = rng.randrange(17, 38)
            x = rng.randrange(1 << e, 1 << (e + 1))
            kept = x >> (e - 16) << (e - 16)
            self.assertEqual(lane.log2_fixed(x), lane.log2_fixed(kept), x)


def errors_against_float(rng, kind, low, high, trials, shift=None):
    """Errors of every candidate's group term against floating point on the same fields, for
    random channels of the kind whose largest Gram diagonal is log-uniform in [2^low, 2^high]."""
    errors = []
    shifts = set()
    for _ in range(trials):
        fields, e = gram_fields(scaled_channel(rng, kind, 2 ** rng.uniform(low, high)), shift)
        shifts.add(e)
        for c in range(62):
            model = lane.group_log2det(fields, c, e) / 4096
            errors.append(abs(model - float_log2det(fields, c, e)))
    return errors, shifts


class MetricTest(unittest.TestCase):

    def test_against_float(self):
        # Full-rank, rank-1 and rank-2 channels at e = 0, up to the largest diagonal 2^25
        rng = random.Random(11)
        errors = []
        for trial in range(240):
            found, shifts = errors_against_float(rng, trial % 3, -4, 25, 1, shift=0)
            self.assertEqual(shifts, {0})
            errors += found
        self.assertLess(max(errors), TOLERANCE_WORST)
        self.assertLess(sum(errors) / len(errors), TOLERANCE_MEAN)

    def test_full_rank_at_every_shift(self):
        # Full-rank channels at e = 1, held to the same bounds as at e = 0
        rng = random.Random(12)
        errors, shifts = errors_against_float(rng, 0, 24, 25, 96)
        self.assertEqual(shifts, {1})
        self.assertLess(max(errors), TOLERANCE_WORST)
        self.assertLess(sum(errors) / len(errors), TOLERANCE_MEAN)

    def test_padded_pivots_are_zero(self):
        # Every e, with random channels of every kind and the zero Gram
        rng = random.Random(3)
        for shift in range(lane.SHIFT_MAX + 1):
            groups = [[0] * 16]
            for kind in range(3):
                for largest in (23.5 + shift, 25):
                    fields, _shift = gram_fields(scaled_channel(rng, kind, 2 ** largest), shift)
                    groups.append(fields)
            for fields in groups:
                for c in range(62):
                    terms = lane.group_terms(fields, c, shift)
                    rank = CANDIDATES[c].rank
                    self.assertTrue(all(t == 0 for t in terms[rank:]), (shift, c, terms))
                    self.assertTrue(all(t >= 0 for t in terms), (shift, c, terms))

    def test_zero_gram(self):
        # At e = 0 and 1 the identity s 2^(4 - e) is exact in M and a zero Gram scores 0
        for shift in range(lane.SHIFT_MAX + 1):
            for c in range(62):
                self.assertEqual(lane.group_terms([0] * 16, c, shift), [0] * 4, (shift, c))

    def test_identity_and_threshold(self):
        # T0 = sigma 2^12 at every e, and a zero Gram gives M = s 2^(4 - e) I in Q31.4
        for shift in range(lane.SHIFT_MAX + 1):
            for c in (0, 42, 53, 60):
                sigma = INVERSE_POWER[c] // 4
                matrix = lane.form_matrix([0] * 16, c, shift)
                steps = lane.eliminate(matrix, c, shift)
                self.assertEqual(steps[0][2], sigma << 12)
                self.assertEqual(matrix[(0, 0)][0], sigma << (6 - shift))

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
        # The clamp compares 2^(6 + e) S with T and rounds T up by 6 + e bits. A pivot is
        # therefore at least 2^(6 - e), so its exponent is at least 5
        for shift in range(lane.SHIFT_MAX + 1):
            for c in (0, 53, 60):
                steps = lane.eliminate(lane.form_matrix([-(1 << 20)] + [0] * 15, c, shift), c,
                                       shift)
                threshold = (INVERSE_POWER[c] // 4) << 12
                self.assertLess(steps[0][0], 0)
                self.assertEqual(steps[0][1:], (-(-threshold >> (6 + shift)), threshold))
                self.assertTrue(all(pivot >= 1 << (6 - shift) for _s, pivot, _t in steps))

        # A zero Gram at e = 1 (c = 57, T0 = 4096, 2^(6 + e) = 2^7) gives S = 32, on the threshold
        steps = lane.eliminate(lane.form_matrix([0] * 16, 57, 1), 57, 1)
        self.assertEqual(steps, [(32, 32, 4096)] * 4)

        # One LSB of M below it is clamped to ceil(4096 / 2^7) = 32, and so is a zero S0
        steps = lane.eliminate(lane.form_matrix([-16] + [0] * 15, 57, 1), 57, 1)
        self.assertEqual(steps[0], (31, 32, 4096))
        steps = lane.eliminate(lane.form_matrix([-16 * 32] + [0] * 15, 57, 1), 57, 1)
        self.assertEqual(steps[0], (0, 32, 4096))

        # S0 = 33 is not clamped and scores L(33) + 7 x 4096 - L(4096) = log2(33 / 32).
        # T1 = round(4096 x 33 / 32) = 4224, and S11 = round((33 x 32 - 4^2) / 32) = 32 rounds
        # half to even and is clamped to 33
        fields = [16, 0, 0, 0, 64] + [0] * 11
        steps = lane.eliminate(lane.form_matrix(fields, 57, 1), 57, 1)
        self.assertEqual(steps[:2], [(33, 33, 4096), (32, 33, 4224)])
        self.assertEqual(lane.group_terms(fields, 57, 1)[:2], [lane.log2_fixed(33) - 5 * 4096, 0])

        # Gs00 = 4 at e = 1 scores exactly 1 bit, L(64) + 7 x 4096 - L(4096)
        fields = [16 * 32] + [0] * 15
        steps = lane.eliminate(lane.form_matrix(fields, 0, 1), 0, 1)
        self.assertEqual(steps[0], (64, 64, 4096))
        self.assertEqual(lane.group_terms(fields, 0, 1)[0], 4096)

    def test_single_port(self):
        # Rank 1 TPMI 0 sees only G00: log2(1 + G00 / 4), exactly 2 bits for Gs00 = 12 at both
        # shifts, and 23 bits for Gs00 = 4 (2^23 - 1), near the largest legal diagonal
        for shift in range(lane.SHIFT_MAX + 1):
            fields = [0] * 16
            fields[0] = (12 << 8) >> shift
            self.assertEqual(lane.group_log2det(fields, 0, shift), 2 * 4096, shift)
            fields[0] = ((1 << 23) - 1) << (10 - shift)
            self.assertLessEqual(fields[0], FIELD_BOUND)
            self.assertEqual(lane.group_log2det(fields, 0, shift), 23 * 4096, shift)

    def test_terms_at_most_the_widths_allow(self):
        # Pivot k is below 2^(34 + k), every threshold is at least 2^12 and e is at most 1, so a
        # group term is at most (29 + 30 + 31 + 32) x 4096 and four of them stay below 2^21
        self.assertLess(4 * 122 * 4096, 1 << selector.CAPACITY_BITS)
        top = FIELD_BOUND
        extreme = [top, -top, top, -top, top, top, -top, top, -top, -top, top, -top, -top, top,
                   top, -top]
        for fields in (extreme, [-value for value in extreme], [top] * 16, [top] * 4 + [0] * 12):
            for shift in range(lane.SHIFT_MAX + 1):
                for c in range(62):
                    terms = lane.group_terms(fields, c, shift)
                    self.assertTrue(all(t >= 0 for t in terms), (c, shift))
                    self.assertLessEqual(sum(terms), 122 * 4096)

    def test_extremes_saturate_every_step(self):
        # Fields at 2^33, the largest the Gram unit gives, saturate the results of all three
        # steps for some candidate. M cannot saturate there: an entry sums the 16 fields with
        # weights whose real and imaginary parts come to at most 16 in all, so |M| <= 2^33 + 2^8
        top = FIELD_BOUND
        extreme = [top, -top, top, -top, top, top, -top, top, -top, -top, top, -top, -top, top,
                   top, -top]
        for fields in (extreme, [-value for value in extreme]):
            for shift in range(lane.SHIFT_MAX + 1):
                found = [c for c in range(62)
                         if saturated_widths(fields, c, shift) == set(lane.STEP_BITS)]
                self.assertTrue(found, shift)
                for c in range(62):
                    for re, im in lane.form_matrix(fields, c, shift).values():
                        self.assertLessEqual(max(abs(re), abs(im)), top + 256)

    def test_largest_legal_gram(self):
        # Full-scale channels (every sample -2048 - 2048j, an alternating one, random signs, and
        # rank 1 and 2 with one port at -2048 - 2048j on every row) at the sigma2 floor, next to
        # it and at the largest noise_var and error power: no field, entry of M or step result
        # saturates, and every term is at least 0
        import gram
        rng = random.Random(17)
        corner = [(-2048, -2048), (2047, -2048), (-2048, 2047), (1500, 2047)]
        other = [(-2048, -2048), (-2048, 2047), (2047, 2047), (-1700, -2048)]
        channels = [[(-2048, -2048)] * 256,
                    [(2047, 2047), (-2048, -2048), (2047, 2047), (-2048, -2048)] * 64,
                    corner * 64, (corner + other) * 32]
        for _ in range(2):
            channels.append([(rng.choice((-2048, 2047)), rng.choice((-2048, 2047)))
                             for _ in range(256)])
        seen = set()
        for samples in channels:
            for noise_var, errpow in ((0, 0), (1, 0), (0, 1), (3, 0), (0xFFFF, (1 << 20) - 1)):
                groups, shifts = gram.scaled_gram(samples, noise_var, errpow)
                seen.update(shifts)
                for fields, shift in zip(groups, shifts):
                    self.assertLessEqual(max(abs(value) for value in fields), FIELD_BOUND)
                    for c in range(62):
                        terms, widths = terms_and_saturations(fields, c, shift)
                        self.assertEqual(widths, set(), (c, noise_var, errpow))
                        self.assertTrue(all(t >= 0 for t in terms), c)
        self.assertEqual(seen, {0, 1})


class SelectorTest(unittest.TestCase):

    def test_empty_set(self):
        groups = [[1000] * 4 + [0] * 12] * 4
        self.assertEqual(selector.select(0x5A, 0, groups, [0, 1, 1, 0]), 0x5A)

    def test_ties_go_to_lower_rank_then_tpmi(self):
        # A zero Gram gives zero for every candidate
        groups = [[0] * 16] * 4
        mask = codebook.coherence_mask(2) & ~0x3
        result = selector.select(7, mask, groups, [0, 1, 1, 0])
        self.assertEqual((result >> 8) & 7, 1)
        self.assertEqual((result >> 11) & 31, 2)
        only_high_ranks = mask & ~((1 << 28) - 1) & ~(1 << 28)
        result = selector.select(7, only_high_ranks, groups, [1, 0, 1, 0])
        self.assertEqual(((result >> 8) & 7, (result >> 11) & 31), (2, 1))

    def test_order_independent(self):
        rng = random.Random(9)
        groups, shifts = zip(*[gram_fields(scaled_channel(rng, 0, 2.0 ** (3 + 7.2 * g)))
                               for g in range(4)])
        self.assertEqual(shifts, (0, 0, 0, 1))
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
        groups, shifts = zip(*[gram_fields(scaled_channel(rng, 1, 2.0 ** (3 + 7.2 * g)))
                               for g in range(4)])
        self.assertEqual(shifts, (0, 0, 0, 1))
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
        result = selector.select(1, mask, groups, [0, 0, 1, 1])
        self.assertEqual(result >> 37, 0)
        self.assertNotEqual((result >> 28) & 0x1FF, 0)


if __name__ == "__main__":
    unittest.main()
