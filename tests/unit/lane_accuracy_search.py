#!/usr/bin/env python3
import argparse
import ctypes
import math
import os
import subprocess
import sys
import tempfile
import time
from concurrent.futures import ProcessPoolExecutor

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
MODEL = os.path.normpath(os.path.join(HERE, "..", "..", "model"))
if "--model" in sys.argv[:-1]:
    MODEL = sys.argv[sys.argv.index("--model") + 1]
sys.path.insert(0, MODEL)

import lane  # noqa: E402
from codebook import CANDIDATES, INVERSE_POWER, padded_column  # noqa: E402

KERNEL_SOURCE = os.path.join(HERE, "lane_accuracy_search.c")

# Legal inputs: G / sigma2 up to 2^25, fields of Gs / 2^e at most 2^33
DIAGONAL_LIMIT = 2.0 ** 25
FIELD_BOUND = 1 << 33
SHIFTS = range(lane.SHIFT_MAX + 1)

CHUNK = 2048
KINDS = ("channel", "aligned", "spectrum")
PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))
LOG_ERROR = 1.3                 # largest |L(x) - 4096 log2 x|, LSB


# CANDIDATE TABLES
def candidate_tables():
    columns = np.zeros((62, 4, 4, 2), np.int32)
    for c in range(62):
        for layer in range(4):
            for port, value in enumerate(padded_column(c, layer)):
                columns[c, layer, port] = value
    scales = np.array(INVERSE_POWER, np.int32)
    ranks = np.array([cand.rank for cand in CANDIDATES], np.int32)
    return columns, scales, ranks


COLUMNS, SCALES, RANKS = candidate_tables()
CLASSES = sorted({(int(RANKS[c]), int(SCALES[c])) for c in range(62)})
MEMBERS = {key: [c for c in range(62) if (RANKS[c], SCALES[c]) == key] for key in CLASSES}


def precoder(c):
    """V of candidate c as a 4 x rank complex matrix."""
    rank = RANKS[c]
    return (COLUMNS[c, :rank, :, 0] + 1j * COLUMNS[c, :rank, :, 1]).T.astype(complex)


def describe(c):
    return "rank %d TPMI %d (c = %d, s = %d)" % (RANKS[c], CANDIDATES[c].tpmi, c, SCALES[c])


# KERNEL
def build_kernel(folder):
    library = os.path.join(folder, "lane_accuracy_search.so")
    compiler = os.environ.get("CC", "cc")
    subprocess.run([compiler, "-O2", "-shared", "-fPIC", "-o", library, KERNEL_SOURCE],
                   check=True)
    return library


_kernel = None


def kernel(library):
    global _kernel
    if _kernel is None:
        lib = ctypes.CDLL(library)
        steps = (ctypes.c_int32 * 3)(*lane.STEP_BITS)
        table = (ctypes.c_int32 * 65)(*lane.LOG_TABLE)
        lib.lane_setup(ctypes.c_int(lane.M_BITS), ctypes.c_int(lane.THRESHOLD_BITS),
                       ctypes.c_int(lane.THRESHOLD_FRAC), steps, table)
        lib.lane_log2.restype = ctypes.c_int64
        lib.lane_log2.argtypes = [ctypes.c_int64, ctypes.POINTER(ctypes.c_int)]
        lib.lane_pivot_terms.restype = ctypes.c_int
        _kernel = lib
    return _kernel


def pivot_terms(library, fields, e, c):
    """The kernel's four pivot terms of one group for candidate c."""
    lib = kernel(library)
    fields = np.ascontiguousarray(fields, np.int64)
    columns = np.ascontiguousarray(COLUMNS[c].reshape(-1))
    terms = np.zeros(4, np.int64)
    pointer = np.ctypeslib.as_ctypes
    lib.lane_pivot_terms(pointer(fields), ctypes.c_int(int(e)), pointer(columns),
                         ctypes.c_int(int(SCALES[c])), ctypes.c_int(int(RANKS[c])),
                         pointer(terms))
    return [int(t) for t in terms]


