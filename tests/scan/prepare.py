#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

CHAINS = 16
FLOP_PINS = {"CLK", "SI", "SE", "QN"}
LATCH_PINS = {"CLK", "D", "Q"}
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")

# Spares by kind, with the family of their master
SPARE_NAME = re.compile(r"spare_(c\d{3,})_(\w+)$")
SPARE_KINDS = {
    "and2_0": "AND2", "and2_1": "AND2", "or2_0": "OR2", "or2_1": "OR2", "nand2_0": "NAND2", "nand2_1": "NAND2",
    "nor2_0": "NOR2", "nor2_1": "NOR2", "ao21": "AO21", "xor2": "XOR2", "inv_0": "INV", "inv_1": "INV",
    "buf": "BUF", "dff_0": "SDFH", "dff_1": "SDFH", "tiehi": "TIEHI", "tielo": "TIELO",
}

# Flop outputs change this long after the clock edge (ns). Every other cell, the clock tree included, has
# no delay, so a flop on a deeper branch of the tree can never see its neighbour's new value.
CLOCK_TO_OUTPUT = "0.01"


def fail(message):
    print(f"SCAN SHIFT FAIL {message}")
    sys.exit(1)


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# CHAIN LIST
def read_chains(path):
    chains = []
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                if len(words) != 5 or not words[4].isdigit():
                    fail(f"chain list line {number} unreadable: {line.strip()}")
                index = int(words[1])
                if index != len(chains) or words[2] != f"scan_in[{index}]" or words[3] != f"scan_out[{index}]":
                    fail(f"chain list line {number} out of order: {line.strip()}")
                chains.append({"length": int(words[4]), "elements": []})
            elif len(words) == 2 and chains and words[1] in ("clk", "cfg_clk", "lockup"):
                chains[-1]["elements"].append((plain_name(words[0]), words[1]))
            else:
                fail(f"chain list line {number} unreadable: {line.strip()}")
    if len(chains) != CHAINS:
        fail(f"chain list holds {len(chains)} chains, not {CHAINS}")
    return chains


# NETLIST
def read_instances(path):
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
    with open(path) as netlist:
        for master, name in pattern.findall(netlist.read()):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            instances[name.lstrip("\\")] = master
    return instances


# The pin connections of every spare, an unconnected pin as an empty net
def read_spares(path):
    spares = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(spare_[A-Za-z0-9_]+)\s*\((.*?)\);", re.M | re.S)
    with open(path) as netlist:
        for master, name, body in pattern.findall(netlist.read()):
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
            spares[name] = (master, pins)
    return spares


# CELL MODELS
def read_kit(model_dir):
    modules = {}
    primitives = {}
    for path in sorted(glob.glob(os.path.join(model_dir, "*.v"))):
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    return modules, primitives


def ports_of(module_text):
    header = re.match(r"module\s+\w+\s*(?:\((.*?)\))?\s*;", module_text, re.S)
    return {port.strip() for port in (header.group(1) or "").split(",") if port.strip()}


def outputs_of(module_text):
    return {port.strip() for ports in re.findall(r"^\s*output\s+([^;]*);", module_text, re.M)
            for port in ports.split(",") if port.strip()}


