"""UE-level model of boldo_rsel: framing, registers, resets and results."""

BLOCK_ID = 0x52534C03

OKAY = 0
SLVERR = 2

REG_ID = 0x00
REG_FORGET = 0x04
REG_MASK_LO = 0x08
REG_MASK_HI = 0x0C
REG_DROP_COUNT = 0x10
REG_UE_COUNT = 0x14
REG_RESULT_COUNT = 0x18
REG_STATUS = 0x1C

FORGET_RESET = 4
MASK_ALL = (1 << 62) - 1

BEATS_PER_UE = 256


def to_sample(field):
    """Q1.11 value from a 16-bit port field, of which bits 11:0 are used."""
    value = field & 0xFFF
    return value - 0x1000 if value & 0x800 else value


def unpack_beat(tdata):
    """(h0, h1, h2) of one beat, each (i, q) in Q1.11."""
    occasions = []
    for occasion in range(3):
        word = (tdata >> (32 * occasion)) & 0xFFFFFFFF
        occasions.append((to_sample(word), to_sample(word >> 16)))
    return tuple(occasions)


def make_ctx(ue_index, restart, noise_var, forget_k, cand_mask):
    return (ue_index | restart << 8 | noise_var << 9 | forget_k << 25
            | cand_mask << 28)


def ctx_fields(ctx):
    return {
        "ue_index": ctx & 0xFF,
        "restart": (ctx >> 8) & 1,
        "noise_var": (ctx >> 9) & 0xFFFF,
        "forget_k": (ctx >> 25) & 7,
        "cand_mask": (ctx >> 28) & MASK_ALL,
    }


def split_user(tuser):
    """TUSER = {restart, coherence[1:0], noise_var[15:0], ue_index[7:0]}."""
    return {
        "ue_index": tuser & 0xFF,
        "noise_var": (tuser >> 8) & 0xFFFF,
        "coherence": (tuser >> 24) & 3,
        "restart": (tuser >> 26) & 1,
    }


def process_ue(store, ctx, beats):
    """Result beat of one good UE, updating the state store."""
    import gram
    import predictor
    import rls
    import selector

    fields = ctx_fields(ctx)
    samples = [unpack_beat(tdata) for tdata in beats]
    state = store.load(ctx)
    state = rls.run_ue(state, samples, fields["forget_k"])
    store.store(fields["ue_index"], state)
    predicted = predictor.predict(state, samples)
    groups, shifts = gram.scaled_gram(predicted, fields["noise_var"], state["errpow"])
    return selector.select(fields["ue_index"], fields["cand_mask"], groups, shifts)


class Boldo:
    """The block seen from its ports, one event at a time.

    Events are register writes and reads, stream beats and the two resets, in
    the order in which they take effect at the ports. A UE's result is returned
    by the call that delivers its last beat. The model has no notion of time:
    a core reset loses every result that the block had not yet sent, and the
    caller knows how many that were.
    """

    def __init__(self, lanes=2, process=True):
        self.lanes = lanes
        self.process = process
        self.forget_k = FORGET_RESET
        self.cand_mask = MASK_ALL
        self.contexts = []
        self.results = []
        self.core_reset()

    # RESETS
    def core_reset(self):
        import rls

        self.store = rls.StateStore()
        self.beat_count = 0
        self.discard = False
        self.frame = []
        self.frame_ctx = None
        self.drop_count = 0
        self.ue_count = 0
        self.result_count = 0

    def cfg_reset(self):
        self.forget_k = FORGET_RESET
        self.cand_mask = MASK_ALL

    # CONFIGURATION PORT
    def write(self, address, data, strobe=0xF):
        word = address & 0xFC
        if word == REG_FORGET:
            if strobe & 1:
                value = data & 0xFF
                self.forget_k = min(max(value, 3), 7)
            return OKAY
        if word in (REG_MASK_LO, REG_MASK_HI):
            shift = 0 if word == REG_MASK_LO else 32
            for lane in range(4):
                if strobe >> lane & 1:
                    bits = 0xFF << (shift + 8 * lane)
                    value = ((data >> (8 * lane)) & 0xFF) << (shift + 8 * lane)
                    self.cand_mask = (self.cand_mask & ~bits) | (value & bits)
            self.cand_mask &= MASK_ALL
            return OKAY
        if word in (REG_DROP_COUNT, REG_UE_COUNT, REG_RESULT_COUNT):
            if strobe & 0xF:
                self.clear(word)
            return OKAY
        return SLVERR

    def clear(self, address):
        """Counter clear, in the order of events that the caller gives."""
        if address == REG_DROP_COUNT:
            self.drop_count = 0
        elif address == REG_UE_COUNT:
            self.ue_count = 0
        else:
            self.result_count = 0

    def read(self, address):
        """(data, response). STATUS is read as for an idle block."""
        word = address & 0xFC
        values = {
            REG_ID: BLOCK_ID,
            REG_FORGET: self.forget_k,
            REG_MASK_LO: self.cand_mask & 0xFFFFFFFF,
            REG_MASK_HI: self.cand_mask >> 32,
            REG_DROP_COUNT: self.drop_count,
            REG_UE_COUNT: self.ue_count,
            REG_RESULT_COUNT: self.result_count,
            REG_STATUS: (self.lanes & 3) << 4,
        }
        if word in values:
            return values[word], OKAY
        return 0, SLVERR

    # STREAM
    def _drop(self):
        self.drop_count = min(self.drop_count + 1, 0xFFFF)
        self.beat_count = 0
        self.frame = []

    def beat(self, tdata, tuser, tlast):
        """Take one accepted beat. Returns the result beat of a good UE, else None."""
        import codebook

        if self.discard:
            if tlast:
                self.discard = False
            return None

        if self.beat_count == 0:
            user = split_user(tuser)
            mask = self.cand_mask & codebook.coherence_mask(user["coherence"])
            self.frame_ctx = make_ctx(user["ue_index"], user["restart"],
                                      user["noise_var"], self.forget_k, mask)
            self.frame = []

        self.frame.append(tdata)

        if tlast and self.beat_count == BEATS_PER_UE - 1:
            self.beat_count = 0
            self.ue_count = (self.ue_count + 1) & 0xFFFF
            self.contexts.append(self.frame_ctx)
            result = None
            if self.process:
                result = process_ue(self.store, self.frame_ctx, self.frame)
                self.result_count = (self.result_count + 1) & 0xFFFF
                self.results.append(result)
            self.frame = []
            return result
        if tlast:
            self._drop()
            return None
        if self.beat_count == BEATS_PER_UE - 1:
            self._drop()
            self.discard = True
            return None
        self.beat_count += 1
        return None

    def send(self, beats, tuser, last_at=None):
        """Send a list of tdata words with TUSER on the first and TLAST on
        index last_at (default: the last word). Returns the results produced."""
        if last_at is None:
            last_at = len(beats) - 1
        produced = []
        for index, tdata in enumerate(beats):
            result = self.beat(tdata, tuser, index == last_at)
            if result is not None:
                produced.append(result)
        return produced
