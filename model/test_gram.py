import cmath
import math
import random
import unittest
from fractions import Fraction
from unittest import mock

import gram
import predictor

FIELD_MAX = (1 << 34) - 1
FIELD_MIN = -(1 << 34)
# Largest field magnitude that the group shift allows
FIELD_BOUND = 1 << 33
THETA = 0.3

# Off-diagonal order of gram_matrix, written out here rather than taken from the model
MATRIX_PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


def quantise(z, frac=11, bits=12):
    hi = (1 << (bits - 1)) - 1
    lo = -(1 << (bits - 1))
    i = max(lo, min(hi, round(z.real * (1 << frac))))
    q = max(lo, min(hi, round(z.imag * (1 << frac))))
    return (i, q)


def random_samples(rng, amplitude):
    return [quantise(complex(rng.uniform(-amplitude, amplitude),
                             rng.uniform(-amplitude, amplitude)))
            for _ in range(256)]


def float_gram(samples, noise_var, errpow):
    """Direct float G / sigma2 in units of 2^-8, group by group."""
    h = [complex(i, q) / 2048.0 for (i, q) in samples]
    s2 = max(noise_var + errpow, 1) / float(1 << 20)
    groups = []
    for g in range(4):
        fields = [0.0] * 16
        for subband in range(4 * g, 4 * g + 4):
            for rx in range(4):
                row = h[16 * subband + 4 * rx:16 * subband + 4 * rx + 4]
                for p in range(4):
                    fields[p] += abs(row[p]) ** 2
                for k, (p, q) in enumerate(MATRIX_PAIRS):
                    z = row[p].conjugate() * row[q]
                    fields[4 + 2 * k] += z.real
                    fields[5 + 2 * k] += z.imag
        groups.append([f / s2 * 256.0 for f in fields])
    return groups


def doppler_beats(rng, theta):
    """Pure Doppler per element, h_n = a e^{j n theta}, and the true h3."""
    beats = []
    truth = []
    for _ in range(256):
        a = cmath.rect(rng.uniform(0.2, 0.9), rng.uniform(-math.pi, math.pi))
        beats.append(tuple(quantise(a * cmath.exp(1j * n * theta)) for n in range(3)))
        truth.append(a * cmath.exp(3j * theta))
    return beats, truth


def rms_error(predicted, truth):
    total = 0.0
    for (i, q), z in zip(predicted, truth):
        total += abs(complex(i, q) / 2048.0 - z) ** 2
    return math.sqrt(total / len(truth))


def rms(values):
    return math.sqrt(sum(abs(z) ** 2 for z in values) / len(values))


def expected_shift(sums, noise_var, errpow):
    """e from the bit length of the largest diagonal sum and the reciprocal's shift L."""
    _recip, shift = gram.reciprocal(gram.sigma2(noise_var, errpow))
    return max(0, max(sums[:4]).bit_length() - shift - 27)


