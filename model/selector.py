import fixed
from codebook import CANDIDATES
from lane import group_log2det

CAPACITY_BITS = 21              # sum over four groups, units of 2^-12


def capacity(groups, shifts, c):
    """Exact internal capacity of candidate c: sum of the four group terms."""
    value = sum(group_log2det(groups[g], c, shifts[g]) for g in range(4))
    assert 0 <= value < 1 << CAPACITY_BITS, (c, value)
    return value


def beat(ue_index, rank, tpmi, chosen, best_per_rank):
    """Result beat from internal sums (units of 2^-12, over four groups)."""
    word = ue_index & 0xFF
    word |= rank << 8
    word |= tpmi << 11
    word |= fixed.usat(fixed.round_shift(chosen, 9), 12) << 16
    for r in range(4):
        field = fixed.usat(fixed.round_shift(best_per_rank[r], 12), 9)
        word |= field << (28 + 9 * r)
    return word


def select(ue_index, cand_mask, groups, shifts):
    """64-bit result beat of one UE. groups: four lists of 16 signed fields, shifts: their e."""
    best = None
    best_per_rank = [0, 0, 0, 0]
    for c in range(62):
        if not (cand_mask >> c) & 1:
            continue
        value = capacity(groups, shifts, c)
        rank = CANDIDATES[c].rank
        best_per_rank[rank - 1] = max(best_per_rank[rank - 1], value)
        if best is None or value > best[0]:
            best = (value, c)
    if best is None:
        return beat(ue_index, 0, 0, 0, best_per_rank)
    value, c = best
    return beat(ue_index, CANDIDATES[c].rank, CANDIDATES[c].tpmi, value,
                best_per_rank)


def better(new, old):
    """Selection order on (capacity, c): higher capacity, then lower c."""
    return new[0] > old[0] or (new[0] == old[0] and new[1] < old[1])