# SPARES
# Tie cells drive their cluster's hi and lo nets, a gate input is on either of them, a flop input on the lo
# net, and no output is connected, unless a metal change has taken the gate: then no input is on a tie net
# and the output drives a net. No spare may stand in the chain list.
def check_spares(spares, chains, kit_modules):
    faults = []
    clusters = set()
    flops = 0
    used = 0
    for name, (master, pins) in sorted(spares.items()):
        match = SPARE_NAME.fullmatch(name)
        if not match or match.group(2) not in SPARE_KINDS:
            faults.append(f"{name} fits no spare kind")
            continue
        cluster, kind = match.groups()
        clusters.add(cluster)
        family = SPARE_KINDS[kind]
        if not re.fullmatch(family + r"x\w+_ASAP7_75t_R", master):
            faults.append(f"{name} is {master}, not an RVT {family}")
            continue
        module = kit_modules.get(master)
        if module is None:
            faults.append(f"{name} has no model ({master})")
            continue
        outputs = outputs_of(module)
        inputs = ports_of(module) - outputs
        hi, lo = f"spare_{cluster}_hi", f"spare_{cluster}_lo"
        if kind in ("tiehi", "tielo"):
            wanted = {hi} if kind == "tiehi" else {lo}
            checked = outputs
        elif family != "SDFH" and all(pins.get(pin) not in ("", None, hi, lo) for pin in inputs) \
                and any(pins.get(pin) for pin in outputs):
            used += 1
            continue
        else:
            wanted = {lo} if family == "SDFH" else {hi, lo}
            checked = inputs
            flops += family == "SDFH"
            faults += [f"{name}.{pin} drives {pins[pin]}" for pin in sorted(outputs) if pins.get(pin)]
        faults += [f"{name}.{pin} on {pins.get(pin) or 'no net'}" for pin in sorted(checked)
                   if pins.get(pin) not in wanted]
    listed = sorted(name for chain in chains for name, _ in chain["elements"] if name in spares)
    faults += [f"{name} in the chain list" for name in listed]
    if faults:
        fail(f"{len(faults)} spare faults, first {faults[0]}")
    return len(clusters), flops, used


# Specify blocks go, and each delayed_ copy of an input that their timing checks would drive becomes a plain
# copy of the pin. Flop outputs get the clock-to-output delay above.
def adapt(module_text, name):
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", module_text, flags=re.M | re.S)
    text = re.sub(r"^module\s+\w+", "module " + name, text)
    pins = ports_of(text)
    copies = []
    for declaration in re.findall(r"^\s*wire\s+(delayed_[^;]*);", text, re.M):
        for wire in declaration.split(","):
            pin = wire.strip()[len("delayed_"):]
            if pin in pins:
                copies.append(f"\tassign delayed_{pin} = {pin};")
    if copies:
        text = text.replace("\n\t// Function", "\n" + "\n".join(copies) + "\n\n\t// Function", 1)
    if re.search(r"^\s*altos_dff\b", text, re.M):
        text, count = re.subn(r"^(\s*)buf \((\w+), (int_fwire_\w+)\);", r"\1buf #" + CLOCK_TO_OUTPUT + r" (\2, \3);",
                              text, flags=re.M)
        if count == 0:
            fail(f"no output buffer found in the kit's model of {name}")
    return text


def write_cells(path, masters, kit_modules, primitives, own_modules):
    written = []
    used_primitives = set()
    for master in sorted(masters):
        if master in own_modules:
            continue
        base = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", master)
        if base in kit_modules:
            text = adapt(kit_modules[base], master)
        elif PHYSICAL_ONLY.match(master):
            text = f"module {master};\nendmodule"
        else:
            fail(f"no model for cell {master}")
        used_primitives.update(name for name in primitives if re.search(r"^\s*" + name + r"\b", text, re.M))
        written.append(text)
    with open(path, "w") as cells:
        cells.write("`timescale 1ns/1ps\n\n")
        for name in sorted(used_primitives):
            cells.write(primitives[name] + "\n\n")
        for text in written:
            cells.write(text + "\n\n")
    return len(written)


