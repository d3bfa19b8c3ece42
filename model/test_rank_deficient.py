import math
import random
import sys
import unittest

import codebook
import gram
import lane
import selector
import top
from codebook import CANDIDATES
from test_capacity import TOLERANCE, UE_INDEX, float_group_capacities

PROBE_NOISE_VARS = (0, 1, 4, 16, 64)
PROBE_RANKS = (1, 2, 3)
PROBE_KINDS = ("repeated", "integer", "gaussian")


def gaussian(rng):
    return complex(rng.gauss(0, 1), rng.gauss(0, 1))


def deficient_samples(rng, rank, kind):
    """256 samples of a static channel whose 64 rows (subband and receive antenna) span rank
    port vectors. repeated: rows cycle over rank integer vectors near full scale, one with a
    port at -2048 - 2048j, exactly of that rank. integer: Gaussian-integer vectors times
    Gaussian-integer gains, exactly of that rank. gaussian: Gaussian vectors and gains with
    noise 60 dB down, the peak at full scale, nearly of that rank after quantisation."""
    if kind == "repeated":
        vectors = []
        for _ in range(rank):
            vectors.append([(rng.choice((-1, 1)) * rng.randint(1024, 2047),
                             rng.choice((-1, 1)) * rng.randint(1024, 2047)) for _ in range(4)])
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


def measure():
    """(figures, misses): per e, [largest group term error, chosen field, rank fields, chosen
    below best, groups, UEs], and the cases above the tolerance."""
    rng = random.Random(41)
    figures = {}
    misses = []
    for rank in PROBE_RANKS:
        for kind in PROBE_KINDS:
            samples = deficient_samples(rng, rank, kind)
            for noise_var in PROBE_NOISE_VARS:
                groups, shifts = gram.scaled_gram(samples, noise_var, 0)
                reference = float_group_capacities(samples, gram.sigma2(noise_var, 0) / 2.0 ** 20)
                label = "rank %d %s noise_var %d" % (rank, kind, noise_var)
                for g in range(4):
                    worst = max(abs(lane.group_log2det(groups[g], c, shifts[g]) / 4096
                                    - reference[g][c]) for c in range(62))
                    row = figures.setdefault(shifts[g], [0.0] * 4 + [0, 0])
                    row[0] = max(row[0], worst)
                    row[4] += 1
                    if worst > TOLERANCE:
                        misses.append("%s group %d e %d: group term off by %.2f"
                                      % (label, g, shifts[g], worst))

                result = selector.select(UE_INDEX, top.MASK_ALL, groups, shifts)
                mean = [sum(values[c] for values in reference) / 4 for c in range(62)]
                chosen = codebook.candidate_index((result >> 8) & 7, (result >> 11) & 31)
                field = abs(((result >> 16) & 0xFFF) / 32.0 - mean[chosen])
                per_rank = max(abs(((result >> (28 + 9 * r)) & 0x1FF) / 4.0
                                   - max(v for c, v in enumerate(mean)
                                         if CANDIDATES[c].rank == r + 1)) for r in range(4))
                loss = max(mean) - mean[chosen]
                row = figures.setdefault(max(shifts), [0.0] * 4 + [0, 0])
                row[1] = max(row[1], field)
                row[2] = max(row[2], per_rank)
                row[3] = max(row[3], loss)
                row[5] += 1
                if max(field, per_rank, loss) > TOLERANCE:
                    misses.append("%s e %s: chosen field off by %.2f, rank fields by %.2f, "
                                  "chosen %.2f below the best" % (label, shifts, field, per_rank,
                                                                  loss))
    return figures, misses


class RankDeficientProbe(unittest.TestCase):
    """Channels of rank 1 to 3 near full scale at noise_var 0 to 64 (error power 0), through the
    Gram unit and the evaluator, against floating point on the exact Gram sums over sigma2. Per
    group shift e it reports the largest error of a group term over all 62 candidates, and per
    UE (at its largest e) the largest errors of the chosen capacity field, of the per-rank
    fields and of the chosen candidate's float capacity below the best. Every one is held to
    1 bit/s/Hz.

    The design misses it: the null directions of a group with e >= 5 score spurious terms,
    because the Gram rounds at 2^(e - 8) and M at 2^(e - 4) in Gs units against an identity of s.
    Largest errors in bit/s/Hz measured on the model:

         e  groups  group term  UEs  chosen field  rank fields  chosen below best
         1       4       0.010    1         0.012        0.116              0.000
         2       6       0.087    1         0.009        0.085              0.000
         3      18       0.342    5         0.035        0.142              0.000
         4       6       0.279    1         0.009        0.085              0.000
         5      26       1.335    7         0.207        0.269              0.000
         6      10       1.330    2         0.022        0.415              0.000
         7      30       4.513    8         0.705        1.239              0.556
         8      16       2.229    3         1.734        1.415              0.595
         9      36       7.256   10         1.940        1.757              1.220
        10       4       4.197    1         2.141        1.903              0.595
        11      16       5.414    4         3.739        3.739              1.506
        12       8       5.522    2         5.508        5.415              0.619
    """

    @classmethod
    def setUpClass(cls):
        # Measured outside the expected failure, so that a crash is an error and not a miss
        cls.figures, cls.misses = measure()
        lines = ["rank-deficient probe, largest errors in bit/s/Hz by group shift e",
                 " e  groups  group term  UEs  chosen field  rank fields  chosen below best"]
        for shift in sorted(cls.figures):
            row = cls.figures[shift]
            lines.append("%2d  %6d  %10.3f  %3d  %12.3f  %11.3f  %17.3f"
                         % (shift, row[4], row[0], row[5], row[1], row[2], row[3]))
        cls.table = "\n".join(lines)
        sys.stderr.write("\n" + cls.table + "\n")

    def test_probe_covers_every_case(self):
        groups = sum(row[4] for row in self.figures.values())
        ues = sum(row[5] for row in self.figures.values())
        cases = len(PROBE_RANKS) * len(PROBE_KINDS) * len(PROBE_NOISE_VARS)
        self.assertEqual((groups, ues), (4 * cases, cases))
        self.assertEqual(max(self.figures), 12)

    @unittest.expectedFailure
    def test_rank_deficient_high_snr(self):
        self.assertFalse(self.misses, "%d misses, the first: %s\n%s"
                         % (len(self.misses), self.misses[0] if self.misses else "", self.table))


if __name__ == "__main__":
    unittest.main()
