"""Four-port uplink codebook (TS 38.211, section 6.3.1.5, transform precoding
disabled) and the coherence masks of TS 38.214, section 6.1.1.1.

Each precoder is W = V / sqrt(s). V holds entries 0, 1, j, -1, -j written as
(re, im) pairs, rows are antenna ports, columns are layers.
"""

from collections import namedtuple

Candidate = namedtuple("Candidate", "rank tpmi matrix")

# ENTRY SYMBOLS
_SYMBOL = {"0": (0, 0), "1": (1, 0), "j": (0, 1), "n": (-1, 0), "m": (0, -1)}


def _rows(text):
    return tuple(tuple(_SYMBOL[ch] for ch in row) for row in text.split())


# RANK 1, TPMI 0-27, one row per port
_RANK1 = [
    "1 0 0 0", "0 1 0 0", "0 0 1 0", "0 0 0 1",
    "1 0 1 0", "1 0 n 0", "1 0 j 0", "1 0 m 0",
    "0 1 0 1", "0 1 0 n", "0 1 0 j", "0 1 0 m",
    "1 1 1 1", "1 1 j j", "1 1 n n", "1 1 m m",
    "1 j 1 j", "1 j j n", "1 j n m", "1 j m 1",
    "1 n 1 n", "1 n j m", "1 n n 1", "1 n m j",
    "1 m 1 m", "1 m j 1", "1 m n j", "1 m m n",
]

# RANK 2, TPMI 0-21, rows are ports
_RANK2 = [
    "10 01 00 00", "10 00 01 00", "10 00 00 01",
    "00 10 01 00", "00 10 00 01", "00 00 10 01",
    "10 01 10 0m", "10 01 10 0j", "10 01 m0 01", "10 01 m0 0n",
    "10 01 n0 0m", "10 01 n0 0j", "10 01 j0 01", "10 01 j0 0n",
    "11 11 1n 1n", "11 11 jm jm", "11 jj 1n jm", "11 jj jm n1",
    "11 nn 1n n1", "11 nn jm mj", "11 mm 1n mj", "11 mm jm 1n",
]

# RANK 3, TPMI 0-6
_RANK3 = [
    "100 010 001 000", "100 010 100 001", "100 010 n00 001",
    "111 1n1 11n 1nn", "111 1n1 jjm jmm", "111 n1n 11n n11", "111 n1n jjm mjj",
]

# RANK 4, TPMI 0-4
_RANK4 = [
    "1000 0100 0010 0001",
    "1100 0011 1n00 001n",
    "1100 0011 jm00 00jm",
    "1111 1n1n 11nn 1nn1",
    "1111 1n1n jjmm jmmj",
]

# s PER TPMI, W = V / sqrt(s)
_RANK1_S = [4] * 28
_RANK2_S = [4] * 14 + [8] * 8
_RANK3_S = [4] * 3 + [12] * 4
_RANK4_S = [4] + [8] * 2 + [16] * 2


def _single_layer(text):
    return tuple((_SYMBOL[ch],) for ch in text.split())


CANDIDATES = []
INVERSE_POWER = []
for _tpmi, _text in enumerate(_RANK1):
    CANDIDATES.append(Candidate(1, _tpmi, _single_layer(_text)))
for _rank, _table, _powers in ((2, _RANK2, _RANK2_S), (3, _RANK3, _RANK3_S),
                               (4, _RANK4, _RANK4_S)):
    for _tpmi, _text in enumerate(_table):
        CANDIDATES.append(Candidate(_rank, _tpmi, _rows(_text)))
INVERSE_POWER = _RANK1_S + _RANK2_S + _RANK3_S + _RANK4_S

# First candidate index of each rank
RANK_BASE = {1: 0, 2: 28, 3: 50, 4: 57}

# Allowed TPMI count per rank: nonCoherent, partialAndNonCoherent, fully
_COHERENT_TPMIS = {
    0: {1: 4, 2: 6, 3: 1, 4: 1},
    1: {1: 12, 2: 14, 3: 3, 4: 3},
    2: {1: 28, 2: 22, 3: 7, 4: 5},
}


def coherence_mask(code):
    """62-bit candidate mask for a coherence code. Release 3.2: the reserved code 3 allows no
    candidate (release 3.0 and 3.1 count it as 0)."""
    if code not in (0, 1, 2):
        return 0
    counts = _COHERENT_TPMIS[code]
    mask = 0
    for rank, count in counts.items():
        for tpmi in range(count):
            mask |= 1 << (RANK_BASE[rank] + tpmi)
    return mask


def candidate_index(rank, tpmi):
    return RANK_BASE[rank] + tpmi


def padded_column(c, layer):
    """Column `layer` of V for candidate c, zero beyond the rank."""
    cand = CANDIDATES[c]
    if layer >= cand.rank:
        return ((0, 0),) * 4
    return tuple(cand.matrix[port][layer] for port in range(4))


# ENTRY CODE: bit 2 nonzero, bits 1:0 quadrant (value j^quadrant)
_QUADRANT = {(1, 0): 0, (0, 1): 1, (-1, 0): 2, (0, -1): 3}


def entry_code(value):
    if value == (0, 0):
        return 0
    return 4 | _QUADRANT[value]


def matrix_word(c):
    """48-bit V word: entry (port p, layer l) in bits 3*(4*l+p)+2 : 3*(4*l+p)."""
    word = 0
    for layer in range(4):
        column = padded_column(c, layer)
        for port in range(4):
            word |= entry_code(column[port]) << (3 * (4 * layer + port))
    return word


def scale_code(c):
    """Two-bit code of s: s = 4 * (code + 1)."""
    return INVERSE_POWER[c] // 4 - 1
