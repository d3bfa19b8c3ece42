import random
import unittest

import top

NONCOHERENT_MASK = 0x0204_0003_F000_000F
PARTIAL_MASK = 0x0E1C_03FF_F000_0FFF


def make_user(ue_index, noise_var=0x0400, coherence=2, restart=0):
    return ue_index | noise_var << 8 | coherence << 24 | restart << 26


def field(value):
    return value & 0xFFFF


def make_beats(seed, count=256):
    """Beats of a slowly rotating channel, sign-extended to 16 bits."""
    generator = random.Random(seed)
    beats = []
    for _ in range(count):
        word = 0
        for occasion in range(3):
            i = generator.randint(-1200, 1200)
            q = generator.randint(-1200, 1200)
            word |= (field(i) | field(q) << 16) << (32 * occasion)
        beats.append(word)
    return beats


class Framing(unittest.TestCase):

    def setUp(self):
        self.block = top.Boldo(process=False)

    def test_good_ue_counted(self):
        self.block.send(make_beats(1), make_user(5))
        self.assertEqual(self.block.ue_count, 1)
        self.assertEqual(self.block.drop_count, 0)
        self.assertEqual(len(self.block.contexts), 1)

    def test_short_frame_dropped(self):
        self.block.send(make_beats(2, 100), make_user(5))
        self.assertEqual((self.block.ue_count, self.block.drop_count), (0, 1))
        self.block.send(make_beats(3), make_user(6))
        self.assertEqual((self.block.ue_count, self.block.drop_count), (1, 1))
        self.assertEqual(top.ctx_fields(self.block.contexts[0])["ue_index"], 6)

    def test_one_beat_frames_each_counted(self):
        for n in range(5):
            self.block.send(make_beats(n, 1), make_user(n))
        self.assertEqual(self.block.drop_count, 5)

    def test_long_frame_dropped_once(self):
        self.block.send(make_beats(4, 300), make_user(7))
        self.assertEqual(self.block.drop_count, 1)
        self.block.send(make_beats(5), make_user(8))
        self.assertEqual((self.block.ue_count, self.block.drop_count), (1, 1))

    def test_missing_tlast_discards_next_ue(self):
        # No TLAST on beat 255: the drop is counted there, and the next UE's
        # beats are discarded through its TLAST without another count
        self.block.send(make_beats(6), make_user(1), last_at=-1)
        self.block.send(make_beats(7), make_user(2))
        self.assertEqual((self.block.ue_count, self.block.drop_count), (0, 1))
        self.block.send(make_beats(8), make_user(3))
        self.assertEqual((self.block.ue_count, self.block.drop_count), (1, 1))

    def test_tuser_only_on_first_beat(self):
        beats = make_beats(9)
        for index, tdata in enumerate(beats):
            user = make_user(11) if index == 0 else make_user(99, coherence=0)
            self.block.beat(tdata, user, index == 255)
        fields = top.ctx_fields(self.block.contexts[0])
        self.assertEqual(fields["ue_index"], 11)
        self.assertEqual(fields["cand_mask"], top.MASK_ALL)

    def test_drop_count_saturates(self):
        for _ in range(65540):
            self.block.beat(0, 0, True)
        self.assertEqual(self.block.drop_count, 0xFFFF)

    def test_ue_count_wraps(self):
        self.block.ue_count = 0xFFFF
        self.block.send(make_beats(10), make_user(1))
        self.assertEqual(self.block.ue_count, 0)


class Context(unittest.TestCase):

    def setUp(self):
        self.block = top.Boldo(process=False)

    def test_fields(self):
        self.block.write(top.REG_FORGET, 6)
        self.block.send(make_beats(1), make_user(0x2A, noise_var=0x1234, coherence=1, restart=1))
        fields = top.ctx_fields(self.block.contexts[0])
        self.assertEqual(fields, {"ue_index": 0x2A, "restart": 1, "noise_var": 0x1234,
                                  "forget_k": 6, "cand_mask": PARTIAL_MASK})

    def test_coherence_masks(self):
        for code, mask in ((0, NONCOHERENT_MASK), (1, PARTIAL_MASK), (2, top.MASK_ALL),
                           (3, 0)):
            self.block.send(make_beats(code), make_user(code, coherence=code))
            self.assertEqual(top.ctx_fields(self.block.contexts[-1])["cand_mask"], mask)

    def test_register_mask_and_coherence(self):
        self.block.write(top.REG_MASK_LO, 0x0000_00F0)
        self.block.write(top.REG_MASK_HI, 0x0000_0003)
        self.block.send(make_beats(1), make_user(1, coherence=0))
        expected = 0x3_0000_00F0 & NONCOHERENT_MASK
        self.assertEqual(top.ctx_fields(self.block.contexts[0])["cand_mask"], expected)

    def test_write_during_ue_applies_to_next(self):
        beats = make_beats(2)
        for index, tdata in enumerate(beats):
            if index == 100:
                self.block.write(top.REG_FORGET, 7)
                self.block.write(top.REG_MASK_LO, 0)
            self.block.beat(tdata, make_user(1), index == 255)
        self.block.send(make_beats(3), make_user(2))
        first = top.ctx_fields(self.block.contexts[0])
        second = top.ctx_fields(self.block.contexts[1])
        self.assertEqual((first["forget_k"], first["cand_mask"]), (4, top.MASK_ALL))
        self.assertEqual(second["forget_k"], 7)
        self.assertEqual(second["cand_mask"], top.MASK_ALL & ~0xFFFFFFFF)


