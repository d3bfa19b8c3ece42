#!/usr/bin/env python3
import re
import sys


def drop_port(text, top, port):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{top} has no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?" + re.escape(port) + r"\s*;", re.M)
    if not declaration.search(text):
        sys.exit(f"no output declaration of {port}")
    already_wire = re.search(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?\\?" + re.escape(port) + r"\s*;", text, re.M)
    replacement = "" if already_wire else r"\1wire\2" + port + ";"
    return declaration.sub(replacement, text, count=1)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_drop_port.py TOP PORT < NETLIST > COPY")
    sys.stdout.write(drop_port(sys.stdin.read(), sys.argv[1], sys.argv[2]))