class GramAgainstFloat(unittest.TestCase):
    # Tolerance: half an LSB of the shifted field against the quotient taken with the reciprocal,
    # and a relative 2^-24 more against the exact quotient. That is up to 2^9 LSBs at the largest
    # fields, but it scales every field of the UE alike. A group with e > 0 keeps its largest
    # diagonal between 2^31 and 2^33, so the shift is never larger than the fields need.

    def check(self, samples, noise_var, errpow):
        fields, shifts = gram.scaled_gram(samples, noise_var, errpow)
        reference = float_gram(samples, noise_var, errpow)
        s2 = gram.sigma2(noise_var, errpow)
        recip, shift = gram.reciprocal(s2)
        factor = recip * s2 / 2.0 ** (25 + shift)
        self.assertTrue(1 - 2.0 ** -24 < factor <= 1)
        for g in range(4):
            e = expected_shift(gram.group_sums(samples, g), noise_var, errpow)
            self.assertEqual(shifts[g], e, g)
            for f in range(16):
                got = fields[g][f]
                want = reference[g][f] / 2 ** e
                self.assertLessEqual(abs(got - want * factor), 0.5 + 1e-3, (g, f, e, got, want))
                self.assertLessEqual(abs(got - want), 0.5 + abs(want) * 2.0 ** -24 + 1e-3,
                                     (g, f, e, got, want))
                self.assertLessEqual(abs(got), FIELD_BOUND, (g, f, e, got))
            if e > 0:
                self.assertGreaterEqual(max(fields[g][:4]), 1 << 31, (g, e))
        return shifts

    def test_random_channels(self):
        # Random channels stay below full scale on some row of every port, so e = 0 even at the
        # sigma2 floor. Random signs at full scale take the largest fields to within a relative
        # 2^-9 of the bound 2^33
        rng = random.Random(11)
        shifts = set()
        for amplitude, noise_var, errpow in [(0.1, 1 << 10, 0), (0.5, 300, 2000),
                                             (1.0, 0xFFFF, 0xFFFFF), (0.02, 0, 37),
                                             (0.9, 5, 0), (0.3, 0, 0), (1.0, 0, 0),
                                             (1.0, 1, 3), (0.7, 64, 4), (0.05, 0, 0),
                                             (1.0, 1, 0), (1.0, 0xFFFF, 0)]:
            shifts.update(self.check(random_samples(rng, amplitude), noise_var, errpow))
        for noise_var in (0, 1):
            samples = [(rng.choice((-2048, 2047)), rng.choice((-2048, 2047))) for _ in range(256)]
            shifts.update(self.check(samples, noise_var, 0))
            groups = gram.scaled_gram(samples, noise_var, 0)[0]
            self.assertGreater(min(max(fields[:4]) for fields in groups), (1 << 33) - (1 << 24))
        self.assertEqual(shifts, {0})

    def test_every_shift(self):
        # Full scale on one port of every row gives e = 1 at sigma2 = 1 only. From sigma2 = 2 on,
        # and for every random channel, e = 0
        rng = random.Random(13)
        full_scale = [(-2048, -2048)] * 256
        one_port = [(-2048, -2048), (700, -300), (-5, 2047), (0, 0)] * 64
        seen = set()
        for k in range(21):
            # sigma2 = 2^k and 2^k + 1, as noise_var up to 65,535 plus error power
            for s2 in (1 << k, (1 << k) + 1):
                noise_var = min(s2, 0xFFFF)
                for samples in (full_scale, one_port, random_samples(rng, 1.0),
                                random_samples(rng, 0.25)):
                    seen.update(self.check(samples, noise_var, s2 - noise_var))
            for samples in (full_scale, one_port):
                noise_var = min(1 << k, 0xFFFF)
                errpow = min(1 << k, (1 << 20) - 1)
                self.assertEqual(gram.scaled_gram(samples, noise_var, (1 << k) - noise_var)[1],
                                 [int(k == 0)] * 4)
                self.assertEqual(gram.scaled_gram(samples, 0, errpow)[1], [int(k == 0)] * 4)
        self.assertEqual(seen, {0, 1})
        for noise_var, errpow in ((0, 0), (1, 0), (0, 1)):
            self.assertEqual(gram.scaled_gram(one_port, noise_var, errpow)[1], [1] * 4)

        # One row short of full scale on the port leaves e = 0 at the floor (subband 5, group 1)
        short = list(one_port)
        short[16 * 5] = (-2048, 2047)
        self.assertEqual(gram.scaled_gram(short, 0, 0)[1], [1, 0, 1, 1])

    def test_largest_legal_inputs(self):
        # noise_var to 65,535 and error power to 2^20 - 1 with full-scale and small channels
        rng = random.Random(14)
        channels = [[(-2048, -2048)] * 256, random_samples(rng, 1.0),
                    random_samples(rng, 1 / 2048.0)]
        for samples in channels:
            for noise_var in (0, 1, 2, 0xFFFF):
                for errpow in (0, 1, 3, (1 << 19) + 1, (1 << 20) - 1):
                    self.check(samples, noise_var, errpow)

    def test_sums_are_exact(self):
        rng = random.Random(12)
        samples = random_samples(rng, 1.0)
        reference = float_gram(samples, 1 << 20, 0)
        for g in range(4):
            sums = gram.group_sums(samples, g)
            for f in range(16):
                # sigma2 = 1.0 here, so the float reference is G * 2^8
                self.assertEqual(sums[f] * (1 << 8), reference[g][f] * (1 << 22))

    def test_accumulator_width(self):
        extremes = [(-2048, -2048), (2047, -2048), (-2048, 2047), (2047, 2047)]
        for a in extremes:
            for b in extremes:
                samples = [a, b, a, b] * 64
                for g in range(4):
                    for v in gram.group_sums(samples, g):
                        self.assertLess(v, 1 << (gram.ACC_BITS - 1))
                        self.assertGreaterEqual(v, -(1 << (gram.ACC_BITS - 1)))


