"""Point a patched copy's design.json at the copy, seen from the project's root."""
import json
import sys

# The bench runs from the project's root. The specification stays the project's own, which covers both
# releases.
design_file, prefix = sys.argv[1], sys.argv[2].rstrip("/") + "/"

with open(design_file) as source:
    design = json.load(source)

design["files"] = [prefix + path for path in design["files"]]
design["inc"] = [prefix + path for path in design["inc"]]
bench = design["bench"]
bench["files"] = [prefix + path for path in bench["files"]]
bench["inc"] = [prefix + path for path in bench["inc"]]
bench["data"] = [prefix + path for path in bench["data"]]
bench["plusargs"] = [run + " +cases=" + prefix + "tests/cases/" for run in bench["plusargs"]]
if design.get("model"):
    design["model"] = prefix + design["model"]

with open(design_file, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