def lane_terms(library, fields, shifts, groups, candidates):
    """C_g in units of 2^-12 and the flags of each (group, candidate) pair."""
    lib = kernel(library)
    fields = np.ascontiguousarray(fields, np.int64)
    shifts = np.ascontiguousarray(shifts, np.int32)
    groups = np.ascontiguousarray(groups, np.int64)
    candidates = np.ascontiguousarray(candidates, np.int32)
    count = len(groups)
    terms = np.zeros(count, np.int64)
    flags = np.zeros(count, np.int32)
    pointer = np.ctypeslib.as_ctypes
    lib.lane_terms(ctypes.c_int64(count), pointer(fields.reshape(-1)), pointer(shifts),
                   pointer(groups), pointer(candidates), pointer(COLUMNS.reshape(-1)),
                   pointer(SCALES), pointer(RANKS), pointer(terms), pointer(flags))
    return terms, flags


# FIELDS AND FLOATING-POINT REFERENCES
def legal_shifts(top):
    """Shifts e that the Gram unit can give a group whose largest diagonal of
    G / sigma2 is top: the largest field of Gs / 2^e lies in [2^31, 2^33) when
    e > 0, and below 2^33 when e = 0. This takes in every sigma2, so it allows
    e = 1 from 2^24 on, where the Gram unit gives it at 2^25 only."""
    field = top * 256.0
    return [e for e in SHIFTS if field < 2.0 ** (33 + e) and (e == 0 or field >= 2.0 ** (31 + e))]


def to_fields(gram, shifts):
    """Round n float Grams (units of 1) to 16 fields of Gs / 2^e, LSB 2^-8."""
    scaled = gram * (2.0 ** (8 - np.asarray(shifts)))[:, None, None]
    fields = np.empty((len(gram), 16), np.int64)
    for p in range(4):
        fields[:, p] = np.rint(scaled[:, p, p].real)
    for k, (p, q) in enumerate(PAIRS):
        fields[:, 4 + 2 * k] = np.rint(scaled[:, p, q].real)
        fields[:, 5 + 2 * k] = np.rint(scaled[:, p, q].imag)
    return fields


def field_matrix(fields, shifts):
    """Gs as complex matrices, from fields of Gs / 2^e."""
    matrix = np.zeros((len(fields), 4, 4), complex)
    for p in range(4):
        matrix[:, p, p] = fields[:, p]
    for k, (p, q) in enumerate(PAIRS):
        value = fields[:, 4 + 2 * k] + 1j * fields[:, 5 + 2 * k]
        matrix[:, p, q] = value
        matrix[:, q, p] = np.conj(value)
    return matrix * (2.0 ** (np.asarray(shifts) - 8))[:, None, None]


def log2det(gram, candidates):
    """log2 det(I + W^H Gs W) in floating point for n Grams and each candidate
    in the list (n x candidates), NaN where I + W^H Gs W is not positive."""
    result = np.zeros((len(gram), len(candidates)))
    for j, c in enumerate(candidates):
        v = precoder(c)
        a = np.einsum("pk,npq,ql->nkl", v.conj(), gram, v)
        sign, logdet = np.linalg.slogdet(a / SCALES[c] + np.eye(RANKS[c]))
        result[:, j] = np.where(sign.real > 0, logdet / math.log(2), np.nan)
    return result


# RANDOM LEGAL GRAMS
ORTHOGONAL_BASES = [precoder(c) / np.linalg.norm(precoder(c)[:, 0]) for c in range(57, 62)]


def gaussian(rng, *shape):
    return rng.standard_normal(shape) + 1j * rng.standard_normal(shape)


