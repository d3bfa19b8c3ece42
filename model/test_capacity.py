import math
import random
import unittest

import codebook
import predictor
import rls
import top
from codebook import CANDIDATES, INVERSE_POWER

# Log-spaced over the whole noise_var range
NOISE_VARS = (1, 4, 16, 64, 256, 1024, 4096, 16384, 65535)
LEVELS_DBFS = (-3, -6)
UES_PER_LEVEL = 3
FORGET_K = 3
UE_INDEX = 100

# Every capacity, chosen and per rank, against floating point, in bit/s/Hz
TOLERANCE = 1.0


def quantise(x):
    return max(-2048, min(2047, int(round(x * 2048))))


def static_elements(rng, dbfs):
    """256 elements of a full-rank static channel with mean |h|^2 at dbfs
    (full scale is |h| = 1), the same at the three occasions."""
    deviation = math.sqrt(10 ** (dbfs / 10) / 2)
    elements = []
    for _ in range(256):
        sample = (quantise(rng.gauss(0, deviation)), quantise(rng.gauss(0, deviation)))
        elements.append((sample, sample, sample))
    return elements


def polynomial_elements():
    """The high-SNR channel of the fault: about -5 dB of full scale, no clipping."""
    elements = []
    for e in range(256):
        sample = (((49 * e * e + 11 * e + 5) % 2801) - 1400,
                  ((91 * e * e + 7 * e + 19) % 2801) - 1400)
        elements.append((sample, sample, sample))
    return elements


def pack(elements):
    beats = []
    for occasions in elements:
        word = 0
        for n, (i, q) in enumerate(occasions):
            word |= ((q & 0xFFFF) << 16 | (i & 0xFFFF)) << (32 * n)
        beats.append(word)
    return beats


def user(noise_var, restart):
    return UE_INDEX | noise_var << 8 | 2 << 24 | restart << 26


def float_group_capacities(samples, sigma2):
    """log2 det(I + W^H G W / sigma2) of every group and candidate, G from the samples and
    sigma2 in units of 1."""
    h = [complex(i, q) / 2048.0 for (i, q) in samples]
    grams = []
    for g in range(4):
        gram_matrix = [[0j] * 4 for _ in range(4)]
        for subband in range(4 * g, 4 * g + 4):
            for rx in range(4):
                row = h[16 * subband + 4 * rx:16 * subband + 4 * rx + 4]
                for p in range(4):
                    for q in range(4):
                        gram_matrix[p][q] += row[p].conjugate() * row[q] / sigma2
        grams.append(gram_matrix)
    capacities = []
    for matrix in grams:
        values = []
        for c, cand in enumerate(CANDIDATES):
            norm = math.sqrt(INVERSE_POWER[c])
            w = [[complex(*cand.matrix[p][l]) / norm for l in range(cand.rank)] for p in range(4)]
            a = [[sum(w[p][k].conjugate() * matrix[p][q] * w[q][l]
                      for p in range(4) for q in range(4)) + (1 if k == l else 0)
                  for l in range(cand.rank)] for k in range(cand.rank)]
            values.append(math.log2(hermitian_det(a)))
        capacities.append(values)
    return capacities


def float_capacities(samples, sigma2):
    """Mean over the four groups of each candidate's float capacity."""
    groups = float_group_capacities(samples, sigma2)
    return [sum(values[c] for values in groups) / 4 for c in range(62)]


def hermitian_det(a):
    det = 1.0
    n = len(a)
    for j in range(n):
        det *= a[j][j].real
        for k in range(j + 1, n):
            factor = a[k][j] / a[j][j]
            for l in range(j, n):
                a[k][l] -= factor * a[j][l]
    return det


class NoiseRange(unittest.TestCase):
    """Static full-rank UEs over the noise_var range, each visited twice, the
    first with restart. The float reference works on the model's own predicted
    channel with sigma2 = (noise_var + errpow) 2^-20, so only the arithmetic
    of the Gram and the evaluator is judged."""

    def visits(self, elements, noise_var):
        """(result beat, predicted samples, errpow) of both visits."""
        block = top.Boldo()
        block.write(top.REG_FORGET, FORGET_K)
        state = rls.initial_state()
        outcomes = []
        for restart in (1, 0):
            results = block.send(pack(elements), user(noise_var, restart))
            self.assertEqual(len(results), 1)
            state = rls.run_ue(state, elements, FORGET_K)
            outcomes.append((results[0], predictor.predict(state, elements), state["errpow"]))
        return outcomes

    def check(self, label, result, samples, errpow, noise_var):
        sigma2 = max(noise_var + errpow, 1) / float(1 << 20)
        capacities = float_capacities(samples, sigma2)
        rank = (result >> 8) & 7
        tpmi = (result >> 11) & 31
        chosen = codebook.candidate_index(rank, tpmi)
        best = max(capacities)
        field = ((result >> 16) & 0xFFF) / 32.0
        per_rank = [((result >> (28 + 9 * r)) & 0x1FF) / 4.0 for r in range(4)]
        best_per_rank = [max(v for c, v in enumerate(capacities) if CANDIDATES[c].rank == r + 1)
                         for r in range(4)]
        detail = "%s noise_var %d errpow %d: rank %d TPMI %d field %.2f float %.2f best %.2f, " \
                 "ranks %s float %s" % (label, noise_var, errpow, rank, tpmi, field,
                                         capacities[chosen], best, per_rank,
                                         ["%.2f" % v for v in best_per_rank])
        self.assertGreaterEqual(capacities[chosen], best - TOLERANCE, detail)
        self.assertLessEqual(abs(field - capacities[chosen]), TOLERANCE, detail)
        for r in range(4):
            self.assertLessEqual(abs(per_rank[r] - best_per_rank[r]), TOLERANCE, detail)

    def test_static_ues(self):
        rng = random.Random(31)
        for dbfs in LEVELS_DBFS:
            for n in range(UES_PER_LEVEL):
                elements = static_elements(rng, dbfs)
                for noise_var in NOISE_VARS:
                    outcomes = self.visits(elements, noise_var)
                    for visit, (result, samples, errpow) in enumerate(outcomes):
                        label = "%d dBFS UE %d visit %d" % (dbfs, n, visit)
                        with self.subTest(label=label, noise_var=noise_var):
                            self.check(label, result, samples, errpow, noise_var)

    def test_fault_channel(self):
        elements = polynomial_elements()
        for noise_var in (64, 1024):
            outcomes = self.visits(elements, noise_var)
            for visit, (result, samples, errpow) in enumerate(outcomes):
                label = "polynomial channel visit %d" % visit
                with self.subTest(label=label, noise_var=noise_var):
                    self.check(label, result, samples, errpow, noise_var)
                    self.assertEqual((result >> 8) & 7, 4)


if __name__ == "__main__":
    unittest.main()
