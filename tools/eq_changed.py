"""Registers of the second design that differ from the first, from the checker's report."""
import json
import sys

report = json.load(open(sys.argv[1]))
if report["verdict"] == "EQUIVALENT":
    sys.exit("the designs are equal: nothing to patch")
diagnosis = report["diagnosis"]
if len(diagnosis["failing"]) != diagnosis["failing_found"]:
    sys.exit(f"the report lists {len(diagnosis['failing'])} of {diagnosis['failing_found']} differing points")
names = set()
for point in diagnosis["failing"]:
    register, kind = point["candidate"].rsplit(":", 1)
    if kind != "data":
        sys.exit(f"difference at {point['candidate']}, not at a register's data")
    names.add(register)
for register in diagnosis["unmatched"]:
    if register["design"] != "candidate":
        sys.exit(f"register {register['register']} of the first design has no partner")
    names.add(register["register"])
for name in sorted(names):
    print(name)