class Reciprocal(unittest.TestCase):

    def test_mantissa_range(self):
        # Every mantissa: 25-bit result with a relative error below 2^-24
        for m in range(1 << 20, 1 << 21):
            recip, shift = gram.reciprocal(m)
            self.assertEqual(shift, 20)
            self.assertTrue((1 << 24) <= recip < (1 << 25))
            error = (1 << 45) - recip * m
            self.assertTrue(0 < error <= m + 1, m)

    def test_normalisation(self):
        for s2 in [1, 2, 3, 5, 1000, (1 << 20) - 1, 1 << 20, (1 << 21) - 1]:
            recip, shift = gram.reciprocal(s2)
            self.assertEqual(shift, s2.bit_length() - 1)
            # recip / 2^(25 + shift) against 1 / s2
            error = (1 << (25 + shift)) - recip * s2
            self.assertGreater(error, 0)
            self.assertLess(error / float(1 << (25 + shift)), 2.0 ** -24)

    def test_scaled_error_over_sigma2(self):
        # The largest legal sum, where e leaves 0 at the sigma2 floor, the sum below it, and
        # smaller sums, each with the e of a group whose largest diagonal it is. The field is
        # within half an LSB of G 2^(6 - e) / sigma2 plus the reciprocal's 2^-24 of it, and
        # within 2^33.
        values = list(range(1, 1 << 12)) + list(range(1 << 12, 1 << 21, 97)) + [(1 << 21) - 1]
        for s2 in values:
            recip, shift = gram.reciprocal(s2)
            for g in [1 << 27, -(1 << 27), (1 << 27) - 1, -((1 << 27) - 1), 1 << 26, 1, -1,
                      12345, s2 << 6, (s2 << 6) - 1]:
                e = max(0, abs(g).bit_length() - shift - 27)
                got = gram.scale(g, recip, shift, e)
                self.assertLessEqual(abs(got), FIELD_BOUND, (s2, g, e, got))
                # 2^18 |got 2^e - g 2^6 / s2| s2 <= 2^(17 + e) s2 + |g|, in integers
                error = abs((got * s2 << e) - (g << 6)) << 18
                self.assertLessEqual(error, (s2 << (17 + e)) + abs(g), (s2, g, e, got))

    def test_sigma2_floor(self):
        self.assertEqual(gram.sigma2(0, 0), 1)
        self.assertEqual(gram.sigma2(0xFFFF, 0xFFFFF), 0x10FFFE)
        self.assertLess(gram.sigma2(0xFFFF, 0xFFFFF), 1 << gram.SIGMA2_BITS)


