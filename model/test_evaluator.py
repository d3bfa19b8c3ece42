import cmath
import math
import random
import unittest

import fixed
import codebook
import lane
import selector
from codebook import CANDIDATES, INVERSE_POWER

# Per-group error against the float reference, in bits
TOLERANCE_WORST = 0.08
TOLERANCE_MEAN = 0.008


def gram_fields(channel):
    """Q16.8 fields of the Gram matrix of a list of 4-port rows."""
    gram = [[sum(row[p].conjugate() * row[q] for row in channel)
             for q in range(4)] for p in range(4)]
    fields = [0] * 16
    for p in range(4):
        fields[p] = fixed.sat(round(gram[p][p].real * 256), 24)
    for (p, q), i in lane.OFF_DIAGONAL_FIELD.items():
        fields[i] = fixed.sat(round(gram[p][q].real * 256), 24)
        fields[i + 1] = fixed.sat(round(gram[p][q].imag * 256), 24)
    return fields


def float_log2det(fields, c):
    gram = [[0j] * 4 for _ in range(4)]
    for p in range(4):
        gram[p][p] = fields[p] / 256
    for (p, q), i in lane.OFF_DIAGONAL_FIELD.items():
        gram[p][q] = complex(fields[i], fields[i + 1]) / 256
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
        rng = random.Random(5)
        previous = -1
        for x in range(64, 70000, 7):
            value = lane.log2_fixed(x)
            self.assertGreaterEqual(value, previous)
            previous = value
        for _ in range(5000):
            x = rng.randrange(64, 1 << 26)
            error = lane.log2_fixed(x) - 4096 * math.log2(x)
            self.assertLess(abs(error), 1.3, x)


class MetricTest(unittest.TestCase):

    def test_against_float(self):
        rng = random.Random(11)
        errors = []
        for trial in range(240):
            kind = trial % 3
            amplitude = 10 ** rng.uniform(-1.5, 2.3)
            fields = gram_fields(random_channel(rng, kind, amplitude))
            if max(abs(v) for v in fields) >= (1 << 23) - 1:
                continue
            for c in range(62):
                model = lane.group_log2det(fields, c) / 4096
                errors.append(abs(model - float_log2det(fields, c)))
        self.assertLess(max(errors), TOLERANCE_WORST)
        self.assertLess(sum(errors) / len(errors), TOLERANCE_MEAN)

    def test_padded_pivots_are_zero(self):
        rng = random.Random(3)
        for trial in range(30):
            fields = gram_fields(random_channel(rng, trial % 3,
                                                10 ** rng.uniform(-1, 2)))
            for c in range(62):
                terms = lane.group_terms(fields, c)
                rank = CANDIDATES[c].rank
                self.assertTrue(all(t == 0 for t in terms[rank:]), (c, terms))
                self.assertTrue(all(t >= 0 for t in terms), (c, terms))

    def test_zero_gram(self):
        for c in range(62):
            self.assertEqual(lane.group_log2det([0] * 16, c), 0)

    def test_saturated_and_indefinite(self):
        top = (1 << 23) - 1
        cases = [
            [top] * 4 + [top, 0] * 6,
            [top] * 4 + [-(1 << 23), -(1 << 23)] * 6,
            [-(1 << 23)] * 4 + [top, -(1 << 23)] * 6,
            [0, top, 0, top] + [top, top, -(1 << 23), 0] * 3,
        ]
        for fields in cases:
            for c in range(62):
                terms = lane.group_terms(fields, c)
                self.assertTrue(all(t >= 0 for t in terms), (fields, c))
                self.assertLess(sum(terms), 74 * 4096)

    def test_single_port(self):
        # Rank 1 TPMI 0 sees only G00: log2(1 + G00 / 4)
        fields = [0] * 16
        fields[0] = 12 << 8
        self.assertEqual(lane.group_log2det(fields, 0), 2 * 4096)


class SelectorTest(unittest.TestCase):

    def test_empty_set(self):
        groups = [[1000] * 4 + [0] * 12] * 4
        self.assertEqual(selector.select(0x5A, 0, groups), 0x5A)

    def test_ties_go_to_lower_rank_then_tpmi(self):
        # A zero Gram gives zero for every candidate
        groups = [[0] * 16] * 4
        mask = codebook.coherence_mask(2) & ~0x3
        result = selector.select(7, mask, groups)
        self.assertEqual((result >> 8) & 7, 1)
        self.assertEqual((result >> 11) & 31, 2)
        only_high_ranks = mask & ~((1 << 28) - 1) & ~(1 << 28)
        result = selector.select(7, only_high_ranks, groups)
        self.assertEqual(((result >> 8) & 7, (result >> 11) & 31), (2, 1))

    def test_order_independent(self):
        rng = random.Random(9)
        groups = [gram_fields(random_channel(rng, 0, 3.0)) for _ in range(4)]
        values = [(selector.capacity(groups, c), c) for c in range(62)]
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
        groups = [gram_fields(random_channel(rng, 1, 5.0)) for _ in range(4)]
        mask = codebook.coherence_mask(1)
        result = selector.select(200, mask, groups)
        values = {c: selector.capacity(groups, c) for c in range(62)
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
        result = selector.select(1, mask, groups)
        self.assertEqual(result >> 37, 0)
        self.assertNotEqual((result >> 28) & 0x1FF, 0)


if __name__ == "__main__":
    unittest.main()