class Registers(unittest.TestCase):

    def setUp(self):
        self.block = top.Boldo(process=False)

    def test_reset_values(self):
        expected = {0x00: 0x52534C03, 0x04: 4, 0x08: 0xFFFFFFFF, 0x0C: 0x3FFFFFFF,
                    0x10: 0, 0x14: 0, 0x18: 0, 0x1C: 0x20}
        for address, value in expected.items():
            self.assertEqual(self.block.read(address), (value, top.OKAY))

    def test_forget_clamp(self):
        for written, stored in ((0, 3), (2, 3), (3, 3), (5, 5), (7, 7), (8, 7), (255, 7),
                                (0x105, 5)):
            self.block.write(top.REG_FORGET, written)
            self.assertEqual(self.block.read(top.REG_FORGET)[0], stored)

    def test_strobes(self):
        self.block.write(top.REG_FORGET, 6, strobe=0b1110)
        self.assertEqual(self.block.read(top.REG_FORGET)[0], 4)
        self.block.write(top.REG_MASK_LO, 0x1234_5678, strobe=0b0101)
        self.assertEqual(self.block.read(top.REG_MASK_LO)[0], 0xFF34_FF78)
        self.block.write(top.REG_MASK_HI, 0x0000_0000, strobe=0b1000)
        self.assertEqual(self.block.read(top.REG_MASK_HI)[0], 0x00FF_FFFF)

    def test_errors(self):
        self.assertEqual(self.block.read(0x20), (0, top.SLVERR))
        self.assertEqual(self.block.read(0xFC), (0, top.SLVERR))
        for address in (0x00, 0x1C, 0x20, 0x40):
            self.assertEqual(self.block.write(address, 1), top.SLVERR)
        self.assertEqual(self.block.read(0x05), (4, top.OKAY))


class CounterClear(unittest.TestCase):

    def setUp(self):
        self.block = top.Boldo(process=False)
        for n in range(3):
            self.block.send(make_beats(n, 1), make_user(n))
        self.block.send(make_beats(5), make_user(5))
        self.block.result_count = 7

    def counts(self):
        return tuple(self.block.read(address)[0] for address in (0x10, 0x14, 0x18))

    def test_each_counter_alone(self):
        self.assertEqual(self.counts(), (3, 1, 7))
        self.assertEqual(self.block.write(top.REG_UE_COUNT, 0, strobe=0x1), top.OKAY)
        self.assertEqual(self.counts(), (3, 0, 7))
        self.assertEqual(self.block.write(top.REG_RESULT_COUNT, 0x1234, strobe=0x8), top.OKAY)
        self.assertEqual(self.counts(), (3, 0, 0))
        self.assertEqual(self.block.write(0x13, 0xFFFFFFFF), top.OKAY)
        self.assertEqual(self.counts(), (0, 0, 0))

    def test_no_strobe_changes_nothing(self):
        for address in (0x10, 0x14, 0x18):
            self.assertEqual(self.block.write(address, 0xFFFFFFFF, strobe=0), top.OKAY)
        self.assertEqual(self.counts(), (3, 1, 7))

    def test_counts_again_after_clear(self):
        self.block.write(top.REG_DROP_COUNT, 0)
        self.block.send(make_beats(9, 1), make_user(9))
        self.assertEqual(self.counts()[0], 1)

    def test_saturates_again_after_clear(self):
        for _ in range(65536):
            self.block.send(make_beats(1, 1), make_user(1))
        self.assertEqual(self.block.drop_count, 0xFFFF)
        self.block.write(top.REG_DROP_COUNT, 0)
        self.assertEqual(self.block.drop_count, 0)
        for _ in range(65536):
            self.block.send(make_beats(1, 1), make_user(1))
        self.assertEqual(self.block.drop_count, 0xFFFF)

    def test_resets(self):
        self.block.write(top.REG_DROP_COUNT, 0)
        self.block.send(make_beats(9, 1), make_user(9))
        self.block.cfg_reset()
        self.assertEqual(self.counts(), (1, 1, 7))
        self.block.core_reset()
        self.assertEqual(self.counts(), (0, 0, 0))


