"""Point a patched copy's design description at the copy, seen from the project's root.

    python3 eco/design_paths.py DESIGN_JSON PREFIX

DESIGN_JSON is the copy's design.json or design_1200mhz.json, rewritten in place; PREFIX is the copy's
folder (build/metal_eco/src). The RTL, the bench, its data and the model are the copy's; the bench reads
the copy's cases through +cases=. A case that the copy's generator writes and the description does not
run (a new case of eco/cases.patch) is added as a run of its own, after the listed ones in name order. The
specification and the flow stay the project's own, which describe releases 3.1 and 3.2 both.
"""
import glob
import json
import os
import sys

design_file, prefix = sys.argv[1], sys.argv[2].rstrip("/") + "/"

with open(design_file) as source:
    design = json.load(source)

design["files"] = [prefix + path for path in design["files"]]
design["inc"] = [prefix + path for path in design["inc"]]
bench = design["bench"]
bench["files"] = [prefix + path for path in bench["files"]]
bench["inc"] = [prefix + path for path in bench["inc"]]
bench["data"] = [prefix + path for path in bench["data"]]
listed = {word[len("+test="):] for run in bench["plusargs"] for word in run.split()
          if word.startswith("+test=")}
written = sorted(os.path.basename(path)[:-len(".cmd.hex")]
                 for path in glob.glob(prefix + "tests/cases/*.cmd.hex"))
bench["plusargs"] += ["+test=" + name for name in written if name not in listed]
bench["plusargs"] = [run + " +cases=" + prefix + "tests/cases/" for run in bench["plusargs"]]
if design.get("model"):
    design["model"] = prefix + design["model"]

with open(design_file, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