def random_gram(rng, largest_shift=lane.SHIFT_MAX, smallest_shift=0):
    """One positive semi-definite Gram of one of three kinds, its largest
    diagonal log-uniform up to the legal limit or up to what the largest shift
    allows, from where the smallest shift is legal, and a shift e for it."""
    kind = int(rng.integers(len(KINDS)))
    rank = int(rng.integers(1, 5))
    if kind == 0:
        paths = gaussian(rng, rank, 4)
        rows = gaussian(rng, 16, rank) @ paths
        if rng.random() < 0.5:
            rows += 10 ** rng.uniform(-6, -1) * gaussian(rng, 16, 4)
        gram = rows.conj().T @ rows
    elif kind == 1:
        # Paths along layers of a codebook basis, so that pivots meet the clamp
        basis = ORTHOGONAL_BASES[int(rng.integers(5))]
        chosen = rng.permutation(4)[:min(rank, 3)]
        paths = basis[:, chosen].T.copy()
        if rng.random() < 0.5:
            paths += 10 ** rng.uniform(-7, -1) * gaussian(rng, len(chosen), 4)
        rows = gaussian(rng, 16, len(chosen)) @ paths
        gram = rows.conj().T @ rows
    else:
        unitary, _ = np.linalg.qr(gaussian(rng, 4, 4))
        spectrum = 10 ** rng.uniform(-12, 0, 4)
        spectrum[rng.random(4) < 0.3] = 0
        spectrum[0] = 1
        gram = (unitary * spectrum) @ unitary.conj().T
    gram = (gram + gram.conj().T) / 2
    limit = min(DIAGONAL_LIMIT, 2.0 ** (25 + largest_shift)) * (1 - 2.0 ** -30)
    lowest = -6 if smallest_shift == 0 else 23 + smallest_shift
    top = limit if rng.random() < 0.05 else min(2.0 ** rng.uniform(lowest, 25), limit)
    shifts = [e for e in legal_shifts(top) if smallest_shift <= e <= largest_shift]
    return kind, gram * (top / np.max(gram.diagonal().real)), shifts[int(rng.integers(len(shifts)))]


# RANDOM PHASE
def search_chunk(library, seed, chunk, keep, bounds, largest_shift, smallest_shift):
    rng = np.random.default_rng([seed, chunk])
    kinds = np.zeros(CHUNK, np.int32)
    shifts = np.zeros(CHUNK, np.int32)
    grams = np.zeros((CHUNK, 4, 4), complex)
    for n in range(CHUNK):
        kinds[n], grams[n], shifts[n] = random_gram(rng, largest_shift, smallest_shift)
    fields = to_fields(grams, shifts)
    groups = np.repeat(np.arange(CHUNK), 62)
    candidates = np.tile(np.arange(62, dtype=np.int32), CHUNK)
    terms, flags = lane_terms(library, fields, shifts, groups, candidates)
    model = terms.reshape(CHUNK, 62) / 4096.0
    flags = flags.reshape(CHUNK, 62)
    error = model - log2det(field_matrix(fields, shifts), range(62))
    exact = np.abs(model - log2det(grams, range(62)))

    largest = np.zeros((len(SHIFTS), 62))
    largest_exact = np.zeros(len(SHIFTS))
    counts = np.zeros(len(SHIFTS), np.int64)
    saturated = np.zeros((len(SHIFTS), 2), np.int64)
    for e in SHIFTS:
        rows = shifts == e
        counts[e] = rows.sum()
        saturated[e] = ((flags[rows] & 1) != 0).sum(), ((flags[rows] & 8) != 0).sum()
        if counts[e]:
            largest[e] = np.nanmax(np.abs(error[rows]), axis=0, initial=0)
            largest_exact[e] = exact[rows].max()

    # Worst terms of each class and side, measured against their own bound
    ratio = np.nan_to_num(np.abs(error) / bounds[shifts], nan=-1)
    worst = {}
    for key, members in MEMBERS.items():
        for side in (-1, 1):
            score = np.where(np.sign(error[:, members]) == side, ratio[:, members], -1)
            found = []
            for i in np.argsort(-score.reshape(-1))[:keep]:
                g, m = divmod(int(i), len(members))
                if score[g, m] > 0:
                    found.append((float(error[g, members[m]]), float(score[g, m]),
                                  KINDS[kinds[g]], grams[g], int(shifts[g]), fields[g],
                                  members[m]))
            worst[key, side] = found
    return {
        "terms": CHUNK * 62,
        "counts": counts,
        "saturated_by_shift": saturated,
        "illegal": int((np.abs(fields).max(axis=1) > FIELD_BOUND).sum()),
        "saturated": int(((flags & 1) != 0).sum()),
        "matrix_saturated": int(((flags & 4) != 0).sum()),
        "log_range": int(((flags & 2) != 0).sum()),
        "clamped": int(((flags >> 4) != 0).sum()),
        "undefined": int(np.isnan(error).sum()),
        "sum_error": float(np.nansum(np.abs(error[shifts == 0]))),
        "unshifted": int((shifts == 0).sum() * 62),
        "largest": largest,
        "largest_exact": largest_exact,
        "worst": worst,
    }


