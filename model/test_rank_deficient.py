import cmath
import math
import random
import sys
import unittest

import codebook
import gram
import lane
import predictor
import rls
import selector
import top
from codebook import CANDIDATES, INVERSE_POWER
from test_capacity import TOLERANCE, hermitian_det, pack

RANKS = (1, 2, 3)
KINDS = ("repeated", "integer", "gaussian", "plane waves")
NOISE_VARS = (0, 1, 4, 16, 64, 256, 1024, 4096, 65535)
# Error power 0 at every noise_var above, and these pairs besides
NONZERO_ERROR_POWERS = [(noise_var, errpow) for noise_var in (0, 1, 64, 65535)
                        for errpow in (1, 3, 1000, (1 << 20) - 1)]
UE_INDEX = 157
FORGET_K = 3

# The UE pairs through the block: (label, noise_var, port vectors of the even and odd rows)
PORTS_EVEN = ((-2048, -2048), (1500, -1200), (-1800, 1300), (1100, 2000))
PORTS_ODD = ((1900, 1024), (-1300, -1700), (1200, -2000), (-1600, 1400))
PAIRS = (("rank 1, noise_var 1", 1, PORTS_EVEN, PORTS_EVEN),
         ("rank 1, noise_var 0", 0, PORTS_EVEN, PORTS_EVEN),
         ("rank 2, noise_var 4", 4, PORTS_EVEN, PORTS_ODD))


def gaussian(rng):
    return complex(rng.gauss(0, 1), rng.gauss(0, 1))


def full_scale(rows):
    """Rows of complex port values scaled so that the largest part is 2047, as samples."""
    peak = max(max(abs(h.real), abs(h.imag)) for row in rows for h in row)
    return [(round(h.real / peak * 2047), round(h.imag / peak * 2047)) for row in rows for h in row]


def deficient_samples(rng, rank, kind):
    """256 samples of a static channel whose 64 rows (subband and receive antenna) span rank
    port vectors. repeated: rows cycle over rank integer vectors near full scale, one with a
    port at -2048 - 2048j, exactly of that rank. integer: Gaussian-integer vectors times
    Gaussian-integer gains, exactly of that rank. gaussian: Gaussian vectors and gains with
    noise 60 dB down, the peak at full scale, nearly of that rank after quantisation. plane
    waves: rank waves, each with its own gain, angle at the ports and at the receive antennas
    and delay across the subbands, the peak at full scale."""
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
    if kind == "gaussian":
        vectors = [[gaussian(rng) for _ in range(4)] for _ in range(rank)]
        rows = []
        for _ in range(64):
            gains = [gaussian(rng) for _ in range(rank)]
            rows.append([sum(g * v[p] for g, v in zip(gains, vectors)) + 1e-3 * gaussian(rng)
                         for p in range(4)])
        return full_scale(rows)
    waves = [(cmath.rect(rng.uniform(0.3, 1.0), rng.uniform(-math.pi, math.pi)),
              rng.uniform(-1, 1), rng.uniform(-1, 1), rng.uniform(0, 0.5)) for _ in range(rank)]
    rows = []
    for subband in range(16):
        for rx in range(4):
            rows.append([sum(gain * cmath.exp(1j * math.pi * (p * port_angle + rx * rx_angle)
                                              - 2j * math.pi * subband * delay)
                             for gain, port_angle, rx_angle, delay in waves) for p in range(4)])
    return full_scale(rows)


def float_reference(samples):
    """For each group and candidate, W^H G W as a list of rows, G from the exact Gram sums of
    the samples in units of 1, so that log2 det(I + W^H G W / sigma2) is the float capacity."""
    references = []
    for g in range(4):
        sums = gram.group_sums(samples, g)
        matrix = [[0j] * 4 for _ in range(4)]
        for p in range(4):
            matrix[p][p] = complex(sums[p])
        for k, (p, q) in enumerate(gram.PAIRS):
            matrix[p][q] = complex(sums[4 + 2 * k], sums[5 + 2 * k])
            matrix[q][p] = matrix[p][q].conjugate()
        values = []
        for c, cand in enumerate(CANDIDATES):
            norm = math.sqrt(INVERSE_POWER[c])
            w = [[complex(*cand.matrix[p][l]) / norm for l in range(cand.rank)] for p in range(4)]
            values.append([[sum(w[p][k].conjugate() * matrix[p][q] * w[q][l]
                                for p in range(4) for q in range(4)) * 2.0 ** -22
                            for l in range(cand.rank)] for k in range(cand.rank)])
        references.append(values)
    return references


def float_capacities(references, sigma2):
    """log2 det(I + W^H G W / sigma2) of every group and candidate, sigma2 in units of 1."""
    capacities = []
    for values in references:
        row = []
        for a in values:
            n = len(a)
            m = [[a[k][l] / sigma2 + (1 if k == l else 0) for l in range(n)] for k in range(n)]
            row.append(math.log2(hermitian_det(m)))
        capacities.append(row)
    return capacities


def beat_errors(result, mean):
    """(chosen field error, largest rank field error, chosen below best) of a result beat against
    the mean over the groups of each candidate's float capacity."""
    chosen = codebook.candidate_index((result >> 8) & 7, (result >> 11) & 31)
    field = abs(((result >> 16) & 0xFFF) / 32.0 - mean[chosen])
    per_rank = max(abs(((result >> (28 + 9 * r)) & 0x1FF) / 4.0
                       - max(v for c, v in enumerate(mean) if CANDIDATES[c].rank == r + 1))
                   for r in range(4))
    return field, per_rank, max(mean) - mean[chosen]


