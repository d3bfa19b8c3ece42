"""Cut the input cones of the changed registers out of the patched netlist, as a patch for the layout."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_lef_directions(paths):
    """Pin directions of every macro in the LEF files: {master: {pin: direction}}."""
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    return directions


def read_netlist(path):
    """Instances {name: (master, {pin: net})} and the top's input and output ports."""
    instances = {}
    inputs = set()
    outputs = set()
    current = None
    with open(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            if stripped.startswith(("input ", "output ")):
                kind, rest = stripped.split(None, 1)
                rest = rest.rstrip(";")
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
                names = (width.group(3) if width else rest).split(",")
                for name in names:
                    name = unescape(name)
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    (inputs if kind == "input" else outputs).update(bits)
                continue
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = unescape(match.group(2))
                    instances[current] = (match.group(1), {})
                continue
            if stripped.startswith(");"):
                current = None
                continue
            match = CONNECTION.match(line)
            if match and match.group(2).strip():
                instances[current][1][match.group(1)] = unescape(match.group(2))
    return instances, inputs, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--changed", required=True, help="registers that differ or are new, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--register-pattern", default="DFF*", help="masters of the registers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    instances, inputs, outputs = read_netlist(args.netlist)
    register_master = re.compile("^" + args.register_pattern.replace("*", ".*") + "$")

    # NET DRIVERS
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            sys.exit(f"no LEF for {master} of {name}")
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = (name, pin)

    changed = [line.strip() for line in open(args.changed) if line.strip()]
    for name in changed:
        if name not in instances or not register_master.match(instances[name][0]):
            sys.exit(f"changed register {name} is not a register of the patched netlist")

    # CONES
    # Backwards from each changed register's D to register outputs, input ports and macro outputs.
    cone_cells = []
    seen = set()
    boundaries = {}

    def boundary_of(net):
        if net in inputs:
            return f"port {net}"
        if net not in drivers:
            sys.exit(f"net {net} has no driver")
        name, pin = drivers[net]
        master = instances[name][0]
        if register_master.match(master) or master.startswith("fakeram"):
            return f"pin {name} {pin}"
        return None

    def visit(net):
        if net in boundaries or net in seen:
            return
        reference = boundary_of(net)
        if reference:
            boundaries[net] = reference
            return
        seen.add(net)
        name, _ = drivers[net]
        master, pins = instances[name]
        for pin, input_net in pins.items():
            if directions[master].get(pin) == "INPUT":
                visit(input_net)
        if name not in cone_cells:
            cone_cells.append(name)

    for name in changed:
        visit(instances[name][1]["D"])

    # PATCH
    # New nets are named after the patched netlist's nets, behind a prefix of their own.
    def reference(net):
        if net in boundaries:
            return boundaries[net]
        return f"net eco_{net}"

    with open(args.out, "w") as out:
        for name in changed:
            master, pins = instances[name]
            out.write(f"register {name} {master} {pins['CLK']}\n")
        for name in cone_cells:
            master, pins = instances[name]
            out.write(f"cell eco_{name} {master}\n")
            for pin, net in pins.items():
                out.write(f"connect eco_{name} {pin} {reference(net)}\n")
        for name in changed:
            out.write(f"connect {name} D {reference(instances[name][1]['D'])}\n")
    registers = sum(1 for name in changed)
    print(f"CONES {registers} registers, {len(cone_cells)} cells, {len(boundaries)} boundary nets")


if __name__ == "__main__":
    main()