class Extremes(unittest.TestCase):

    def test_largest_legal_gram(self):
        # Every sample -2048 - 2048j at the sigma2 floor: G = 2^27 on every diagonal and real
        # part, e = 1 and every such field at 2^27 (2^25 - 1) 2^-20 = 2^32 - 2^7, with no saturation
        samples = [(-2048, -2048)] * 256
        self.assertEqual(gram.sigma2(0, 0), 1)
        for noise_var, errpow in ((0, 0), (1, 0), (0, 1)):
            groups, shifts = gram.scaled_gram(samples, noise_var, errpow)
            self.assertEqual(shifts, [1] * 4)
            for g, fields in enumerate(groups):
                self.assertEqual(gram.group_sums(samples, g)[0], 1 << 27)
                self.assertEqual(fields, [(1 << 32) - (1 << 7)] * 4 + [(1 << 32) - (1 << 7), 0] * 6)

        # At sigma2 = 2 and 3 (L = 1) the same Gram takes e = 0
        self.assertEqual(gram.scaled_gram(samples, 2, 0)[0][0][0], (1 << 32) - (1 << 7))
        self.assertEqual(gram.scaled_gram(samples, 2, 0)[1], [0] * 4)
        self.assertEqual(gram.scaled_gram(samples, 1, 2)[1], [0] * 4)

    def test_negative_extreme(self):
        samples = [(2047, 2047), (-2048, -2048), (2047, 2047), (-2048, -2048)] * 64
        groups, shifts = gram.scaled_gram(samples, 1, 0)
        fields = groups[0]
        # G00 = 32 x 2047^2 has 27 bits and G11 = 2^27 has 28, so e = 1 at sigma2 = 2^-20, and a
        # field is round(G (2^25 - 1) 2^-20)
        self.assertEqual(shifts, [1] * 4)
        self.assertEqual(gram.group_sums(samples, 0)[4], -32 * 2047 * 2048)
        self.assertEqual(fields[4], -4292870016)    # Re G01
        self.assertEqual(fields[6], 4290773888)     # Re G02
        self.assertEqual(fields[8], -4292870016)    # Re G03
        self.assertEqual(fields[0], 4290773888)     # G00
        self.assertEqual(fields[1], 4294967168)     # G11

    def test_extreme_samples_never_saturate(self):
        # Every pair of extreme samples at the sigma2 floor and one step above it
        extremes = [(-2048, -2048), (2047, -2048), (-2048, 2047), (2047, 2047), (0, -2048)]
        for a in extremes:
            for b in extremes:
                samples = [a, b, a, b] * 64
                for noise_var in (0, 1, 2):
                    groups, shifts = gram.scaled_gram(samples, noise_var, 0)
                    for fields in groups:
                        self.assertLessEqual(max(abs(value) for value in fields), FIELD_BOUND)

    def test_saturation_stays_defined(self):
        # recip = 2^25 - 1 at sigma2 = 1. A field is still rounded and saturated to 35 bits, which
        # no 29-bit sum reaches, even at e = 0
        recip, shift = gram.reciprocal(1)
        self.assertEqual((recip, shift), ((1 << 25) - 1, 0))
        self.assertEqual(gram.scale(1 << 27, recip, shift, 1), (1 << 32) - (1 << 7))
        self.assertEqual(gram.scale(-(1 << 27), recip, shift, 1), -(1 << 32) + (1 << 7))
        self.assertEqual(gram.scale((1 << 28) - 1, recip, shift, 0), (1 << 34) - 576)
        self.assertEqual(gram.scale(-(1 << 28), recip, shift, 0), -(1 << 34) + (1 << 9))
        self.assertEqual(gram.scale(1 << 29, recip, shift, 0), FIELD_MAX)
        self.assertEqual(gram.scale(-(1 << 29), recip, shift, 0), FIELD_MIN)
        self.assertEqual(gram.scale((1 << 28) + 8, recip, shift, 0), FIELD_MAX)
        self.assertEqual(gram.scale((1 << 28) + 7, recip, shift, 0), FIELD_MAX - 63)

    def test_shift_too_small_is_refused(self):
        # One bit less in the scale takes the full-scale group's fields to 2^33 - 2^8 at e = 0,
        # still within the bound, and two bits less to 2^34 - 2^9, where the model's check fires.
        # A shift below 0 is refused as well.
        samples = [(-2048, -2048)] * 256
        real_scale = gram.scale
        with mock.patch.object(gram, "scale",
                               lambda value, recip, shift, e: real_scale(value, recip, shift, e - 1)):
            groups, shifts = gram.scaled_gram(samples, 0, 0)
            self.assertEqual(groups[0][0], (1 << 33) - (1 << 8))
        with mock.patch.object(gram, "scale",
                               lambda value, recip, shift, e: real_scale(value, recip, shift, e - 2)):
            with self.assertRaises(AssertionError):
                gram.scaled_gram(samples, 0, 0)
        real_shift = gram.group_shift
        with mock.patch.object(gram, "group_shift", lambda sums, shift: real_shift(sums, shift) - 2):
            with self.assertRaises(AssertionError):
                gram.scaled_gram(samples, 0, 0)

    def test_round_half_to_even(self):
        # A reciprocal of 2^18 at shift 0 halves the value exactly, and e divides it further
        self.assertEqual(gram.scale(3, 1 << 18, 0, 0), 2)
        self.assertEqual(gram.scale(5, 1 << 18, 0, 0), 2)
        self.assertEqual(gram.scale(1, 1 << 18, 0, 0), 0)
        self.assertEqual(gram.scale(-3, 1 << 18, 0, 0), -2)
        self.assertEqual(gram.scale(-5, 1 << 18, 0, 0), -2)
        self.assertEqual(gram.scale(3 << 1, 1 << 18, 0, 1), 2)
        self.assertEqual(gram.scale(-5 << 1, 1 << 18, 0, 1), -2)

        # sigma2 = 31 gives recip = 2^4 x 1082401 and L = 4. G = 2^18 scales to 541200.5
        self.assertEqual(gram.reciprocal(31), (17318416, 4))
        zero = (0, 0)
        samples = [(512, 0), (512, 0), (-512, 0), zero] + [zero] * 252
        groups, shifts = gram.scaled_gram(samples, 20, 11)
        self.assertEqual(shifts[0], 0)
        self.assertEqual(groups[0][:8], [541200, 541200, 541200, 0, 541200, 0, -541200, 0])

        # Every field of these UEs against the exact quotient G R 2^-(19 + L + e), rounded half
        # to even by Python's round: halves of both signs that round up and down, and halves of
        # the 19-bit rounding with nonzero bits below the shift of L + e, at e = 0 and 1
        found = set()
        for samples, noise_var, errpow in rounding_ues():
            groups, shifts = gram.scaled_gram(samples, noise_var, errpow)
            recip, shift = gram.reciprocal(gram.sigma2(noise_var, errpow))
            for g in range(4):
                e = shifts[g]
                dropped = shift + e
                for value, field in zip(gram.group_sums(samples, g), groups[g]):
                    exact = Fraction(value * recip, 1 << (19 + dropped))
                    self.assertEqual(field, round(exact), (noise_var, errpow, g, value))
                    product = value * recip
                    sign = 1 if value > 0 else -1
                    if exact.denominator == 2:
                        found.add((e, "half", sign, field > exact))
                    elif ((product >> dropped) & ((1 << 19) - 1) == 1 << 18
                          and product & ((1 << dropped) - 1)):
                        self.assertGreater(field, exact)
                        found.add((e, "sticky", sign))
        expected = {(e, "half", sign, up) for e in (0, 1) for sign in (1, -1) for up in (True, False)}
        expected |= {(e, "sticky", sign) for e in (0, 1) for sign in (1, -1)}
        self.assertEqual(found, expected)

        # At sigma2 = 1.0 the reciprocal is 2^25 - 1, just below exact
        recip, shift = gram.reciprocal(1 << 20)
        self.assertEqual((recip, shift), ((1 << 25) - 1, 20))
        self.assertEqual(gram.scale(3 << 13, recip, shift, 0), 1)


