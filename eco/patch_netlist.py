"""Apply the functional patch to release 1.0's synthesized netlist, as the layout patch does to its database."""
import argparse
import re
import sys

from cones import read_lef_directions

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*(\);)?\s*$")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="release 1.0's synthesized netlist")
    parser.add_argument("--patch", required=True, help="the patch that eco/cones.py wrote")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    directions = read_lef_directions(args.lef)

    # NETLIST
    # Instances as blocks of lines, with their pins; the rest of the text is kept as it is.
    lines = open(args.netlist).read().split("\n")
    blocks = {}
    order = []
    inputs = set()
    outputs = set()
    end_line = None
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if stripped.startswith(("input ", "output ")):
            kind, rest = stripped.rstrip(";").split(None, 1)
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
            for name in (width.group(3) if width else rest).split(","):
                name = unescape(name)
                bits = [name]
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (inputs if kind == "input" else outputs).update(bits)
        if stripped == "endmodule":
            end_line = index
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            name = unescape(match.group(2))
            pins = {}
            first = index
            while True:
                index += 1
                connection = CONNECTION.match(lines[index])
                if connection:
                    pins[connection.group(1)] = unescape(connection.group(2)) if connection.group(2).strip() else None
                if lines[index].strip().endswith(");"):
                    break
            blocks[name] = {"master": match.group(1), "pins": pins, "lines": (first, index)}
            order.append(name)
        index += 1
    if end_line is None:
        sys.exit("no endmodule")

    original_lines = {name: blocks[name]["lines"] for name in order}

    # PATCH
    new_nets = set()
    new_cells = []
    changed_inputs = []

    def resolve(words):
        kind = words[0]
        if kind == "net":
            new_nets.add(words[1])
            return words[1]
        if kind == "pin":
            block = blocks.get(words[1])
            if block is None:
                sys.exit(f"no instance {words[1]}")
            net = block["pins"].get(words[2])
            if net is None:
                net = f"{words[1]}_{words[2]}"
                block["pins"][words[2]] = net
                new_nets.add(net)
            return net
        if kind == "port":
            if words[1] not in inputs:
                sys.exit(f"no input port {words[1]}")
            return words[1]
        sys.exit(f"unknown reference {kind}")

    patch = [line.split(" ") for line in open(args.patch).read().strip().split("\n")]
    for words in patch:
        if words[0] == "register" and words[1] not in blocks:
            name, master, clock = words[1], words[2], words[3]
            blocks[name] = {"master": master, "pins": {"CLK": clock, "QN": f"{name}_qn"}, "lines": None}
            new_nets.add(f"{name}_qn")
            new_cells.append(name)
    for words in patch:
        if words[0] == "cell":
            blocks[words[1]] = {"master": words[2], "pins": {}, "lines": None}
            new_cells.append(words[1])
    for words in patch:
        if words[0] == "connect":
            block = blocks[words[1]]
            net = resolve(words[3:])
            old = block["pins"].get(words[2])
            if old is not None and old != net:
                changed_inputs.append(old)
            block["pins"][words[2]] = net

    # DEAD GATES
    loads = {}
    drivers = {}
    for name, block in blocks.items():
        pin_directions = directions[block["master"]]
        for pin, net in block["pins"].items():
            if net is None:
                continue
            if pin_directions.get(pin) == "OUTPUT":
                drivers[net] = name
            else:
                loads.setdefault(net, set()).add(name)
    removed = []

    def sweep(net):
        if net in outputs or loads.get(net) or net not in drivers:
            return
        name = drivers[net]
        if name not in blocks:
            return
        block = blocks[name]
        master = block["master"]
        if master.startswith(("DFF", "fakeram", "ICG")):
            return
        outputs_of = [n for p, n in block["pins"].items() if directions[master].get(p) == "OUTPUT" and n]
        if any(loads.get(n) or n in outputs for n in outputs_of):
            return
        removed.append(name)
        del blocks[name]
        for pin, input_net in block["pins"].items():
            if directions[master].get(pin) != "OUTPUT" and input_net:
                loads[input_net].discard(name)
                sweep(input_net)

    for net in changed_inputs:
        sweep(net)

    # TEXT
    # Removed instances go, rewired ones are written again in place, and new ones come before endmodule.
    def instance_text(name):
        block = blocks[name]
        pins = [f"    .{pin}({escape(net) if net else ''})" for pin, net in block["pins"].items()]
        body = [text + ("," if number < len(pins) - 1 else "") for number, text in enumerate(pins)]
        return [f"  {block['master']} {escape(name)} ("] + body + ["  );"]

    touched = {words[1] for words in patch if words[0] == "connect"}
    skipped = set()
    replaced = {}
    for name in order:
        first, last = original_lines[name]
        if name not in blocks:
            skipped.update(range(first, last + 1))
        elif name in touched:
            replaced[first] = instance_text(name)
            skipped.update(range(first + 1, last + 1))

    wires_written = False
    with open(args.out, "w") as result:
        for number, line in enumerate(lines):
            if number in replaced:
                result.write("\n".join(replaced[number]) + "\n")
                continue
            if number in skipped:
                continue
            if number == end_line:
                for cell in new_cells:
                    result.write("\n".join(instance_text(cell)) + "\n")
            if not wires_written and line.strip().startswith("wire "):
                for net in sorted(new_nets):
                    result.write(f"  wire {escape(net)};\n")
                wires_written = True
            result.write(line + ("\n" if number < len(lines) - 1 else ""))
    print(f"PATCHED NETLIST {len(new_cells)} cells added, {len(removed)} removed, {len(touched)} instances connected")


if __name__ == "__main__":
    main()
