"""Write the except list of the [frozen] table from a frozen check's start and final placement tables."""
import sys


def placements(path):
    table = {}
    with open(path) as source:
        for line in source:
            words = line.rstrip("\n").split("\t")
            if words[0] == "inst":
                table[words[1]] = (words[2], words[3])
    return table


start = placements(sys.argv[1])
final = placements(sys.argv[2])
removed = sorted(name for name in start if name not in final)
moved = sorted(name for name in start if name in final and start[name][1] != final[name][1])
print(f"# {len(removed)} removed, {len(moved)} moved; written by eco/frozen_except.py from the trial ECO's frozen check")
print("except = [")
for name in removed + moved:
    print(f"  '{name}',")
print("]")