def rounding_ues():
    """(samples, noise_var, errpow) of UEs whose sums scale to halves of the rounding. At the
    sigma2 floor (e = 1 where port 0 is at full scale on every row, L = 0) a sum G lands on a half
    when G = 2^19 mod 2^20, and with a set bit below it when G = -(2^19 + 1) mod 2^20. At sigma2 = 3
    (L = 1, e = 0) the halves are at G = 2^19 mod 2^20, and G = 524285 and -524291 leave a set bit
    below the rounding."""
    full_scale = (-2048, -2048)

    def ue(groups):
        samples = [(0, 0)] * 256
        for g, rows in groups.items():
            for r, ports in rows.items():
                for p, sample in ports.items():
                    samples[64 * g + 4 * r + p] = sample
        return samples

    def with_full_port(rows):
        return {r: {**rows.get(r, {}), 0: full_scale} for r in range(16)}

    floor = ue({
        # G11 = 2^19 and G22 = 3 x 2^19, G33 = 524287
        0: with_full_port({0: {1: (512, 512)}, 1: {2: (1024, 0)}, 2: {2: (512, 512)},
                           3: {3: (724, 10)}, 4: {3: (3, 1)}, 5: {3: (1, 0)}}),
        # Re G12 = -2^19, Re G13 = -3 x 2^19, Re G23 = -524289
        1: with_full_port({0: {1: (512, 0), 2: (-1024, 0)}, 1: {1: (1024, 0), 3: (-1536, 0)},
                           2: {2: (724, 0), 3: (-724, 0)}, 3: {2: (113, 0), 3: (-1, 0)}}),
    })
    three = ue({
        # G11 = 524285, Re G23 = -524291
        0: {0: {1: (724, 10)}, 1: {1: (3, 0)}, 2: {2: (724, 0), 3: (-724, 0)},
            3: {2: (115, 0), 3: (-1, 0)}},
        # G00 = 2^19, G11 = 3 x 2^19
        1: {0: {0: (512, 512)}, 1: {1: (1024, 0)}, 2: {1: (512, 512)}},
        # Re G01 = -2^19, Re G23 = -3 x 2^19
        2: {0: {0: (512, 0), 1: (-1024, 0)}, 1: {2: (1024, 0), 3: (-1536, 0)}},
        3: with_full_port({}),
    })
    return [(floor, 0, 0), (three, 3, 0)]