def describe(result):
    return "%016x: rank %d TPMI %d, chosen %d (%.2f), rank fields %s" % (
        result, (result >> 8) & 7, (result >> 11) & 31, (result >> 16) & 0xFFF,
        ((result >> 16) & 0xFFF) / 32.0, [(result >> (28 + 9 * r)) & 0x1FF for r in range(4)])


def measure():
    """(figures, misses): per e, [largest group term error, chosen field, rank fields, chosen
    below best, groups, UEs], and the cases above the tolerance."""
    rng = random.Random(41)
    figures = {}
    misses = []
    settings = [(noise_var, 0) for noise_var in NOISE_VARS] + NONZERO_ERROR_POWERS
    for rank in RANKS:
        for kind in KINDS:
            samples = deficient_samples(rng, rank, kind)
            references = float_reference(samples)
            for noise_var, errpow in settings:
                groups, shifts = gram.scaled_gram(samples, noise_var, errpow)
                reference = float_capacities(references, gram.sigma2(noise_var, errpow) / 2.0 ** 20)
                label = "rank %d %s noise_var %d errpow %d" % (rank, kind, noise_var, errpow)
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
                errors = beat_errors(result, mean)
                row = figures.setdefault(max(shifts), [0.0] * 4 + [0, 0])
                for k in range(3):
                    row[1 + k] = max(row[1 + k], errors[k])
                row[5] += 1
                if max(errors) > TOLERANCE:
                    misses.append("%s e %s: chosen field off by %.2f, rank fields by %.2f, "
                                  "chosen %.2f below the best" % ((label, shifts) + errors))
    return figures, misses


def pair_elements(even, odd):
    """Element e = 16 sb + 4 r + p carries port p of the row's vector at all three occasions;
    row n = 4 sb + r takes the even vector for even n and the odd one for odd n."""
    elements = []
    for e in range(256):
        vector = odd if (e // 4) % 2 else even
        elements.append((vector[e % 4],) * 3)
    return elements


class RankDeficient(unittest.TestCase):
    """Channels of rank 1 to 3 near full scale at noise_var 0 to 65,535, with error power 0 and
    above, through the Gram unit and the evaluator, against floating point on the exact Gram
    sums over sigma2. Per group shift e it reports the largest error of a group term over all
    62 candidates, and per UE (at its largest e) the largest errors of the chosen capacity
    field, of the per-rank fields and of the chosen candidate's float capacity below the best.
    Every one is held to 1 bit/s/Hz."""

    @classmethod
    def setUpClass(cls):
        cls.figures, cls.misses = measure()
        lines = ["rank-deficient channels, largest errors in bit/s/Hz by group shift e",
                 " e  groups  group term  UEs  chosen field  rank fields  chosen below best"]
        for shift in sorted(cls.figures):
            row = cls.figures[shift]
            lines.append("%2d  %6d  %10.3f  %3d  %12.3f  %11.3f  %17.3f"
                         % (shift, row[4], row[0], row[5], row[1], row[2], row[3]))
        cls.table = "\n".join(lines)
        sys.stderr.write("\n" + cls.table + "\n")

    def test_covers_every_case(self):
        groups = sum(row[4] for row in self.figures.values())
        ues = sum(row[5] for row in self.figures.values())
        cases = len(RANKS) * len(KINDS) * (len(NOISE_VARS) + len(NONZERO_ERROR_POWERS))
        self.assertEqual((groups, ues), (4 * cases, cases))
        self.assertEqual(set(self.figures), {0, 1})

    def test_rank_deficient_high_snr(self):
        self.assertFalse(self.misses, "%d misses, the first: %s\n%s"
                         % (len(self.misses), self.misses[0] if self.misses else "", self.table))

    def test_ue_pairs_through_the_block(self):
        # Two visits of the same ue_index with FORGET = 3, the first with restart. The second
        # visit's beat against floating point on the block's own predicted channel, with
        # sigma2 = noise_var + the error power that the model carries
        lines = ["UE pairs through the block, second visit"]
        for label, noise_var, even, odd in PAIRS:
            elements = pair_elements(even, odd)
            block = top.Boldo()
            block.write(top.REG_FORGET, FORGET_K)
            state = rls.initial_state()
            results = []
            for restart in (1, 0):
                user = UE_INDEX | noise_var << 8 | 2 << 24 | restart << 26
                results += block.send(pack(elements), user)
                state = rls.run_ue(state, elements, FORGET_K)
            self.assertEqual(len(results), 2)
            predicted = predictor.predict(state, elements)
            sigma2 = gram.sigma2(noise_var, state["errpow"]) / 2.0 ** 20
            reference = float_capacities(float_reference(predicted), sigma2)
            mean = [sum(values[c] for values in reference) / 4 for c in range(62)]
            best = max(range(62), key=lambda c: mean[c])
            errors = beat_errors(results[1], mean)
            lines.append("%s, errpow %d: %s; best rank %d TPMI %d at %.2f; errors %.3f, %.3f, %.3f"
                         % ((label, state["errpow"], describe(results[1]), CANDIDATES[best].rank,
                             CANDIDATES[best].tpmi, mean[best]) + errors))
            with self.subTest(label=label):
                self.assertLessEqual(max(errors), TOLERANCE, lines[-1])
        sys.stderr.write("\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    unittest.main()
