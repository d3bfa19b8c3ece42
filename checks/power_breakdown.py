#!/usr/bin/env python3
"""Power of a sign-off run broken down, as rst tables.

    python3 checks/power_breakdown.py RUN                 the tables of the run in folder RUN
    python3 checks/power_breakdown.py --selftest DIR RUN  bad copies of RUN in DIR, each of which must fail

RUN holds report.json (its figures power_mw and the class figures) and power/instances.tsv (each instance's
internal, switching, leakage and total power in W). The tables: (a) the class figures, (b) power by unit (the
first level of the instance path; clock tree, repair buffers and other cells outside the units on rows of
their own), (c) each SRAM macro, (d) leakage by flavour (the master's last part, _SL, _L or _R) and by kind
(flops, clock cells, other logic, macros), (e) the flops' clock power (internal power of the sequential
cells) by unit.

The sign-off configuration adds a fixed figure to each macro ([power] macro_mw), which counts in power_mw
and macro_power_mw but in no instance of instances.tsv and in none of internal, switching and leakage. The
figure of each macro is read from the project's limits file (signoff/boldo_rsel.limits.toml, or
--limits FILE), and the sum of them must be what report.json shows beyond the macros' Liberty power.

A missing file, column or figure, a line that does not parse, or sums that disagree with the report's
figures end the script with exit 1 and a message.
"""

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tomllib

FIGURES = [
    "power_mw",
    "internal_power_mw",
    "switching_power_mw",
    "leakage_power_mw",
    "clock_power_mw",
    "sequential_power_mw",
    "combinational_power_mw",
    "macro_power_mw",
]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER_COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]

# The units at the top level, in the order of the block's data flow
UNITS = [
    "u_intake", "u_history_buffer", "u_rls_engine", "u_predictor", "u_gram", "u_codebook", "g_lane[0]",
    "g_lane[1]", "u_selector", "u_result_out", "u_cfg_regs", "u_rst_sync", "u_cfg_rst_sync",
]

# Cells outside the units, by the prefix that the flow gave their names
OUTSIDE = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload|sram_clock_buffer_|cfg_clk_delay|cts_)")),
    ("repair buffers", re.compile(r"^(rebuffer|remap|load_slew|split|wire|max_cap|max_length|fanout)")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("port buffers", re.compile(r"^([A-Za-z_]\w*_port\d+$|input\d|output\d|scan_out_buffer_)")),
    ("ECO cells", re.compile(r"^eco_")),
    ("top-level flops and latches", re.compile(r"^(core_rst|cfg_rst|scan_lockup)")),
    ("fill and taps", re.compile(r"^(FILLER_|TAP_|PHY_|DECAP_|TAPCELL)")),
]

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOURS = [("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")]
KINDS = ["flops", "clock cells", "other logic", "macros"]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# READING

def read_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"{path} does not parse: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{path} lacks the figure(s) {', '.join(missing)}")
    for name in FIGURES:
        value = figures[name]
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            fail(f"{path}: figure {name} is not a number: {value!r}")
    return report


def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail(f"{path}: header lacks the column(s) {', '.join(missing)}")
        where = {name: header.index(name) for name in COLUMNS}
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}: {line.strip()[:120]}")
            name = fields[where["instance"]]
            cell = fields[where["cell"]]
            if not name or not cell:
                fail(f"{path} line {number}: no instance or cell name: {line.strip()[:120]}")
            values = []
            for column in POWER_COLUMNS:
                text = fields[where[column]]
                try:
                    value = float(text)
                except ValueError:
                    fail(f"{path} line {number}: {column} is not a number: {text!r}")
                # Liberty's internal power tables may go below zero, so only switching and leakage must not.
                if not math.isfinite(value) or value < 0 and column != "internal_w":
                    fail(f"{path} line {number}: {column} is {text}")
                values.append(value * 1e3)  # mW
            rows.append((name, cell, *values))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_macro_figures(path):
    if not path or not os.path.isfile(path):
        return {}
    with open(path, "rb") as file:
        limits = tomllib.load(file)
    figures = limits.get("power", {}).get("macro_mw", {})
    return {str(master): float(value) for master, value in figures.items()}


# CLASSES

def unit_of(name):
    first = name.split(".", 1)[0] if "." in name else None
    if first and (first.startswith("u_") or first.startswith("g_")):
        return first
    for label, pattern in OUTSIDE:
        if pattern.search(name):
            return label
    return "other"


def flavour_of(cell):
    match = FLAVOUR.search(cell)
    return match.group(1) if match else None


def is_macro(cell):
    return cell.startswith("fakeram")


