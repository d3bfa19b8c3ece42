#include <stdint.h>

typedef __int128 wide;

/* Widths and log table as the reference model gives them */
static int m_bits;
static int threshold_bits;
static int threshold_frac;
static int step_bits[3];
static int32_t table[65];

void lane_setup(int matrix_bits, int finer_bits, int finer_frac, const int32_t *steps,
                const int32_t *log_table)
{
    m_bits = matrix_bits;
    threshold_bits = finer_bits;
    threshold_frac = finer_frac;
    for (int i = 0; i < 3; i++)
        step_bits[i] = steps[i];
    for (int i = 0; i < 65; i++)
        table[i] = log_table[i];
}

static wide round_shift(wide x, int n)
{
    if (n == 0)
        return x;
    wide q = x >> n;
    wide r = x - (q << n);
    wide half = (wide)1 << (n - 1);
    if (r > half || (r == half && (q & 1)))
        q += 1;
    return q;
}

static wide round_sat(wide x, int n, int bits, int *flags)
{
    wide value = round_shift(x, n);
    wide hi = ((wide)1 << (bits - 1)) - 1;
    wide lo = -((wide)1 << (bits - 1));
    if (value > hi) {
        *flags |= 1;
        return hi;
    }
    if (value < lo) {
        *flags |= 1;
        return lo;
    }
    return value;
}

static int bit_length(wide x)
{
    int n = 0;
    while (x > 0) {
        x >>= 1;
        n++;
    }
    return n;
}

int64_t lane_log2(int64_t x, int *flags)
{
    if (x <= 0 || x >= ((int64_t)1 << 38)) {
        *flags |= 2;
        return 0;
    }
    int exponent = bit_length(x) - 1;
    int64_t mantissa = (int64_t)(((wide)x << 26) >> exponent) - ((int64_t)1 << 26);
    int index = (int)(mantissa >> 20);
    int64_t fraction = (mantissa >> 10) & 1023;
    int64_t slope = table[index + 1] - table[index];
    int64_t step = (int64_t)round_shift((wide)(slope * fraction), 10);
    return ((int64_t)exponent << 12) + table[index] + step;
}

/* FIELD ORDER INSIDE A GROUP */
static const int off_diagonal[4][4] = {
    {-1, 4, 6, 8}, {4, -1, 10, 12}, {6, 10, -1, 14}, {8, 12, 14, -1}};

static void field(const int64_t *group, int p, int q, wide *re, wide *im)
{
    if (p == q) {
        *re = group[p];
        *im = 0;
    } else if (p < q) {
        *re = group[off_diagonal[p][q]];
        *im = group[off_diagonal[p][q] + 1];
    } else {
        *re = group[off_diagonal[p][q]];
        *im = -group[off_diagonal[p][q] + 1];
    }
}

/*
 * The four pivot terms of one group in units of 2^-12, as the reference
 * model's group_terms, for fields of Gs / 2^e and the group's shift e, and
 * their sum C_g. columns holds V of the candidate as [layer][port][re, im],
 * zero beyond the rank. flags: bit 0 a saturated step result, bit 1 a log
 * input out of range, bit 2 a saturated entry of M, bit 3 a saturated step
 * result that reaches a pivot within the rank, bits 4 to 7 the layers within
 * the rank whose pivot was clamped.
 */