class Predictor(unittest.TestCase):

    def test_conjugate(self):
        # w1 = j, h2 = 0.5: conj(j) 0.5 = -0.5j
        self.assertEqual(predictor.predict_element((0, 16384), (0, 0), (0, 0), (1024, 0)),
                         (0, -1024))
        # w2 = j pairs with h1
        self.assertEqual(predictor.predict_element((0, 0), (0, 16384), (0, 1024), (0, 0)),
                         (1024, 0))

    def test_rounding(self):
        half = (1 << 13, 0)
        self.assertEqual(predictor.predict_element(half, (0, 0), (0, 0), (1, 0)), (0, 0))
        self.assertEqual(predictor.predict_element(half, (0, 0), (0, 0), (3, 0)), (2, 0))
        self.assertEqual(predictor.predict_element(half, (0, 0), (0, 0), (-3, 0)), (-2, 0))

    def test_saturation(self):
        w = (-32768, -32768)
        self.assertEqual(predictor.predict_element(w, w, (-2048, -2048), (-2048, -2048)),
                         (2047, 0))
        self.assertEqual(predictor.predict_element(w, w, (2047, 2047), (-2048, 2047)),
                         (-2048, -2048))
        self.assertEqual(predictor.predict_element((32767, 0), (0, 0), (0, 0), (2047, -2048)),
                         (2047, -2048))

    def test_state_api(self):
        beats = [((0, 0), (100, -7), (-5, 300))] * 256
        state = {"w1": (16384, 0), "w2": (0, 0)}
        self.assertEqual(predictor.predict(state, beats), [(-5, 300)] * 256)


def predict_without_conjugate(state, beats):
    """w1 h2 + w2 h1 in float, the form that drops the conjugate."""
    w1 = complex(*state["w1"]) / 16384.0
    w2 = complex(*state["w2"]) / 16384.0
    result = []
    for _h0, h1, h2 in beats:
        z = w1 * complex(*h2) + w2 * complex(*h1)
        result.append((round(z.real), round(z.imag)))
    return result


class DopplerPrediction(unittest.TestCase):
    # Pure Doppler at 0.3 rad per occasion. Bound: RMS prediction error at
    # most 1% of the RMS amplitude, where holding h2 gives about 30%.

    BOUND = 0.01

    def test_ideal_coefficients(self):
        rng = random.Random(21)
        beats, truth = doppler_beats(rng, THETA)
        w1 = quantise(cmath.exp(-1j * THETA), frac=14, bits=16)
        good = predictor.predict({"w1": w1, "w2": (0, 0)}, beats)
        hold = [h2 for (_h0, _h1, h2) in beats]
        self.assertLess(rms_error(good, truth), self.BOUND * rms(truth))
        self.assertGreater(rms_error(hold, truth), 0.25 * rms(truth))

        # Without the conjugate the same coefficients miss by more than holding
        w1_plain = (w1[0], -w1[1])
        bad = predictor.predict({"w1": w1_plain, "w2": (0, 0)}, beats)
        self.assertGreater(rms_error(bad, truth), rms_error(hold, truth))

    def test_rls_converged(self):
        import rls
        rng = random.Random(22)
        for k in (3, 5, 7):
            state = rls.initial_state()
            for _visit in range(6):
                beats, _truth = doppler_beats(rng, THETA)
                state = rls.run_ue(state, beats, k)
            beats, truth = doppler_beats(rng, THETA)
            predicted = predictor.predict(state, beats)
            hold = [h2 for (_h0, _h1, h2) in beats]
            error = rms_error(predicted, truth)
            self.assertLess(error, self.BOUND * rms(truth), k)
            self.assertLess(error, rms_error(hold, truth), k)

            # The same coefficients without the conjugate do worse than holding h2
            plain = predict_without_conjugate(state, beats)
            self.assertGreater(rms_error(plain, truth), rms_error(hold, truth), k)


if __name__ == "__main__":
    unittest.main()
