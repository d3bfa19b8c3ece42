import cmath
import math
import random
import unittest

import rls

RECIPROCAL_ERROR = 2.4e-5


def quantise(value):
    i = max(-2048, min(2047, round(value.real * 2048)))
    q = max(-2048, min(2047, round(value.imag * 2048)))
    return (i, q)


def channel_amplitudes(level, seed):
    rnd = random.Random(seed)
    return [level * rnd.uniform(0.5, 1.0) * cmath.exp(1j * rnd.uniform(0, 2 * math.pi))
            for _ in range(256)]


def doppler_beats(amplitudes, visit, omega):
    """Three occasions of a channel that turns by omega per occasion."""
    return [tuple(quantise(a * cmath.exp(1j * omega * (visit + o))) for o in range(3))
            for a in amplitudes]


def ctx_word(ue_index, restart=0, k=5):
    return ue_index | restart << 8 | k << 25


def positive_definite(state):
    re, im = state["p12"]
    return state["p11"] > 0 and state["p22"] > 0 and re * re + im * im < state["p11"] * state["p22"]


class ReciprocalTest(unittest.TestCase):

    def test_seed_formula(self):
        self.assertEqual(len(rls.SEED), 128)
        self.assertEqual(rls.SEED[0], 1020)
        self.assertEqual(rls.SEED[127], 513)

    def test_every_mantissa(self):
        # y never exceeds 1/m, so the check is one-sided as well as bounded
        worst = 0.0
        for m in range(1 << 19, 1 << 20):
            y, e = rls.reciprocal(m, 19)
            self.assertEqual(e, 0)
            error = ((1 << 37) - y * m) / (1 << 37)
            self.assertGreaterEqual(error, 0.0)
            worst = max(worst, error)
        self.assertLess(worst, RECIPROCAL_ERROR)

    def test_input_range(self):
        rnd = random.Random(7)
        for k in range(3, 8):
            frac = rls.KAPPA_FRAC + k
            lam = (1 << rls.KAPPA_FRAC) - (1 << (rls.KAPPA_FRAC - k))
            low = (lam << k) - lam
            high = 1 << (32 + k)
            values = [low, low + 1, high - 1, 1 << frac, (1 << frac) - 1]
            values += [rnd.randrange(low, high) for _ in range(2000)]
            for u in values:
                y, e = rls.reciprocal(u, frac)
                self.assertTrue(-1 <= e <= 6)
                product = y * u
                exact = 1 << (18 + frac + e)
                self.assertLess(abs(product - exact) / exact, RECIPROCAL_ERROR)


class BoundTest(unittest.TestCase):
    """Static and constant-Doppler UEs over many visits keep P bounded."""

    def run_visits(self, k, omega, level, visits=22):
        amplitudes = channel_amplitudes(level, seed=11)
        lam = (1 << rls.KAPPA_FRAC) - (1 << (rls.KAPPA_FRAC - k))
        power = sum(abs(a) ** 2 for a in amplitudes) / 256
        state = rls.initial_state()
        errors = []
        for visit in range(visits):
            beats = doppler_beats(amplitudes, visit, omega)
            for x1, x2, d in rls.regression_samples(beats):
                trace = []
                state = rls.rls_step(state, x1, x2, d, k, trace)
                self.assertTrue(positive_definite(state))
                self.assertGreaterEqual(trace[0]["kappa"], lam)
                self.assertLess(state["p11"], 1 << 19)
                self.assertLess(state["p22"], 1 << 19)
            w1 = complex(*state["w1"]) / 16384
            w2 = complex(*state["w2"]) / 16384
            total = 0.0
            for e in range(256):
                h1 = complex(*beats[e][1]) / 2048
                h2 = complex(*beats[e][2]) / 2048
                truth = amplitudes[e] * cmath.exp(1j * omega * (visit + 3))
                total += abs(w1.conjugate() * h2 + w2.conjugate() * h1 - truth) ** 2
            errors.append(total / 256 / power)
        return state, errors

    def check(self, k, omega):
        state, errors = self.run_visits(k, omega, 0.5)
        # after the second visit the prediction stays 30 dB under the channel
        for error in errors[2:]:
            self.assertLess(error, 1e-3)
        self.assertLess(state["errpow"], 1 << 8)

    def test_static_k3(self):
        self.check(3, 0.0)

    def test_static_k7(self):
        self.check(7, 0.0)

    def test_doppler_k3(self):
        self.check(3, 0.3)

    def test_doppler_k7(self):
        self.check(7, 0.3)

    def test_weak_channel_converges(self):
        state, errors = self.run_visits(3, 0.3, 0.05)
        self.assertLess(errors[-1], errors[0] / 100)

    def test_silent_channel(self):
        state = rls.initial_state()
        beats = [((0, 0), (0, 0), (0, 0))] * 256
        for visit in range(20):
            state = rls.run_ue(state, beats, 3)
            self.assertTrue(positive_definite(state))
        self.assertGreaterEqual(state["p11"], rls.P_CEIL)
        self.assertEqual(state["w1"], (0, 0))

    def test_full_scale_noise(self):
        rnd = random.Random(3)
        for k in (3, 7):
            state = rls.initial_state()
            for visit in range(6):
                beats = [tuple((rnd.choice((-2048, 2047)), rnd.choice((-2048, 2047)))
                               for _ in range(3)) for _ in range(256)]
                trace = []
                state = rls.run_ue(state, beats, k, trace)
                self.assertTrue(positive_definite(state))
                self.assertLess(max(t["kappa"] for t in trace), 1 << 32)


