import argparse
import re
import sys

# The view reaches each port's paths through tables in slew and load, and its port wires become lumped pin
# capacitances, so its slews differ a little from those of the extracted wires. The tolerance is set well
# below the tens of picoseconds that a lost arc, a shifted clock or a driving cell counted twice would cost.
TOLERANCE_PS = 5.0

# The reset pins are asynchronous and each meets its own two-stage synchroniser. The block bounds the wire
# from the pin to the first stage with a maximum delay to that flop, which a timing view cannot carry, so
# these pins are not compared. The parent owes them only their minimum length.
ASYNCHRONOUS_PORTS = {"rst_n", "cfg_rst_n"}


# TABLES
def read_table(path, side, corner, check):
    problems = []
    table = {"ports": {}, "clocks": set(), "supplies": set(), "sdc": [], "references": []}
    try:
        with open(path) as stream:
            lines = [line.rstrip("\n") for line in stream]
    except OSError as error:
        return table, [f"{side} {corner}: cannot read {path} ({error.strerror})"]
    if not lines or lines[0] != f"side {side} {corner} {check}":
        return table, [f"{side} {corner}: {path} does not begin with the {side} {corner} {check} header"]
    ended = False
    for line in lines[1:]:
        kind, _, rest = line.partition(" ")
        words = rest.split()
        if ended:
            problems.append(f"{side} {corner}: line after the end: {line}")
        elif kind == "port" and len(words) == 2:
            try:
                table["ports"][words[0]] = None if words[1] == "none" else float(words[1])
            except ValueError:
                problems.append(f"{side} {corner}: unparsed line: {line}")
        elif kind == "clock" and len(words) == 1:
            table["clocks"].add(words[0])
        elif kind == "supply" and len(words) == 1:
            table["supplies"].add(words[0])
        elif kind == "sdc":
            table["sdc"].append(rest)
        elif kind == "reference":
            table["references"].append(words)
        elif kind == "end" and len(words) == 1 and words[0].isdigit():
            ended = True
            if int(words[0]) != len(table["ports"]):
                problems.append(f"{side} {corner}: {len(table['ports'])} ports read, the session wrote {words[0]}")
        else:
            problems.append(f"{side} {corner}: unparsed line: {line}")
    if not ended:
        problems.append(f"{side} {corner}: {path} has no end line, so the session stopped early")
    return table, problems


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def show(value):
    return "none" if value is None else f"{value:.2f}"


# COMPARE
def compare(paths):
    problems = []
    tables = {}
    for (side, corner, check), path in zip(
            [("view", "slow", "setup"), ("flat", "slow", "setup"), ("view", "fast", "hold"), ("flat", "fast", "hold")],
            paths):
        tables[side, check], read_problems = read_table(path, side, corner, check)
        problems += read_problems
    if problems:
        return problems, {}, []

    for side, check in tables:
        if side == "flat" and tables[side, check]["sdc"]:
            problems += [f"flat {check}: the constraints did not read cleanly: {message}"
                         for message in tables[side, check]["sdc"]]
    clocks = {key: table["clocks"] for key, table in tables.items()}
    if len({frozenset(value) for value in clocks.values()}) != 1:
        problems.append(f"the sessions found different clock ports: {clocks}")

    failing = {}
    worst = {}
    rows = {}
    for check in ("setup", "hold"):
        view = tables["view", check]["ports"]
        flat = tables["flat", check]["ports"]
        for port in sorted(set(view) | set(flat)):
            if port in ASYNCHRONOUS_PORTS:
                continue
            row = rows.setdefault(group_of(port), {}).setdefault(port, {})
            if port not in flat:
                failing.setdefault(port, []).append(f"{check}: a port of the wrapper only")
                continue
            if port not in view:
                failing.setdefault(port, []).append(f"{check}: a port of the flat block only")
                continue
            row[check] = (view[port], flat[port])
            if view[port] is None and flat[port] is None:
                continue
            if view[port] is None or flat[port] is None:
                timed = "flat block" if view[port] is None else "view"
                slack = flat[port] if view[port] is None else view[port]
                failing.setdefault(port, []).append(f"{check}: timed in the {timed} only ({slack:.2f} ps)")
                continue
            difference = view[port] - flat[port]
            if check not in worst or abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
            if abs(difference) > TOLERANCE_PS:
                failing.setdefault(port, []).append(
                    f"{check}: view {view[port]:.2f} ps, flat {flat[port]:.2f} ps, {difference:+.2f} ps apart")

    # TABLE
    lines = [f"{'':4} {'port':16} {'bits':>4}  {'setup view':>10} {'flat':>8} {'apart':>6}  "
             f"{'hold view':>10} {'flat':>8} {'apart':>6}"]
    for group in sorted(rows):
        ports = rows[group]
        cells = []
        for check in ("setup", "hold"):
            pairs = [ports[port][check] for port in ports if check in ports[port]]
            view_values = [view for view, _ in pairs if view is not None]
            flat_values = [flat for _, flat in pairs if flat is not None]
            apart = [view - flat for view, flat in pairs if view is not None and flat is not None]
            cells += [show(min(view_values) if view_values else None), show(min(flat_values) if flat_values else None),
                      f"{max(apart, key=abs):+.2f}" if apart else "-"]
        status = "FAIL" if any(port in failing for port in ports) else "PASS"
        lines.append(f"{status:4} {group:16} {len(ports):>4}  {cells[0]:>10} {cells[1]:>8} {cells[2]:>6}  "
                     f"{cells[3]:>10} {cells[4]:>8} {cells[5]:>6}")
    for port in sorted(failing):
        lines += [f"FAIL {port} {reason}" for reason in failing[port]]

    # NOTES
    for port in sorted(ASYNCHRONOUS_PORTS):
        slacks = ", ".join(f"{check} {show(tables['flat', check]['ports'].get(port))}" for check in ("setup", "hold"))
        lines.append(f"VIEW {port} not compared: an asynchronous reset pin, bounded inside the block only "
                     f"(flat {slacks} ps)")
    for message in tables["view", "setup"]["sdc"]:
        lines.append(f"VIEW note: the wrapper's constraints say {message}")
    lines.append(f"VIEW clocks {' '.join(sorted(tables['view', 'setup']['clocks']))} are not compared. Both sides "
                 "count the budgets from the clock edge at the block's pin")
    for check in ("setup", "hold"):
        corner = "slow" if check == "setup" else "fast"
        for words in tables["flat", check]["references"]:
            if len(words) == 4:
                lines.append(f"VIEW note: at {corner}, read with the tree built, the {words[0]} budgets count from "
                             f"{words[1]}, early {words[2]} ps and late {words[3]} ps after the clock edge")
            else:
                lines.append(f"VIEW note: at {corner} the {words[0]} budgets found no reference pin with the tree built")
    for check in ("setup", "hold"):
        if check in worst:
            lines.append(f"VIEW worst {check} difference {worst[check][0]:+.2f} ps at {worst[check][1]} "
                         f"(view minus flat, tolerance {TOLERANCE_PS:.1f} ps)")
        else:
            problems.append(f"no port has {check} slack on both sides")
    return problems, failing, lines


