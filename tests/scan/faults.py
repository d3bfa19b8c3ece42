#!/usr/bin/env python3
import argparse
import re
import sys


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if words and words[0] == "chain":
            chains.append([])
        elif len(words) == 2 and chains:
            chains[-1].append((plain_name(words[0]), words[1]))
    return chains


def netlist_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def instance_span(text, name):
    match = re.search(r"^\s*\w+\s+" + re.escape(netlist_name(name)) + r"\s*\(.*?\);", text, re.M | re.S)
    if not match:
        sys.exit(f"no instance {name} in the netlist")
    return match


def scan_input(text, name):
    match = instance_span(text, name)
    pin = re.search(r"\.SI\((.*?)\)\s*[,)]", match.group(0), re.S)
    if not pin:
        sys.exit(f"{name} has no SI connection")
    return match.start() + pin.start(1), match.start() + pin.end(1), pin.group(1)


def neighbours(chain, kind):
    return [position for position in range(1, len(chain))
            if chain[position][1] == kind and chain[position - 1][1] == kind]


# The middle pair of neighbouring flops of that clock, with no latch between them
def middle_flops(chain, kind):
    pairs = neighbours(chain, kind)
    if not pairs:
        sys.exit(f"no two neighbouring {kind} flops in the chain")
    position = pairs[len(pairs) // 2]
    return chain[position - 1][0], chain[position][0]


# The header of one chain gives one flop more than the chain has.
def longer_header(arguments):
    found = False
    for line in open(arguments.chains):
        words = line.split()
        if words and words[0] == "chain" and int(words[1]) == arguments.chain:
            words[4] = str(int(words[4]) + 1)
            line = " ".join(words) + "\n"
            found = True
        sys.stdout.write(line)
    if not found:
        sys.exit(f"no chain {arguments.chain}")


# Two neighbouring flops change places in the list, while the header stays right.
def swapped_list(arguments):
    chains = read_chains(arguments.chains)
    first, second = middle_flops(chains[arguments.chain], arguments.kind)
    lines = open(arguments.chains).read().split("\n")
    chain = -1
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] == "chain":
            chain = int(words[1])
        elif chain == arguments.chain and len(words) == 2 and plain_name(words[0]) == first:
            lines[index], lines[index + 1] = lines[index + 1], lines[index]
            break
    sys.stdout.write("\n".join(lines))
    print(f"chain {arguments.chain}: {first} and {second} swapped in the list", file=sys.stderr)


# One flop in the list is given the other clock.
def relabelled_clock(arguments):
    _, flop = middle_flops(read_chains(arguments.chains)[arguments.chain], arguments.kind)
    other = "clk" if arguments.kind == "cfg_clk" else "cfg_clk"
    chain = -1
    for line in open(arguments.chains):
        words = line.split()
        if words and words[0] == "chain":
            chain = int(words[1])
        elif chain == arguments.chain and len(words) == 2 and plain_name(words[0]) == flop:
            line = line.replace(" " + arguments.kind, " " + other)
        sys.stdout.write(line)
    print(f"chain {arguments.chain}: {flop} listed on {other}", file=sys.stderr)


# SI of one flop moves to the net at its predecessor's SI, which drops the predecessor from the chain.
def moved_link(arguments):
    text = open(arguments.netlist).read()
    before, flop = middle_flops(read_chains(arguments.chains)[arguments.chain], arguments.kind)
    _, _, net = scan_input(text, before)
    start, end, old = scan_input(text, flop)
    sys.stdout.write(text[:start] + net + text[end:])
    print(f"chain {arguments.chain}: SI of {flop} moved from {old.strip()} to {net.strip()}", file=sys.stderr)


# SI of one flop is tied high, so the chain is cut there.
def broken_link(arguments):
    text = open(arguments.netlist).read()
    _, flop = middle_flops(read_chains(arguments.chains)[arguments.chain], arguments.kind)
    start, end, old = scan_input(text, flop)
    sys.stdout.write(text[:start] + "1'b1" + text[end:])
    print(f"chain {arguments.chain}: SI of {flop} cut from {old.strip()} and tied high", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["longer-header", "swapped-list", "relabelled-clock", "moved-link",
                                          "broken-link"])
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--chain", type=int, help="default: the first chain with two neighbouring flops of KIND")
    parser.add_argument("--kind", default="clk", choices=["clk", "cfg_clk"])
    arguments = parser.parse_args()
    if arguments.chain is None:
        chains = read_chains(arguments.chains)
        found = [index for index, chain in enumerate(chains) if neighbours(chain, arguments.kind)]
        if not found:
            sys.exit(f"no chain with two neighbouring {arguments.kind} flops")
        arguments.chain = found[0]
    if arguments.fault in ("moved-link", "broken-link") and not arguments.netlist:
        sys.exit(f"{arguments.fault} needs --netlist")
    {"longer-header": longer_header, "swapped-list": swapped_list, "relabelled-clock": relabelled_clock,
     "moved-link": moved_link, "broken-link": broken_link}[arguments.fault](arguments)


if __name__ == "__main__":
    main()