# LOCAL SEARCH
def perturb(rng, gram):
    values, vectors = np.linalg.eigh(gram)
    values = np.clip(values, 0, None)
    size = 10 ** rng.uniform(-7, -1)
    move = int(rng.integers(4))
    if move == 0:
        values = values * np.exp(size * rng.standard_normal(4))
    elif move == 1:
        vectors, _ = np.linalg.qr(vectors + size * gaussian(rng, 4, 4))
    elif move == 2:
        x = gaussian(rng, 4)
        return gram + 10 ** rng.uniform(-9, -1) * np.max(values) * np.outer(x, x.conj())
    else:
        values = values * math.exp(size * rng.standard_normal())
    return (vectors * values) @ vectors.conj().T


def climb(library, seed, index, start, steps, batch):
    """Local search from one bad term: moves of the Gram that keep it positive
    semi-definite and its shift legal, keeping the one that takes the error
    furthest from the reference on the side where it started."""
    rng = np.random.default_rng([seed, 1 << 20, index])
    error, _, kind, gram, e, fields, c = start
    sign = 1.0 if error > 0 else -1.0
    best = (sign * error, error, gram, fields)
    for _ in range(steps):
        trials = []
        for _ in range(batch):
            trial = perturb(rng, best[2])
            trial = (trial + trial.conj().T) / 2
            top = np.max(trial.diagonal().real)
            if e not in legal_shifts(top):
                trial = best[2]
            trials.append(trial)
        grams = np.array(trials)
        shifts = np.full(batch, e, np.int32)
        trial_fields = to_fields(grams, shifts)
        terms, flags = lane_terms(library, trial_fields, shifts, np.arange(batch),
                                  np.full(batch, c, np.int32))
        errors = terms / 4096.0 - log2det(field_matrix(trial_fields, shifts), [c])[:, 0]
        legal = (np.abs(trial_fields).max(axis=1) <= FIELD_BOUND) & (flags & 7 == 0)
        score = np.nan_to_num(np.where(legal, sign * errors, -np.inf), nan=-np.inf)
        pick = int(np.argmax(score))
        if score[pick] > best[0]:
            best = (score[pick], float(errors[pick]), grams[pick], trial_fields[pick])
    return (best[1], 0.0, kind + "+search", best[2], e, best[3], c), steps * batch


# ANALYTIC BOUND
def box_vertices(bound):
    """Every Hermitian matrix whose diagonal is +-bound and whose off-diagonal
    real and imaginary parts are +-bound."""
    r = bound.shape[0]
    pairs = [(i, j) for i in range(r) for j in range(i + 1, r)]
    index = np.arange(2 ** r * 4 ** len(pairs))
    vertices = np.zeros((len(index), r, r), complex)
    for i in range(r):
        vertices[:, i, i] = bound[i, i] * np.where((index >> i) & 1, 1.0, -1.0)
    for k, (i, j) in enumerate(pairs):
        re = np.where((index >> (r + 2 * k)) & 1, 1.0, -1.0)
        im = np.where((index >> (r + 2 * k + 1)) & 1, 1.0, -1.0)
        vertices[:, i, j] = bound[i, j] * (re + 1j * im)
        vertices[:, j, i] = np.conj(vertices[:, i, j])
    return vertices