static int64_t group_term(const int64_t *group, int shift, const int32_t *columns, int scale,
                          int rank, int64_t *terms, int *flags)
{
    wide mre[4][4], mim[4][4];
    wide identity = (wide)(scale / 4) << (threshold_frac + 2 - shift);

    /* FORM */
    for (int k = 0; k < 4; k++) {
        for (int l = 0; l <= k; l++) {
            wide total_re = 0, total_im = 0;
            for (int p = 0; p < 4; p++) {
                int xr = columns[(k * 4 + p) * 2], xi = -columns[(k * 4 + p) * 2 + 1];
                if (!xr && !xi)
                    continue;
                for (int q = 0; q < 4; q++) {
                    int yr = columns[(l * 4 + q) * 2], yi = columns[(l * 4 + q) * 2 + 1];
                    if (!yr && !yi)
                        continue;
                    wide wr = xr * yr - xi * yi, wi = xr * yi + xi * yr;
                    wide gr, gi;
                    field(group, p, q, &gr, &gi);
                    total_re += wr * gr - wi * gi;
                    total_im += wr * gi + wi * gr;
                }
            }
            int saturated = 0;
            if (k == l) {
                mre[k][k] = round_sat(4 * total_re + identity, threshold_bits, m_bits, &saturated);
                mim[k][k] = 0;
            } else {
                mre[k][l] = round_sat(4 * total_re, threshold_bits, m_bits, &saturated);
                mim[k][l] = round_sat(4 * total_im, threshold_bits, m_bits, &saturated);
            }
            if (saturated)
                *flags |= 4;
        }
    }

    /* ELIMINATION, with thresholds in Q.10 of Gs, 2^(6 + e) times finer than M */
    int finer = threshold_bits + shift;
    wide threshold = (wide)(scale / 4) << (threshold_frac + 2);
    wide diagonals[4], thresholds[4];
    int counted[4];
    for (int step = 0; step < 4; step++) {
        wide diagonal = mre[step][step];
        wide pivot;
        counted[step] = diagonal * ((wide)1 << finer) >= threshold;
        if (counted[step]) {
            pivot = diagonal;
        } else {
            pivot = -((-threshold) >> finer);
            if (step < rank)
                *flags |= 16 << step;
        }
        diagonals[step] = diagonal;
        thresholds[step] = threshold;
        if (step == 3)
            break;
        int exponent = bit_length(pivot) - 1;
        int bits = step_bits[step];
        wide nre[4][4], nim[4][4];
        for (int k = step + 1; k < 4; k++) {
            for (int l = step + 1; l <= k; l++) {
                wide a_re = mre[k][step], a_im = mim[k][step];
                wide c_re = mre[l][step], c_im = mim[l][step];
                int saturated = 0;
                if (k == l) {
                    wide numerator = pivot * mre[k][l] - a_re * a_re - a_im * a_im;
                    nre[k][l] = round_sat(numerator, exponent, bits, &saturated);
                    nim[k][l] = 0;
                } else {
                    wide real = pivot * mre[k][l] - a_re * c_re - a_im * c_im;
                    wide imag = pivot * mim[k][l] - a_im * c_re + a_re * c_im;
                    nre[k][l] = round_sat(real, exponent, bits, &saturated);
                    nim[k][l] = round_sat(imag, exponent, bits, &saturated);
                }

                /* Entry (k, l) feeds pivot k and the later layers only */
                if (saturated)
                    *flags |= k < rank ? 9 : 1;
            }
        }
        threshold = round_shift(threshold * pivot, exponent);
        for (int k = step + 1; k < 4; k++)
            for (int l = step + 1; l <= k; l++) {
                mre[k][l] = nre[k][l];
                mim[k][l] = nim[k][l];
            }
    }

    /* LOGARITHMS */
    int64_t total = 0;
    for (int k = 0; k < 4; k++) {
        terms[k] = 0;
        if (k >= rank || !counted[k])
            continue;
        if (diagonals[k] >= ((wide)1 << 62) || thresholds[k] >= ((wide)1 << 62)) {
            *flags |= 2;
            continue;
        }
        terms[k] = lane_log2((int64_t)diagonals[k], flags) + ((int64_t)finer << 12)
            - lane_log2((int64_t)thresholds[k], flags);
        total += terms[k];
    }
    return total;
}

/*
 * Terms of count (group, candidate) pairs: fields holds 16 signed fields a
 * group and shifts its e, columns 62 candidates of 32 integers, scales and
 * ranks their s and rank.
 */
void lane_terms(int64_t count, const int64_t *fields, const int32_t *shifts, const int64_t *groups,
                const int32_t *candidates, const int32_t *columns, const int32_t *scales,
                const int32_t *ranks, int64_t *terms, int32_t *flags)
{
    for (int64_t n = 0; n < count; n++) {
        int c = candidates[n];
        int flag = 0;
        int64_t pivots[4];
        terms[n] = group_term(fields + 16 * groups[n], shifts[groups[n]], columns + 32 * c,
                              scales[c], ranks[c], pivots, &flag);
        flags[n] = flag;
    }
}

/* The four pivot terms of one group for one candidate, for the model cross-check */
int lane_pivot_terms(const int64_t *fields, int shift, const int32_t *columns, int scale,
                     int rank, int64_t *terms)
{
    int flag = 0;
    group_term(fields, shift, columns, scale, rank, terms, &flag);
    return flag;
}
