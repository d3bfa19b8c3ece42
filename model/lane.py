import fixed
from codebook import CANDIDATES, INVERSE_POWER, padded_column

M_BITS = 35                     # Q31.4 matrix entries
THRESHOLD_BITS = 6              # thresholds are 2^(6 + e) times finer than M
THRESHOLD_FRAC = 10             # Q.10 of Gs
SHIFT_MAX = 1                   # largest group shift e
STEP_BITS = (36, 37, 38)        # results of elimination steps 0, 1 and 2
LOG_FRAC = 12                   # fraction bits of L
TABLE_BITS = 6                  # log table index bits
SLOPE_BITS = 10                 # interpolation fraction bits

# FIELD ORDER INSIDE A GROUP
DIAGONAL_FIELD = (0, 1, 2, 3)
OFF_DIAGONAL_FIELD = {(0, 1): 4, (0, 2): 6, (0, 3): 8, (1, 2): 10, (1, 3): 12,
                      (2, 3): 14}


def _log2_fraction(numerator, denominator, bits, guard=40):
    """log2(numerator / denominator) for a ratio in [1, 2], truncated to
    bits + guard fraction bits, by repeated squaring in fixed point."""
    precision = bits + guard + 64
    x = (numerator << precision) // denominator
    result = 0
    for _ in range(bits + guard):
        x = (x * x) >> precision
        result <<= 1
        if x >= 2 << precision:
            x >>= 1
            result |= 1
    return result, bits + guard


def _build_table():
    table = []
    for index in range((1 << TABLE_BITS) + 1):
        value, frac = _log2_fraction((1 << TABLE_BITS) + index,
                                     1 << TABLE_BITS, LOG_FRAC)
        if index == 1 << TABLE_BITS:
            value = 1 << frac
        table.append(fixed.round_shift(value, frac - LOG_FRAC))
    return table


LOG_TABLE = _build_table()


def log2_fixed(x):
    """L(x): log2 of a positive integer in units of 2^-12."""
    assert 0 < x < 1 << 38
    exponent = x.bit_length() - 1
    mantissa = ((x << 26) >> exponent) - (1 << 26)
    index = mantissa >> 20
    fraction = (mantissa >> 10) & ((1 << SLOPE_BITS) - 1)
    slope = LOG_TABLE[index + 1] - LOG_TABLE[index]
    step = fixed.round_shift(slope * fraction, SLOPE_BITS)
    return (exponent << LOG_FRAC) + LOG_TABLE[index] + step


def _field(group, p, q):
    """Gs[p][q] as an exact (re, im) pair in units of 2^-8."""
    if p == q:
        return (group[DIAGONAL_FIELD[p]], 0)
    if p < q:
        i = OFF_DIAGONAL_FIELD[(p, q)]
        return (group[i], group[i + 1])
    i = OFF_DIAGONAL_FIELD[(q, p)]
    return (group[i], -group[i + 1])


def _cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def _conj(a):
    return (a[0], -a[1])