def analytic_bound(c, e, cache={}):
    """Bound on |C_g - log2 det(I + W^H Gs W)| in bits for candidate c at shift
    e, as the Evaluator document derives it (Metric, Accuracy), or None where
    the roundings are too large for it."""
    rank, s = int(RANKS[c]), int(SCALES[c])
    unit = 2.0 ** e / (16 * s)
    growth = 1 + 1 / (2048 * s)
    if (rank, s, e) not in cache:
        bound = np.array([[unit / 2 * (1 + sum(growth ** (l - 1) for l in range(1, min(i, j) + 1)))
                           for j in range(rank)] for i in range(rank)])
        values = np.linalg.eigvalsh(box_vertices(bound))
        cache[(rank, s, e)] = (bound, np.clip(values, 0, None).sum(axis=1).max(), values[:, -1].max())
    bound, kappa, radius = cache[(rank, s, e)]

    # Gs may be indefinite by its own rounding to 2^(e - 8)
    if "units" not in cache:
        cache["units"] = box_vertices(np.ones((4, 4)))
    if c not in cache:
        v = precoder(c)
        cache[c] = np.linalg.eigvalsh(np.einsum("pk,npq,ql->nkl", v.conj(), cache["units"],
                                                v))[:, -1].max() / 512.0 / s
    eta = cache[c] * 2.0 ** e
    margin = 1 - eta - radius
    if margin <= 0:
        return None

    # Matrix and steps, thresholds
    carried = [-k * math.log(2 - growth) for k in range(rank)]
    phi = radius / (1 - eta)
    lower = kappa / (1 - eta) * (1 + phi / (2 * (1 - phi))) + sum(carried)

    # A clamp only raises a term, and the upper side pays for it here
    upper = kappa / (1 - eta)
    shortfall = 0.0
    for k in range(rank):
        spread = growth ** k * (1 + unit) - 1 + eta
        clamped = max(max(gamma - 1 + eta, 0) / (1 - eta) - math.log(gamma)
                      for gamma in (growth ** k * (1 + unit), growth ** -k))
        coupling = math.sqrt(2) * np.linalg.norm(bound[k, :k])
        slope = radius + shortfall
        a = (radius + slope ** 2 / margin) / (1 - eta)
        if a >= 1:
            return None
        b = 2 * coupling * (1 + slope / margin) / (1 - eta)
        c0 = (spread + bound[k, k] + coupling ** 2 / margin) / (1 - eta)
        x = (b + math.sqrt(b * b + 4 * (1 - a) * c0)) / (2 * (1 - a)) if k else 0.0
        first = bound[k, k] + 2 * coupling * x + radius * x * x
        remainder = (coupling + slope * x) ** 2 / margin
        upper += max(carried[k], clamped) + first * (spread + first + remainder) / (1 - eta) ** 2 \
            + remainder / (1 - eta)
        shortfall = max(shortfall, spread + first + remainder)
    logs = 2 * rank * LOG_ERROR / 4096
    return max(lower, upper) / math.log(2) + logs


def bound_table(flat):
    """Bounds in bits by shift and candidate, infinite where there is none."""
    table = np.full((len(SHIFTS), 62), np.inf)
    for e in SHIFTS:
        for c in range(62):
            value = analytic_bound(c, e) if flat is None else flat
            if value is not None:
                table[e, c] = value
    return table


# MODEL CROSS-CHECK
def model_value(function, *args):
    """A value of the reference model, or None where the model rejects the input."""
    try:
        return function(*args)
    except AssertionError:
        return None


def edge_groups():
    """Fields that the random Grams rarely give: the zero Gram, whose pivots sit
    on their thresholds, and fields at the limit 2^33, which saturate step
    results."""
    top = FIELD_BOUND
    signs = (1, -1, 1, -1, 1, 1, -1, 1, -1, -1, 1, -1, -1, 1, 1, -1)
    return [np.zeros(16, np.int64), np.array(signs) * top, np.array(signs) * -top,
            np.full(16, top), np.array([top] * 4 + [0] * 12)]


def check_against_model(library, rng, count, extra):
    """Kernel pivot terms against the reference model, bit for bit, on random
    legal fields at every shift, on the edge fields at every shift for every
    candidate and on the worst terms found."""
    mismatches = 0
    for n in range(count):
        _, gram, e = random_gram(rng, smallest_shift=n % 2)
        fields = to_fields(gram[None], [e])[0]
        extra.append((fields, e, int(rng.integers(62))))
    extra += [(fields, e, c) for fields in edge_groups() for e in SHIFTS for c in range(62)]
    for fields, e, c in extra:
        expected = model_value(lane.group_terms, [int(v) for v in fields], c, e)
        found = pivot_terms(library, fields, e, c)
        total, _ = lane_terms(library, fields[None], [e], [0], [c])
        if expected is None or found != expected or int(total[0]) != sum(expected):
            mismatches += 1
            print("MISMATCH candidate %d, e %d, fields %s: kernel %s (sum %d), model %s"
                  % (c, e, " ".join(map(str, fields)), found, total[0], expected))
    flag = ctypes.c_int(0)
    lib = kernel(library)
    logs = [max(int(rng.integers(1, 1 << 38)) >> int(rng.integers(0, 38)), 1)
            for _ in range(count)]
    for x in logs + [1, (1 << 27) - 1, 1 << 27, (1 << 38) - 1]:
        expected = model_value(lane.log2_fixed, x)
        if expected is None or lib.lane_log2(x, ctypes.byref(flag)) != expected:
            mismatches += 1
            print("MISMATCH log2 of %d: model %s" % (x, expected))
    return mismatches, len(extra) + len(logs) + 4