# CHAIN TABLE AND PROBES
# The package gives the lengths of the chain list's headers, the clock of every listed flop and where the
# lockup latches are. The probe module gives the state of every element that the list names, in list order.
def write_table(path, chains, scope):
    listed = [sum(kind != "lockup" for _, kind in chain["elements"]) for chain in chains]
    width = max(max(listed), max(chain["length"] for chain in chains), 1)
    lockups = []
    for index, chain in enumerate(chains):
        flops = 0
        for _, kind in chain["elements"]:
            if kind == "lockup":
                lockups.append((index, flops))
            else:
                flops += 1
    lockup_slots = max(len(lockups), 1)
    padded = lockups + [(0, 0)] * (lockup_slots - len(lockups))

    lines = ["`timescale 1ns/1ps", "", "package scan_chain_list;", ""]
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int WIDTH = {width};")
    lines.append("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in chains) + "};")
    lines.append("  localparam int LISTED [CHAINS] = '{" + ", ".join(str(count) for count in listed) + "};")
    config_flops = 0
    for index, chain in enumerate(chains):
        flops = [kind for _, kind in chain["elements"] if kind != "lockup"]
        for position, kind in enumerate(flops):
            if kind == "cfg_clk":
                config_flops |= 1 << (index * width + position)
    lines.append(f"  localparam bit [CHAINS*WIDTH-1:0] CONFIG_FLOPS = {len(chains) * width}'h{config_flops:x};")
    lines.append(f"  localparam int LOCKUPS = {len(lockups)};")
    lines.append(f"  localparam int LOCKUP_SLOTS = {lockup_slots};")
    lines.append("  localparam int LOCKUP_CHAIN [LOCKUP_SLOTS] = '{" + ", ".join(str(chain) for chain, _ in padded) + "};")
    lines.append("  localparam int LOCKUP_AFTER [LOCKUP_SLOTS] = '{"
                 + ", ".join(str(position) for _, position in padded) + "};")
    lines += ["", "endpackage", "", "module scan_chain_probe ("]
    lines.append(f"  output wire [{len(chains) * width - 1}:0] flop_qn,")
    lines.append(f"  output wire [{lockup_slots - 1}:0] lockup_q")
    lines += [");", ""]
    unused = set(range(len(chains) * width))
    slot = 0
    for index, chain in enumerate(chains):
        position = 0
        for name, kind in chain["elements"]:
            if kind == "lockup":
                lines.append(f"  assign lockup_q[{slot}] = {scope}.{reference(name)}.Q;")
                slot += 1
            else:
                bit = index * width + position
                lines.append(f"  assign flop_qn[{bit}] = {scope}.{reference(name)}.QN;")
                unused.discard(bit)
                position += 1
    for bit in sorted(unused):
        lines.append(f"  assign flop_qn[{bit}] = 1'bz;")
    if not lockups:
        lines.append("  assign lockup_q[0] = 1'bz;")
    lines += ["", "endmodule", ""]
    with open(path, "w") as table:
        table.write("\n".join(lines))
    return listed, lockups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--own-models", nargs="*", default=[])
    parser.add_argument("--scope", default="scan_shift_tb.dut")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    chains = read_chains(arguments.chains)
    instances = read_instances(arguments.netlist)
    spares = read_spares(arguments.netlist)
    kit_modules, primitives = read_kit(arguments.kit_models)
    own_modules = set()
    for path in arguments.own_models:
        own_modules.update(re.findall(r"^module\s+(\w+)", open(path).read(), re.M))

    # Every listed element must be a cell of the netlist with the pins of its kind.
    missing = []
    wrong = []
    for chain in chains:
        for name, kind in chain["elements"]:
            master = instances.get(name)
            if master is None:
                missing.append(name)
                continue
            base = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", master)
            pins = ports_of(kit_modules.get(base, "module x;"))
            if not (LATCH_PINS if kind == "lockup" else FLOP_PINS) <= pins:
                wrong.append(f"{name} ({master})")
    if missing:
        fail(f"{len(missing)} listed elements are not in the netlist, first {missing[0]}")
    if wrong:
        fail(f"{len(wrong)} listed elements are not cells of their kind, first {wrong[0]}")

    clusters, spare_flops, used = check_spares(spares, chains, kit_modules)
    print(f"SCAN spares: {len(spares)} cells in {clusters} clusters, {spare_flops} of them flops, {used} gates taken "
          f"by a metal change, the others tied to their cluster's nets, none in the chain list")

    os.makedirs(arguments.out, exist_ok=True)
    models = write_cells(os.path.join(arguments.out, "cells.v"), set(instances.values()), kit_modules,
                         primitives, own_modules)
    listed, lockups = write_table(os.path.join(arguments.out, "chains.sv"), chains, arguments.scope)
    print(f"SCAN prepared {len(chains)} chains of {min(listed)} to {max(listed)} listed flops, {len(lockups)} lockup "
          f"latches, {len(instances)} instances, {models} cell models")


if __name__ == "__main__":
    main()
