"""Per-group Gram matrices of the predicted channel, scaled by 1 / sigma2 and by a power of two
chosen for each group."""

from fixed import round_sat

GROUPS = 4
FIELDS = 16
FIELD_BITS = 35
ACC_BITS = 29
SIGMA2_BITS = 21
RECIP_BITS = 25
SHIFT_BITS = 1
SHIFT_MAX = 1

# Numerator of the reciprocal: 2^45 - 1, so that a mantissa of exactly 2^20
# still gives a 25-bit quotient.
RECIP_NUMERATOR = (1 << 45) - 1

# Off-diagonal pairs in field order (fields 4 to 15, real then imaginary)
PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))


def group_sums(samples, group):
    """Exact G_pq of one group in field order, LSB 2^-22."""
    diag = [0] * 4
    off = [[0, 0] for _ in PAIRS]
    for subband in range(4 * group, 4 * group + 4):
        for rx in range(4):
            base = 16 * subband + 4 * rx
            row = samples[base:base + 4]
            for p in range(4):
                diag[p] += row[p][0] * row[p][0] + row[p][1] * row[p][1]
            for k, (p, q) in enumerate(PAIRS):
                a = row[p]
                b = row[q]
                off[k][0] += a[0] * b[0] + a[1] * b[1]
                off[k][1] += a[0] * b[1] - a[1] * b[0]
    fields = list(diag)
    for re, im in off:
        fields.append(re)
        fields.append(im)
    return fields


def sigma2(noise_var, errpow):
    """Noise plus prediction error power, LSB 2^-20, floored at one LSB."""
    return max(noise_var + errpow, 1)


def reciprocal(s2):
    """Normalised reciprocal (recip, shift) with recip ~ 2^(25 + shift) / s2."""
    shift = s2.bit_length() - 1
    mantissa = s2 << (SIGMA2_BITS - 1 - shift)
    return RECIP_NUMERATOR // mantissa, shift


def group_shift(sums, shift):
    """Shift e of one group: the bit length of its largest diagonal sum, less L + 27, at least 0."""
    diagonals = sums[0] | sums[1] | sums[2] | sums[3]
    assert diagonals >= 0
    return max(0, diagonals.bit_length() - shift - 27)


def scale(value, recip, shift, e):
    """One Gram sum times the reciprocal, to Q27.8 of Gs / 2^e with one rounding."""
    return round_sat(value * recip, 19 + shift + e, FIELD_BITS)


def scaled_gram(samples, noise_var, errpow):
    """(groups, shifts): four groups of 16 signed fields in the order of gram_matrix, each in
    Q27.8 of Gs / 2^e, and the four shifts e."""
    recip, shift = reciprocal(sigma2(noise_var, errpow))
    groups = []
    shifts = []
    for g in range(GROUPS):
        sums = group_sums(samples, g)
        e = group_shift(sums, shift)
        assert 0 <= e <= SHIFT_MAX
        fields = [scale(v, recip, shift, e) for v in sums]

        # A Gram from a channel never reaches the saturation
        assert all(abs(field) <= 1 << (FIELD_BITS - 2) for field in fields), (g, e, fields)
        groups.append(fields)
        shifts.append(e)
    return groups, shifts