def form_matrix(group, c, shift):
    """M = V^H (Gs / 2^e) V + s 2^-e I, formed in units of 2^-10, rounded to Q31.4 and saturated
    to 35 bits. Returns a dict keyed by (k, l), k >= l, of (re, im); diagonals have im 0."""
    identity = (INVERSE_POWER[c] // 4) << (THRESHOLD_FRAC + 2 - shift)
    columns = [padded_column(c, layer) for layer in range(4)]
    matrix = {}
    for k in range(4):
        for l in range(k + 1):
            total = (0, 0)
            for p in range(4):
                for q in range(4):
                    weight = _cmul(_conj(columns[k][p]), columns[l][q])
                    term = _cmul(weight, _field(group, p, q))
                    total = (total[0] + term[0], total[1] + term[1])
            entry = []
            for part in total:
                entry.append(fixed.round_sat(4 * part, THRESHOLD_BITS, M_BITS))
            if k == l:
                assert total[1] == 0
                entry[0] = fixed.round_sat(4 * total[0] + identity, THRESHOLD_BITS, M_BITS)
            matrix[(k, l)] = tuple(entry)
    return matrix


def _normalise(numerator, exponent, bits):
    return fixed.round_sat(numerator, exponent, bits)


def threshold_start(c):
    """T_0 = sigma 2^12, the same for every e."""
    return (INVERSE_POWER[c] // 4) << (THRESHOLD_FRAC + 2)


def unclamped(diagonal, threshold, shift):
    """2^(6 + e) S >= T, with S in M's units (Q31.4 of Gs / 2^e) and T in Q.10 of Gs."""
    return diagonal << (THRESHOLD_BITS + shift) >= threshold


def eliminate(matrix, c, shift):
    """Scaled fraction-free elimination of a 4x4 Hermitian matrix held as its lower triangle.
    Returns, for each of the four steps, the diagonal S_kk, the pivot P_k and the threshold T_k.

    Each step forms exact numerators and shifts them right by the leading-one position of the
    pivot, so no reciprocal is needed. T follows the scale that the steps accumulate, in units
    2^(6 + e) times finer than M, so L(S_kk) + (6 + e) 4096 - L(T_k) is the log of pivot k of
    I + W^H Gs W."""
    current = dict(matrix)
    threshold = threshold_start(c)
    steps = []
    for step in range(4):
        diagonal = current[(step, step)][0]

        # Clamp at the threshold, rounded up into M's units
        if unclamped(diagonal, threshold, shift):
            pivot = diagonal
        else:
            pivot = -(-threshold >> (THRESHOLD_BITS + shift))
        assert 1 << 12 <= threshold <= 1 << (14 + step)
        assert pivot << shift >= 1 << 6
        steps.append((diagonal, pivot, threshold))
        if step == 3:
            break

        exponent = pivot.bit_length() - 1
        bits = STEP_BITS[step]
        following = {}
        for k in range(step + 1, 4):
            for l in range(step + 1, k + 1):
                a_re, a_im = current[(k, step)]
                c_re, c_im = current[(l, step)]
                m_re, m_im = current[(k, l)]
                if k == l:
                    numerator = pivot * m_re - a_re * a_re - a_im * a_im
                    following[(k, l)] = (_normalise(numerator, exponent, bits), 0)
                else:
                    real = pivot * m_re - a_re * c_re - a_im * c_im
                    imag = pivot * m_im - a_im * c_re + a_re * c_im
                    following[(k, l)] = (_normalise(real, exponent, bits),
                                         _normalise(imag, exponent, bits))

        # No saturation, T_k is at most 2^(14 + k)
        threshold = fixed.round_shift(threshold * pivot, exponent)
        current = following
    return steps


def pivot_terms(steps, rank, shift):
    """L(S_kk) + (6 + e) 4096 - L(T_k) for a pivot above its threshold within the rank, else 0."""
    terms = []
    for k, (diagonal, _pivot, threshold) in enumerate(steps):
        if k < rank and unclamped(diagonal, threshold, shift):
            terms.append(log2_fixed(diagonal) + ((THRESHOLD_BITS + shift) << LOG_FRAC)
                         - log2_fixed(threshold))
        else:
            terms.append(0)
    return terms


def group_terms(group_fields, candidate, shift):
    """The four pivot terms of one group, in units of 2^-12, for candidate index c, the 16 signed
    fields of the group in gram_matrix order and the group's shift e."""
    assert 0 <= shift <= SHIFT_MAX
    matrix = form_matrix(group_fields, candidate, shift)
    steps = eliminate(matrix, candidate, shift)
    return pivot_terms(steps, rank_of(candidate), shift)


def group_log2det(group_fields, candidate, shift):
    """log2 det(I + W^H Gs W) of one group in units of 2^-12."""
    return sum(group_terms(group_fields, candidate, shift))


def rank_of(c):
    return CANDIDATES[c].rank