class Resets(unittest.TestCase):

    def test_core_reset_mid_frame(self):
        block = top.Boldo(process=False)
        block.write(top.REG_FORGET, 6)
        block.send(make_beats(1, 40), make_user(1), last_at=-1)
        block.core_reset()
        self.assertEqual((block.drop_count, block.ue_count), (0, 0))
        block.send(make_beats(1)[40:], make_user(1))
        self.assertEqual((block.drop_count, block.ue_count), (1, 0))
        block.send(make_beats(2), make_user(2))
        self.assertEqual(block.ue_count, 1)
        self.assertEqual(block.read(top.REG_FORGET)[0], 6)

    def test_cfg_reset_keeps_core(self):
        block = top.Boldo(process=False)
        block.write(top.REG_FORGET, 7)
        block.send(make_beats(1, 10), make_user(1))
        beats = make_beats(2)
        block.send(beats[:50], make_user(2), last_at=-1)
        block.cfg_reset()
        block.send(beats[50:], make_user(2), last_at=205)
        block.send(make_beats(3), make_user(3))
        self.assertEqual((block.drop_count, block.ue_count), (1, 2))
        self.assertEqual(top.ctx_fields(block.contexts[0])["forget_k"], 7)
        self.assertEqual(top.ctx_fields(block.contexts[1])["forget_k"], 4)


class Results(unittest.TestCase):

    def test_state_follows_index_and_reset(self):
        # The second visit of an index starts from the first visit's state,
        # a core reset forgets it, and restart ignores it
        beats = make_beats(20)
        block = top.Boldo()
        first = block.send(beats, make_user(3))
        second = block.send(beats, make_user(3))
        block.core_reset()
        after_reset = block.send(beats, make_user(3))
        restarted = block.send(beats, make_user(3, restart=1))
        self.assertEqual(len(first + second + after_reset + restarted), 4)
        self.assertEqual(first, after_reset)
        self.assertEqual(first, restarted)
        self.assertEqual(block.result_count, 2)
        for result in first + second:
            self.assertEqual(result & 0xFF, 3)
            self.assertIn((result >> 8) & 7, (1, 2, 3, 4))

    def test_empty_mask(self):
        block = top.Boldo()
        block.write(top.REG_MASK_LO, 0x0FFF_FFF0)
        block.write(top.REG_MASK_HI, 0x3DFB_FFFC)
        results = block.send(make_beats(21), make_user(9, coherence=0))
        self.assertEqual(results, [9])

    def test_reserved_coherence_allows_nothing(self):
        # Release 3.2: code 3 gives the result of an all-zero mask, whatever the registers allow,
        # and the UE's RLS state is written back as for any good UE.
        block = top.Boldo()
        empty = top.Boldo()
        empty.write(top.REG_MASK_LO, 0)
        empty.write(top.REG_MASK_HI, 0)
        self.assertEqual(block.send(make_beats(23), make_user(0x5C, coherence=3)), [0x5C])
        self.assertEqual(empty.send(make_beats(23), make_user(0x5C, coherence=0)), [0x5C])
        empty.write(top.REG_MASK_LO, 0xFFFFFFFF)
        empty.write(top.REG_MASK_HI, 0x3FFFFFFF)
        self.assertEqual(block.send(make_beats(24), make_user(0x5C)),
                         empty.send(make_beats(24), make_user(0x5C)))
        self.assertEqual(block.ue_count, 2)
        self.assertEqual(block.result_count, 2)

    def test_scaled_gram_reaches_the_evaluator(self):
        # A strong static UE at a low noise variance and a full-scale one at noise_var 0: the beat
        # is the selector's on the Gram unit's fields and shifts. The error power starts at 2^18
        # and never falls below 2^(k - 1), so sigma2 is at least 4 and every group takes e = 0,
        # although the full-scale channel would take e = 1 at sigma2 = 1
        import gram
        import predictor
        import rls
        import selector
        polynomial = []
        for e in range(256):
            sample = (((49 * e * e + 11 * e + 5) % 2801) - 1400,
                      ((91 * e * e + 7 * e + 19) % 2801) - 1400)
            polynomial.append((sample, sample, sample))
        full_scale = [((-2048, -2048),) * 3] * 256
        for elements, noise_var, rank in ((polynomial, 64, 4), (full_scale, 0, 1)):
            beats = []
            for occasions in elements:
                word = 0
                for n, (i, q) in enumerate(occasions):
                    word |= (field(i) | field(q) << 16) << (32 * n)
                beats.append(word)
            block = top.Boldo()
            block.write(top.REG_FORGET, 3)
            state = rls.initial_state()
            for restart in (1, 0):
                result = block.send(beats, make_user(100, noise_var=noise_var, restart=restart))
                state = rls.run_ue(state, elements, 3)
                predicted = predictor.predict(state, elements)
                groups, shifts = gram.scaled_gram(predicted, noise_var, state["errpow"])
                self.assertGreaterEqual(state["errpow"], 4)
                self.assertEqual(shifts, [0] * 4)
                self.assertEqual(result, [selector.select(100, top.MASK_ALL, groups, shifts)])
                self.assertEqual((result[0] >> 8) & 7, rank)
        self.assertEqual(gram.scaled_gram([sample[2] for sample in full_scale], 0, 0)[1], [1] * 4)

    def test_dropped_frame_leaves_state(self):
        beats = make_beats(22)
        reference = top.Boldo()
        expected = reference.send(beats, make_user(4))
        block = top.Boldo()
        block.send(beats[:200], make_user(4), last_at=199)
        self.assertEqual(block.send(beats, make_user(4)), expected)


if __name__ == "__main__":
    unittest.main()