# BAD COPIES FOR THE SELF-TEST
def remove_arc(source, target, pin, timing_type):
    with open(source) as stream:
        text = stream.read()
    header = text.find(f'pin("{pin}")')
    if header < 0:
        sys.exit(f"no pin {pin} in {source}")
    pin_end = group_end(text, text.index("{", header))
    at = header
    while True:
        at = text.find("timing()", at, pin_end)
        if at < 0:
            sys.exit(f"pin {pin} has no {timing_type} arc in {source}")
        end = group_end(text, text.index("{", at))
        if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", text[at:end]):
            break
        at = end
    with open(target, "w") as stream:
        stream.write(text[:at] + text[end + 1:])
    print(f"removed the {timing_type} arc of {pin}: {target}")


def group_end(text, opening):
    depth = 0
    for at in range(opening, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at
    sys.exit("unbalanced braces")


def move_pin(source, target, pin, step):
    moved = 0
    lines = []
    inside = False
    with open(source) as stream:
        for line in stream:
            words = line.split()
            if words[:2] == ["PIN", pin]:
                inside = True
            elif words[:2] == ["END", pin]:
                inside = False
            elif inside and words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                line = f"        RECT  {x1:g} {y1 + step:g} {x2:g} {y2 + step:g} ;\n"
                moved += 1
            lines.append(line)
    if not moved:
        sys.exit(f"no rectangle of pin {pin} in {source}")
    with open(target, "w") as stream:
        stream.writelines(lines)
    print(f"moved {moved} rectangles of pin {pin} by {step:g} um in y: {target}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tables = commands.add_parser("compare")
    for name in ("view_slow", "flat_slow", "view_fast", "flat_fast"):
        tables.add_argument(name)
    arc = commands.add_parser("remove-arc")
    arc.add_argument("source")
    arc.add_argument("target")
    arc.add_argument("pin")
    arc.add_argument("timing_type")
    pin = commands.add_parser("move-pin")
    pin.add_argument("source")
    pin.add_argument("target")
    pin.add_argument("pin")
    pin.add_argument("step", type=float)
    arguments = parser.parse_args()

    if arguments.command == "remove-arc":
        remove_arc(arguments.source, arguments.target, arguments.pin, arguments.timing_type)
        return
    if arguments.command == "move-pin":
        move_pin(arguments.source, arguments.target, arguments.pin, arguments.step)
        return

    problems, failing, lines = compare(
        [arguments.view_slow, arguments.flat_slow, arguments.view_fast, arguments.flat_fast])
    for line in lines:
        print(line)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems or failing:
        ports = ", ".join(sorted(failing)[:8]) + (", ..." if len(failing) > 8 else "")
        print(f"VIEW TIMING CHECK FAIL: {len(failing)} ports{f' ({ports})' if failing else ''}, "
              f"{len(problems)} other problems")
        sys.exit(1)
    print("VIEW TIMING CHECK PASS")


if __name__ == "__main__":
    main()