class ClampTest(unittest.TestCase):

    def test_shrink_steps(self):
        self.assertEqual(rls.clamp_cross(100, 100, (99, 0)), (99, 0))
        self.assertEqual(rls.clamp_cross(100, 100, (100, 0)), (50, 0))
        self.assertEqual(rls.clamp_cross(100, 100, (-120, 7)), (-60, 3))
        self.assertEqual(rls.clamp_cross(100, 100, (-390, -1)), (-97, 0))
        self.assertEqual(rls.clamp_cross(100, 100, (400, 0)), (0, 0))
        self.assertEqual(rls.clamp_cross(1, 1, (5, 5)), (0, 0))

    def test_result_is_inside(self):
        rnd = random.Random(5)
        for _ in range(20000):
            p11 = rnd.randrange(1, 1 << 19)
            p22 = rnd.randrange(1, 1 << 19)
            p12 = (rnd.randrange(-(1 << 19), 1 << 19), rnd.randrange(-(1 << 19), 1 << 19))
            re, im = rls.clamp_cross(p11, p22, p12)
            self.assertLess(re * re + im * im, p11 * p22)
            self.assertLessEqual(abs(re), abs(p12[0]))
            self.assertLessEqual(abs(im), abs(p12[1]))


class StateStoreTest(unittest.TestCase):
    """Start-state priority: restart, then the UE before, then the valid bit."""

    def setUp(self):
        self.store = rls.StateStore()
        self.beats = doppler_beats(channel_amplitudes(0.5, seed=2), 0, 0.3)

    def visit(self, ue_index, restart=0, k=5):
        ctx = ctx_word(ue_index, restart, k)
        start = self.store.load(ctx)
        final = rls.run_ue(start, self.beats, k)
        self.store.store(ue_index, final)
        return start, final

    def test_same_index_twice_after_reset(self):
        self.store.reset()
        start1, final1 = self.visit(9)
        start2, final2 = self.visit(9)
        self.assertEqual(start1, rls.initial_state())
        self.assertEqual(start2, final1)
        self.assertNotEqual(final2, final1)

    def test_same_index_twice_with_restart(self):
        self.store.reset()
        start1, final1 = self.visit(9)
        start2, final2 = self.visit(9, restart=1)
        self.assertEqual(start2, rls.initial_state())
        self.assertEqual(final2, final1)

    def test_same_index_three_times(self):
        self.store.reset()
        finals = []
        for _ in range(3):
            start, final = self.visit(9)
            if finals:
                self.assertEqual(start, finals[-1])
            finals.append(final)
        self.assertEqual(finals[2], rls.run_ue(finals[1], self.beats, 5))

    def test_valid_bit_and_reset(self):
        self.store.reset()
        start, final9 = self.visit(9)
        self.visit(4)
        start, final = self.visit(9)
        self.assertEqual(start, final9)
        self.store.reset()
        start, final = self.visit(9)
        self.assertEqual(start, rls.initial_state())

    def test_unwritten_index_starts_fresh(self):
        self.store.reset()
        self.visit(3)
        start, final = self.visit(200)
        self.assertEqual(start, rls.initial_state())

    def test_packing_round_trip(self):
        rnd = random.Random(1)
        for _ in range(500):
            state = {
                "w1": (rnd.randrange(-32768, 32768), rnd.randrange(-32768, 32768)),
                "w2": (rnd.randrange(-32768, 32768), rnd.randrange(-32768, 32768)),
                "p11": rnd.randrange(1, 1 << 19),
                "p22": rnd.randrange(1, 1 << 19),
                "p12": (rnd.randrange(-(1 << 19), 1 << 19), rnd.randrange(-(1 << 19), 1 << 19)),
                "errpow": rnd.randrange(0, 1 << 20),
            }
            words = rls.pack_state(state)
            self.assertLess(words[1], 1 << 60)
            self.assertLess(words[2], 1 << 40)
            self.assertEqual(rls.unpack_state(words), state)


if __name__ == "__main__":
    unittest.main()
