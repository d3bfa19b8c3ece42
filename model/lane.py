import fixed
from codebook import CANDIDATES, INVERSE_POWER, padded_column

M_BITS = 24                     # Q20.4 matrix entries
STEP_BITS = (25, 26, 27)        # results of elimination steps 0, 1 and 2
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
    assert 0 < x < 1 << 27
    exponent = x.bit_length() - 1
    mantissa = (x << (26 - exponent)) - (1 << 26)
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


def form_matrix(group, c):
    """M = V^H Gs V + s I, rounded to Q20.4 and saturated to 24 bits.
    Returns a dict keyed by (k, l), k >= l, of (re, im); diagonals have im 0."""
    scale = INVERSE_POWER[c]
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
            if k == l:
                assert total[1] == 0
                value = total[0] + (scale << 8)
                matrix[(k, l)] = (fixed.round_sat(value, 4, M_BITS), 0)
            else:
                matrix[(k, l)] = (fixed.round_sat(total[0], 4, M_BITS),
                                  fixed.round_sat(total[1], 4, M_BITS))
    return matrix


def _normalise(numerator, exponent, bits):
    return fixed.round_sat(numerator, exponent, bits)


def eliminate(matrix, scale):
    """Scaled fraction-free elimination of a 4x4 Hermitian matrix held as its
    lower triangle. Returns the pivots P and thresholds T, four of each.

    Each step forms exact numerators and shifts them right by the leading-one
    position of the pivot, so no reciprocal is needed. T follows the scale
    that the steps accumulate, so L(P_k) - L(T_k) is the log of pivot k of
    I + W^H Gs W."""
    current = dict(matrix)
    threshold = scale << 4
    pivots = []
    thresholds = []
    for step in range(4):
        pivot = max(current[(step, step)][0], threshold)
        pivots.append(pivot)
        thresholds.append(threshold)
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
        threshold = _normalise(threshold * pivot, exponent, bits)
        current = following
    return pivots, thresholds


def group_log2det(group_fields, candidate):
    """log2 det(I + W^H Gs W) of one group in units of 2^-12, for candidate
    index c and the 16 signed fields of the group in gram_matrix order."""
    matrix = form_matrix(group_fields, candidate)
    pivots, thresholds = eliminate(matrix, INVERSE_POWER[candidate])
    total = 0
    for pivot, threshold in zip(pivots, thresholds):
        total += log2_fixed(pivot) - log2_fixed(threshold)
    return total


def group_terms(group_fields, candidate):
    """The per-pivot terms L(P_k) - L(T_k) of group_log2det."""
    matrix = form_matrix(group_fields, candidate)
    pivots, thresholds = eliminate(matrix, INVERSE_POWER[candidate])
    return [log2_fixed(p) - log2_fixed(t) for p, t in zip(pivots, thresholds)]


def rank_of(c):
    return CANDIDATES[c].rank