def main():
    parser = argparse.ArgumentParser(
        description="Largest error of the lane's group term against log2 det(I + W^H Gs W) "
                    "in floating point, over random and searched legal Grams at every shift.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--groups", type=int, default=32 * CHUNK,
                        help="random groups, each scored for all 62 candidates")
    parser.add_argument("--climbs", type=int, default=16,
                        help="local searches from the terms closest to their bound")
    parser.add_argument("--steps", type=int, default=200, help="steps of each local search")
    parser.add_argument("--batch", type=int, default=64, help="moves tried at each step")
    parser.add_argument("--check", type=int, default=1000, help="terms checked against the model")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--largest-shift", type=int, default=lane.SHIFT_MAX,
                        help="draw only Grams whose shift e is at most this")
    parser.add_argument("--smallest-shift", type=int, default=0,
                        help="draw only Grams whose shift e is at least this")
    parser.add_argument("--model", default=MODEL, help="folder of the reference model")
    parser.add_argument("--bound", type=float,
                        help="one bound in bits for every term, in place of the analytic bound")
    args = parser.parse_args()
    started = time.time()
    chunks = max(1, -(-args.groups // CHUNK))
    jobs = max(1, min(args.jobs, 4))
    bounds = bound_table(args.bound)

    with tempfile.TemporaryDirectory() as folder:
        library = build_kernel(folder)
        rng = np.random.default_rng([args.seed, 1 << 30])

        # RANDOM PHASE
        totals = {key: 0 for key in ("terms", "illegal", "saturated", "matrix_saturated",
                                     "log_range", "clamped", "undefined", "sum_error",
                                     "unshifted")}
        counts = np.zeros(len(SHIFTS), np.int64)
        saturated = np.zeros((len(SHIFTS), 2), np.int64)
        largest = np.zeros((len(SHIFTS), 62))
        largest_exact = np.zeros(len(SHIFTS))
        worst = {}
        keep = max(1, -(-args.climbs // (2 * len(CLASSES))))
        with ProcessPoolExecutor(jobs) as pool:
            futures = [pool.submit(search_chunk, library, args.seed, n, keep, bounds,
                                   args.largest_shift, args.smallest_shift)
                       for n in range(chunks)]
            for future in futures:
                result = future.result()
                for key in totals:
                    totals[key] += result[key]
                counts += result["counts"]
                saturated += result["saturated_by_shift"]
                largest = np.maximum(largest, result["largest"])
                largest_exact = np.maximum(largest_exact, result["largest_exact"])
                for key, found in result["worst"].items():
                    worst[key] = sorted(worst.get(key, []) + found, key=lambda w: -w[1])[:keep]

            # LOCAL SEARCH from the terms of each class and side nearest their bound
            starts = [start for found in worst.values() for start in found]
            futures = [pool.submit(climb, library, args.seed, n, start, args.steps, args.batch)
                       for n, start in enumerate(starts)]
            climbed = [future.result() for future in futures]
        search_terms = sum(count for _, count in climbed)
        random_largest = largest.copy()
        found = starts + [result for result, _ in climbed]
        for error, _, _, _, e, _, c in found:
            largest[e, c] = max(largest[e, c], abs(error))

        # MODEL CROSS-CHECK
        mismatches, checked = check_against_model(
            library, rng, args.check, [(w[5], w[4], w[6]) for w in found])

    # REPORT
    print("model %s (M %d bits, steps %s bits)" % (os.path.abspath(lane.__file__), lane.M_BITS,
                                                   ", ".join(map(str, lane.STEP_BITS))))
    print("terms: %d random (%d groups x 62) and %d in %d local searches, seed %d"
          % (totals["terms"], totals["terms"] // 62, search_terms, len(climbed), args.seed))
    print("clamped terms %d, illegal fields %d, terms with a saturated entry of M %d, "
          "with a saturated step result %d, log inputs out of range %d, references undefined %d"
          % (totals["clamped"], totals["illegal"], totals["matrix_saturated"],
             totals["saturated"], totals["log_range"], totals["undefined"]))
    if totals["unshifted"]:
        print("mean |error| at e = 0: %.5f bits" % (totals["sum_error"] / totals["unshifted"]))
    print("largest |error| (bits) by row, random and after the search, and the bound")
    print("rank   s  TPMI    " + "".join("  e = %d: random  searched  (at TPMI)     bound" % e
                                          for e in SHIFTS))
    for key in CLASSES:
        members = MEMBERS[key]
        tpmis = [CANDIDATES[c].tpmi for c in members]
        line = "%4d  %2d  %-8s" % (key[0], key[1], "%d to %d" % (tpmis[0], tpmis[-1])
                                   if len(tpmis) > 1 else str(tpmis[0]))
        for e in SHIFTS:
            top = max(members, key=lambda c: largest[e, c])
            if counts[e]:
                line += "  %14.4f  %8.4f  %9s" % (random_largest[e, members].max(),
                                                 largest[e, top], "(%d)" % CANDIDATES[top].tpmi)
            else:
                line += "  %14s  %8s  %9s" % ("-", "-", "")
            line += "  %8.4f" % bounds[e, members].max()
        print(line)
    print(" e     groups  largest |error|  its bound  at                              "
          "exact Gram  saturated  in rank")
    for e in SHIFTS:
        if not counts[e]:
            continue
        c = int(np.argmax(largest[e]))
        print("%2d  %9d  %15.4f  %9s  %-32s  %10.4f  %9d  %7d"
              % (e, counts[e], largest[e, c],
                 "%.4f" % bounds[e, c] if np.isfinite(bounds[e, c]) else "none",
                 describe(c), largest_exact[e], saturated[e, 0], saturated[e, 1]))
    for label, pick, side in (("furthest below", min, -1), ("furthest above", max, 1)):
        if not [w for w in found if np.sign(w[0]) == side]:
            continue
        error, _, kind, _, e, fields, c = pick(found, key=lambda w: w[0])
        expected = model_value(lane.group_log2det, [int(v) for v in fields], c, e)
        print("%s (searched) %+.4f bits at %s, e = %d, %s Gram, model C_g = %s / 4096"
              % (label, error, describe(c), e, kind, expected))
        print("  fields %s" % " ".join(str(int(v)) for v in fields))
    print("model cross-check: %d terms and logs, %d mismatches" % (checked, mismatches))

    failures = []
    if totals["illegal"]:
        failures.append("%d groups with fields beyond the legal range" % totals["illegal"])
    if totals["matrix_saturated"]:
        failures.append("%d legal terms saturated an entry of M" % totals["matrix_saturated"])
    if totals["saturated"]:
        failures.append("%d legal terms saturated a step result" % totals["saturated"])
    if totals["log_range"]:
        failures.append("%d legal terms took a log out of range" % totals["log_range"])
    if mismatches:
        failures.append("%d terms differ from the model" % mismatches)
    unbounded = [(e, c) for e in SHIFTS for c in range(62) if not np.isfinite(bounds[e, c])]
    if unbounded:
        failures.append("no bound for %s" % ", ".join(
            "%s at e = %d" % (describe(c), e) for e, c in unbounded[:8]))
    over = [(e, c) for e in SHIFTS for c in range(62) if largest[e, c] > bounds[e, c]]
    if over:
        failures.append("error above the bound for %s" % ", ".join(
            "%s at e = %d" % (describe(c), e) for e, c in over[:8]))
    print("time %.0f s with %d jobs" % (time.time() - started, jobs))
    if failures:
        print("LANE ACCURACY FAIL: " + "; ".join(failures))
        return 1
    print("LANE ACCURACY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