def kind_of(name, cell):
    if is_macro(cell):
        return "macros"
    if CLOCK_GATE.search(cell) or unit_of(name) == "clock tree":
        return "clock cells"
    if SEQUENTIAL.search(cell):
        return "flops"
    return "other logic"


# TABLES

def table(title, head, rows, note=None):
    """An rst simple table under a title; numbers are right-aligned."""
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(head[i]), *(len(row[i]) for row in text)) if text else len(head[i]) for i in range(len(head))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells, numeric):
        out = []
        for i, cell in enumerate(cells):
            out.append(cell.rjust(widths[i]) if numeric and i > 0 else cell.ljust(widths[i]))
        return "  ".join(out).rstrip()

    lines = [title, "-" * len(title), ""]
    if note:
        lines += [note, ""]
    lines += [rule, line(head, False), rule]
    lines += [line(row, True) for row in text]
    lines += [rule, ""]
    return "\n".join(lines)


def mw(value, places=4):
    return f"{value:.{places}f}"


def pct(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def breakdown(run, limits_path):
    report = read_report(run)
    figures = report["figures"]
    rows = read_instances(run)
    macro_figures = read_macro_figures(limits_path)

    internal = sum(row[2] for row in rows)
    switching = sum(row[3] for row in rows)
    leakage = sum(row[4] for row in rows)
    total = sum(row[5] for row in rows)

    # The instances must add up to the report's class figures, so that a cut or foreign table fails.
    def agree(value, figure, what):
        if abs(value - figures[figure]) > 1e-3 * abs(figures[figure]) + 1e-6:
            fail(f"instances.tsv's {what} adds up to {value:.6f} mW, report.json's {figure} is {figures[figure]:.6f} mW")

    agree(internal, "internal_power_mw", "internal power")
    agree(switching, "switching_power_mw", "switching power")
    agree(leakage, "leakage_power_mw", "leakage power")

    macros = [row for row in rows if is_macro(row[1])]
    macro_liberty = sum(row[5] for row in macros)
    adder = figures["power_mw"] - total
    adder_macro = figures["macro_power_mw"] - macro_liberty
    if abs(adder - adder_macro) > 1e-3 * max(abs(adder), 1.0):
        fail(f"power_mw exceeds the instances by {adder:.4f} mW but macro_power_mw its macros by {adder_macro:.4f} mW")
    configured = {row[0]: macro_figures.get(row[1], 0.0) for row in macros}
    if macro_figures and abs(sum(configured.values()) - adder) > 1e-3 * max(adder, 1.0):
        fail(f"the configured macro figures add up to {sum(configured.values()):.4f} mW, the report adds {adder:.4f} mW")
    if not macro_figures and macros:
        # Without the limits file, the figure beyond the Liberty power is shared equally.
        configured = {row[0]: adder / len(macros) for row in macros}

    out = [f"Power of sign-off run {os.path.abspath(run)}", ""]

    # (a) CLASS FIGURES
    class_rows = [(name, mw(figures[name]), pct(figures[name], figures["power_mw"])) for name in FIGURES]
    class_rows.append(("macro figures added by the configuration", mw(adder), pct(adder, figures["power_mw"])))
    out.append(table(
        "Class figures", ["figure", "mW", "% of power_mw"], class_rows,
        "power_mw = clock + sequential + combinational + macro = internal + switching + leakage + the "
        f"configuration's macro figures ({mw(figures['clock_power_mw'] + figures['sequential_power_mw'] + figures['combinational_power_mw'] + figures['macro_power_mw'])} "
        f"and {mw(internal + switching + leakage + adder)} mW)."))

    # (b) BY UNIT
    units = {}
    for name, cell, i, s, l, t in rows:
        unit = unit_of(name)
        entry = units.setdefault(unit, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        if not cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            entry[0] += 1
        entry[1] += i
        entry[2] += s
        entry[3] += l
        entry[4] += configured.get(name, 0.0)
        entry[5] += t + configured.get(name, 0.0)
    order = [unit for unit in UNITS if unit in units]
    order += sorted(unit for unit in units if unit.startswith(("u_", "g_")) and unit not in order)
    order += [label for label, _ in OUTSIDE if label in units] + (["other"] if "other" in units else [])
    unit_rows = [(unit, units[unit][0], mw(units[unit][1]), mw(units[unit][2]), mw(units[unit][3]), mw(units[unit][4]),
                  mw(units[unit][5]), pct(units[unit][5], figures["power_mw"])) for unit in order]
    sums = [sum(units[unit][k] for unit in order) for k in range(6)]
    unit_rows.append(("all", sums[0], mw(sums[1]), mw(sums[2]), mw(sums[3]), mw(sums[4]), mw(sums[5]),
                      pct(sums[5], figures["power_mw"])))
    out.append(table(
        "Power by unit", ["unit", "cells", "internal mW", "switching mW", "leakage mW", "macro figure mW", "total mW", "%"],
        unit_rows,
        "The first level of the instance path. Cells that the flow added outside the units are on rows of their "
        "own by the prefix of their names: clock tree (clkbuf_, sram_clock_buffer_, cfg_clk_delay), repair "
        "buffers (rebuffer, remap, load_slew), hold buffers, port buffers, ECO cells (eco_UNIT), the top level's "
        "own flops and the scan lockup latch. Cells counts leave out fill and taps. The macro figure is the "
        "configuration's fixed figure for each macro; total includes it."))

    # (c) EACH SRAM MACRO
    macro_rows = []
    for name, cell, i, s, l, t in sorted(macros):
        macro_rows.append((name, cell, mw(i), mw(s), mw(l), mw(t), mw(configured[name], 3), mw(t + configured[name])))
    macro_rows.append(("all", f"{len(macros)} macros", mw(sum(r[2] for r in macros)), mw(sum(r[3] for r in macros)),
                       mw(sum(r[4] for r in macros)), mw(macro_liberty), mw(adder, 3), mw(macro_liberty + adder)))
    out.append(table(
        "SRAM macros", ["instance", "master", "internal mW", "switching mW", "leakage mW", "Liberty mW", "figure mW", "total mW"],
        macro_rows,
        "Liberty is the macro's own power from its Liberty; figure is the configuration's fixed figure; total "
        f"is both. All macros: {mw(macro_liberty + adder)} mW, macro_power_mw {mw(figures['macro_power_mw'])} mW."))

    # (d) LEAKAGE BY FLAVOUR AND KIND
    cross = {}
    counts = {}
    for name, cell, i, s, l, t in rows:
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")) and l == 0.0:
            continue
        kind = kind_of(name, cell)
        flavour = "macro" if kind == "macros" else flavour_of(cell) or "unknown"
        cross[(kind, flavour)] = cross.get((kind, flavour), 0.0) + l
        counts[(kind, flavour)] = counts.get((kind, flavour), 0) + 1
    cells_leakage = sum(v for (k, f), v in cross.items() if k != "macros")
    macro_leakage = sum(v for (k, f), v in cross.items() if k == "macros")
    flavour_rows = []
    for flavour, label in FLAVOURS + [("unknown", "unknown")]:
        value = sum(v for (k, f), v in cross.items() if f == flavour)
        count = sum(c for (k, f), c in counts.items() if f == flavour)
        if flavour == "unknown" and not count:
            continue
        flavour_rows.append((label, count, mw(value), f"{1e6 * value / count:.2f}" if count else "-",
                             pct(value, cells_leakage), pct(value, leakage)))
    flavour_rows.append(("standard cells", sum(c for (k, f), c in counts.items() if k != "macros"), mw(cells_leakage), "",
                         "100.0", pct(cells_leakage, leakage)))
    flavour_rows.append(("macros", sum(c for (k, f), c in counts.items() if k == "macros"), mw(macro_leakage), "",
                         "", pct(macro_leakage, leakage)))
    flavour_rows.append(("all", sum(counts.values()), mw(leakage), "", "", "100.0"))
    out.append(table(
        "Leakage by flavour", ["flavour", "cells", "leakage mW", "nW a cell", "% of cells' leakage", "% of leakage"],
        flavour_rows,
        "The flavour is the master's last part (_SL, _L, _R); fill and taps, which leak nothing here, are left out."))
    kind_rows = []
    for kind in KINDS:
        values = [cross.get((kind, flavour), 0.0) for flavour, _ in FLAVOURS]
        value = sum(v for (k, f), v in cross.items() if k == kind)
        count = sum(c for (k, f), c in counts.items() if k == kind)
        kind_rows.append((kind, count, *(mw(v) for v in values), mw(value), pct(value, cells_leakage) if kind != "macros" else "",
                          pct(value, leakage)))
    out.append(table(
        "Leakage by kind", ["kind", "cells", "SLVT mW", "LVT mW", "RVT mW", "leakage mW", "% of cells' leakage", "% of leakage"],
        kind_rows,
        "Flops are the sequential cells (flops and the lockup latch); clock cells the clock tree's buffers and "
        "the clock gates (ICG); macros the SRAMs, whose leakage is their Liberty's."))

    # (e) FLOPS' CLOCK POWER BY UNIT
    flops = {}
    for name, cell, i, s, l, t in rows:
        if kind_of(name, cell) != "flops":
            continue
        entry = flops.setdefault(unit_of(name), [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += i
        entry[2] += t
    flop_order = [unit for unit in order if unit in flops] + sorted(unit for unit in flops if unit not in order)
    flop_internal = sum(entry[1] for entry in flops.values())
    flop_rows = [(unit, flops[unit][0], mw(flops[unit][1]), f"{1e3 * flops[unit][1] / flops[unit][0]:.3f}",
                  pct(flops[unit][1], flop_internal), mw(flops[unit][2])) for unit in flop_order]
    flop_rows.append(("all", sum(e[0] for e in flops.values()), mw(flop_internal),
                      f"{1e3 * flop_internal / max(1, sum(e[0] for e in flops.values())):.3f}", "100.0",
                      mw(sum(e[2] for e in flops.values()))))
    out.append(table(
        "Clock power of the flops by unit", ["unit", "flops", "internal mW", "uW a flop", "%", "flops' total mW"],
        flop_rows,
        "The internal power of the sequential cells (their clock pins' and their own toggling); the clock "
        "nets' switching power is the clock tree's. sequential_power_mw is "
        f"{mw(figures['sequential_power_mw'])} mW."))

    clock_cells = sum(t for name, cell, i, s, l, t in rows if kind_of(name, cell) == "clock cells")
    out.append(f"Clock cells by name and the ICGs add up to {mw(clock_cells)} mW; the report's clock_power_mw is "
               f"{mw(figures['clock_power_mw'])} mW.\n")
    return "\n".join(out)


# SELF-TEST

def selftest(directory, run):
    """Bad copies of RUN, each with one fault, beside links to its sound files. Each must fail."""
    shutil.rmtree(directory, ignore_errors=True)
    report = os.path.abspath(os.path.join(run, "report.json"))
    table_path = os.path.abspath(os.path.join(run, "power", "instances.tsv"))
    faults = {}

    def copy(name, report_text=None, table_lines=None, table_missing=False):
        folder = os.path.join(directory, name)
        os.makedirs(os.path.join(folder, "power"))
        if report_text is None:
            os.symlink(report, os.path.join(folder, "report.json"))
        else:
            with open(os.path.join(folder, "report.json"), "w") as file:
                file.write(report_text)
        if table_missing:
            pass
        elif table_lines is None:
            os.symlink(table_path, os.path.join(folder, "power", "instances.tsv"))
        else:
            with open(os.path.join(folder, "power", "instances.tsv"), "w") as file:
                file.writelines(table_lines)
        return folder

    with open(report) as file:
        sound = json.load(file)
    with open(table_path) as file:
        lines = file.readlines()
    spoilt = json.loads(json.dumps(sound))
    del spoilt["figures"]["leakage_power_mw"]
    faults["missing file"] = (copy("no_table", table_missing=True), "missing file")
    faults["missing figure"] = (copy("no_figure", report_text=json.dumps(spoilt)), "lacks the figure")
    faults["missing column"] = (copy("no_column", table_lines=[lines[0].replace("leakage_w", "leak")] + lines[1:]),
                                "lacks the column")
    middle = len(lines) // 2
    broken = lines[middle].split("\t")
    broken[4] = "n/a"
    faults["unparsed line"] = (copy("bad_line", table_lines=lines[:middle] + ["\t".join(broken)] + lines[middle + 1:]),
                               "is not a number")
    missed = []
    for label in ["sound"] + list(faults):
        folder, expected = (run, None) if label == "sound" else faults[label]
        result = subprocess.run([sys.executable, os.path.abspath(__file__), folder], capture_output=True, text=True)
        message = (result.stderr.strip().splitlines() or [""])[-1]
        if label == "sound":
            ok = result.returncode == 0
            print(f"{label}: exit {result.returncode}")
        else:
            ok = result.returncode != 0 and expected in message
            print(f"{label}: exit {result.returncode}: {message}")
        if not ok:
            missed.append(label)
    if missed:
        print(f"POWER BREAKDOWN SELFTEST FAIL: {', '.join(missed)}")
        return 1
    print(f"POWER BREAKDOWN SELFTEST PASS {len(faults)} bad copies caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("run", help="the sign-off run's folder")
    parser.add_argument("--limits", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff",
                                                          "boldo_rsel.limits.toml"),
                        help="the limits file with [power] macro_mw")
    parser.add_argument("--selftest", metavar="DIR", help="make bad copies of the run in DIR and check that each fails")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.selftest, args.run)
    try:
        print(breakdown(args.run, args.limits))
    except Failure as failure:
        print(f"power breakdown: FAIL {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
