"""Bit-exact model of the RLS engine and its state store."""

from fixed import round_shift, sat, usat, round_sat, to_signed, to_field

# FORMATS AND CONSTANTS
P_BITS = 20          # P entries, Q4.16
P_CEIL = 6 << 16     # diagonal level at which the 1/lambda growth stops
P_FLOOR = 1          # smallest diagonal entry
DELTA = 4 << 16      # initial diagonal
W_BITS = 16          # coefficients, Q2.14
E_BITS = 20          # a priori error, Q4.16
PI_BITS = 20         # P x, Q6.14
QN_BITS = 24         # normalised pi pi^H, Q6.18
VN_BITS = 24         # normalised pi e*, Q8.16
ERR_BITS = 20        # error power, LSB 2^-20
ERR_INIT = 1 << 18   # 0.25
KAPPA_FRAC = 25
SEED_BITS = 7

SEED = [((1 << 19) + (257 + 2 * i)) // (2 * (257 + 2 * i)) for i in range(1 << SEED_BITS)]


def inverse_lambda_step(k):
    """d_k = 1 / (2^k - 1) with LSB 2^-21, so that 1 / lambda = 1 + d_k."""
    return ((1 << 22) + (1 << k) - 1) // (2 * ((1 << k) - 1))


def reciprocal(u, frac):
    """Mantissa y (LSB 2^-18) and exponent e with 1/(u 2^-frac) ~ y 2^-18 2^-e."""
    b = u.bit_length() - 1
    e = b - frac
    m = u >> (b - 19)
    y0 = SEED[(m >> 12) & ((1 << SEED_BITS) - 1)]
    t = m * y0
    z = ((1 << 30) - 1 - t) >> 10
    y = (y0 * z) >> 11
    return y, e


def initial_state():
    return {
        "w1": (0, 0),
        "w2": (0, 0),
        "p11": DELTA,
        "p22": DELTA,
        "p12": (0, 0),
        "errpow": ERR_INIT,
    }


def regression_samples(beats):
    """The 64 elements with rx == port, in element order, as (x1, x2, d)."""
    samples = []
    for subband in range(16):
        for rx in range(4):
            h0, h1, h2 = beats[subband * 16 + rx * 5]
            samples.append((h1, h0, h2))
    return samples


def clamp_cross(p11, p22, p12):
    """Shrink p12 toward zero by 1/2, 1/4 or to zero until |p12|^2 < p11 p22."""
    re, im = p12
    mm = re * re + im * im
    nn = p11 * p22
    if mm < nn:
        return p12
    for shift, fits in ((1, mm < (nn << 2)), (2, mm < (nn << 4))):
        if fits:
            return (_toward_zero(re, shift), _toward_zero(im, shift))
    return (0, 0)


def _toward_zero(value, shift):
    """value / 2^shift, truncated toward zero."""
    magnitude = abs(value) >> shift
    return -magnitude if value < 0 else magnitude


def rls_step(state, x1, x2, d, k, trace=None):
    """One RLS iteration. x1, x2, d are (i, q) Q1.11 tuples."""
    p11 = state["p11"]
    p22 = state["p22"]
    p12r, p12i = state["p12"]
    w1r, w1i = state["w1"]
    w2r, w2i = state["w2"]
    x1r, x1i = x1
    x2r, x2i = x2
    dr, di = d

    skip = p11 >= P_CEIL or p22 >= P_CEIL

    # GAIN NUMERATOR
    pi1r = round_sat(p11 * x1r + p12r * x2r - p12i * x2i, 13, PI_BITS)
    pi1i = round_sat(p11 * x1i + p12r * x2i + p12i * x2r, 13, PI_BITS)
    pi2r = round_sat(p12r * x1r + p12i * x1i + p22 * x2r, 13, PI_BITS)
    pi2i = round_sat(p12r * x1i - p12i * x1r + p22 * x2i, 13, PI_BITS)

    # KAPPA AND ITS RECIPROCAL
    q = x1r * pi1r + x1i * pi1i + x2r * pi2r + x2i * pi2i
    kappa = (1 << KAPPA_FRAC) - (1 << (KAPPA_FRAC - k)) + max(q, 0)
    u = (kappa << k) - (0 if skip else kappa)
    y, expo = reciprocal(u, KAPPA_FRAC + k)

    # A PRIORI ERROR
    sr = w1r * x1r + w1i * x1i + w2r * x2r + w2i * x2i
    si = w1r * x1i - w1i * x1r + w2r * x2i - w2i * x2r
    er = round_sat((dr << 14) - sr, 9, E_BITS)
    ei = round_sat((di << 14) - si, 9, E_BITS)

    # OUTER PRODUCTS, NORMALISED BY THE EXPONENT OF KAPPA
    q11 = round_sat(pi1r * pi1r + pi1i * pi1i, 10 + expo, QN_BITS)
    q22 = round_sat(pi2r * pi2r + pi2i * pi2i, 10 + expo, QN_BITS)
    q12r = round_sat(pi1r * pi2r + pi1i * pi2i, 10 + expo, QN_BITS)
    q12i = round_sat(pi1i * pi2r - pi1r * pi2i, 10 + expo, QN_BITS)
    vshift = 14 + expo
    v1r = round_sat(pi1r * er + pi1i * ei, vshift, VN_BITS)
    v1i = round_sat(pi1i * er - pi1r * ei, vshift, VN_BITS)
    v2r = round_sat(pi2r * er + pi2i * ei, vshift, VN_BITS)
    v2i = round_sat(pi2i * er - pi2r * ei, vshift, VN_BITS)

    # P UPDATE
    dk = 0 if skip else inverse_lambda_step(k)
    s11 = sat(p11 + round_shift(p11 * dk, 21), P_BITS)
    s22 = sat(p22 + round_shift(p22 * dk, 21), P_BITS)
    s12r = sat(p12r + round_shift(p12r * dk, 21), P_BITS)
    s12i = sat(p12i + round_shift(p12i * dk, 21), P_BITS)
    n11 = s11 - round_shift(y * q11, 20)
    n22 = s22 - round_shift(y * q22, 20)
    n12r = s12r - round_shift(y * q12r, 20)
    n12i = s12i - round_shift(y * q12i, 20)
    n11 = min(max(n11, P_FLOOR), (1 << (P_BITS - 1)) - 1)
    n22 = min(max(n22, P_FLOOR), (1 << (P_BITS - 1)) - 1)
    n12_in = (sat(n12r, P_BITS), sat(n12i, P_BITS))
    n12 = clamp_cross(n11, n22, n12_in)

    # COEFFICIENT UPDATE
    # lambda y is 1/kappa when P grows
    yw = y if skip else y - (y >> k)
    nw1r = sat(w1r + round_shift(yw * v1r, 20), W_BITS)
    nw1i = sat(w1i + round_shift(yw * v1i, 20), W_BITS)
    nw2r = sat(w2r + round_shift(yw * v2r, 20), W_BITS)
    nw2i = sat(w2i + round_shift(yw * v2i, 20), W_BITS)

    # ERROR POWER
    power = usat(round_shift(er * er + ei * ei, 12), ERR_BITS)
    errpow = state["errpow"]
    errpow = usat(errpow + round_shift(power - errpow, k), ERR_BITS)

    if trace is not None:
        trace.append({"kappa": kappa, "skip": skip, "u": u, "y": y, "expo": expo,
                      "e": (er, ei), "pi": (pi1r, pi1i, pi2r, pi2i),
                      "negative_xpi": q < 0, "clamped": n12 != n12_in})

    return {
        "w1": (nw1r, nw1i),
        "w2": (nw2r, nw2i),
        "p11": n11,
        "p22": n22,
        "p12": n12,
        "errpow": errpow,
    }


def run_ue(state, beats, k, trace=None):
    """64 iterations over the regression samples of one UE."""
    for x1, x2, d in regression_samples(beats):
        state = rls_step(state, x1, x2, d, k, trace)
    return state


# STATE WORDS
def pack_state(state):
    """Three 64-bit state words: coefficients, diagonal and error power, cross term."""
    w1r, w1i = state["w1"]
    w2r, w2i = state["w2"]
    word0 = (to_field(w1r, 16) | to_field(w1i, 16) << 16
             | to_field(w2r, 16) << 32 | to_field(w2i, 16) << 48)
    word1 = (to_field(state["p11"], 20) | to_field(state["p22"], 20) << 20
             | state["errpow"] << 40)
    p12r, p12i = state["p12"]
    word2 = to_field(p12r, 20) | to_field(p12i, 20) << 20
    return word0, word1, word2


def unpack_state(words):
    word0, word1, word2 = words
    return {
        "w1": (to_signed(word0, 16), to_signed(word0 >> 16, 16)),
        "w2": (to_signed(word0 >> 32, 16), to_signed(word0 >> 48, 16)),
        "p11": to_signed(word1, 20),
        "p22": to_signed(word1 >> 20, 20),
        "p12": (to_signed(word2, 20), to_signed(word2 >> 20, 20)),
        "errpow": (word1 >> 40) & 0xFFFFF,
    }


class StateStore:
    """256 state words with a valid map, and forwarding from the UE before."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.words = {}
        self.valid = [False] * 256
        self.last_index = None

    def load(self, ctx):
        ue_index = ctx & 0xFF
        restart = (ctx >> 8) & 1
        previous = self.last_index
        self.last_index = ue_index
        if restart:
            return initial_state()
        if previous == ue_index or self.valid[ue_index]:
            return unpack_state(self.words[ue_index])
        return initial_state()

    def store(self, ue_index, state):
        self.words[ue_index] = pack_state(state)
        self.valid[ue_index] = True

