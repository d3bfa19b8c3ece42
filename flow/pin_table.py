#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

EDGES = ("west", "east", "south", "north")

# DEF pin orientations as maps of a shape's corner (x, y) about the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


class PinError(Exception):
    pass


def statements(lines):
    """The statements of a DEF section, each joined from its lines up to its semicolon."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise PinError(f"statement without its semicolon: {' '.join(text)[:80]}")


def read_pins(def_file):
    """Die box and pins of a DEF, in um. Each pin is a dict of name, direction, use and its shapes as
    (layer, x1, y1, x2, y2) on the die."""
    units = None
    die = None
    count = None
    body = []
    with open(def_file) as stream:
        for line in stream:
            if count is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(points) != 4:
                        raise PinError(f"the die is not a rectangle: {line.strip()}")
                    die = points
                elif words[:1] == ["PINS"]:
                    count = int(words[1])
                continue
            if line.split()[:2] == ["END", "PINS"]:
                break
            body.append(line)
        else:
            raise PinError("no PINS section" if count is None else "the PINS section has no end")
    if units is None or die is None:
        raise PinError("no UNITS or DIEAREA before the pins")

    pins = []
    for statement in statements(body):
        name = re.match(r"-\s+(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        if not name or not direction:
            raise PinError(f"pin without a name or direction: {statement[:80]}")
        shapes = []
        # Shapes of each PORT
        for port in re.split(r"\+\s*PORT\b", statement)[1:] or [statement]:
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                raise PinError(f"{name.group(1)} is not placed")
            origin_x, origin_y, orientation = int(place.group(2)), int(place.group(3)), place.group(4)
            if orientation not in ORIENTATIONS:
                raise PinError(f"{name.group(1)} has the unknown orientation {orientation}")
            if re.search(r"\+\s*(POLYGON|VIA)\b", port):
                raise PinError(f"{name.group(1)} has a polygon or via shape, which the table does not read")
            rectangles = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*\s*"
                                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not rectangles:
                raise PinError(f"{name.group(1)} has no rectangle on a layer")
            for layer, *corners in rectangles:
                x1, y1, x2, y2 = (int(value) for value in corners)
                xa, ya = ORIENTATIONS[orientation](x1, y1)
                xb, yb = ORIENTATIONS[orientation](x2, y2)
                shapes.append((layer, (origin_x + min(xa, xb)) / units, (origin_y + min(ya, yb)) / units,
                               (origin_x + max(xa, xb)) / units, (origin_y + max(ya, yb)) / units))
        pins.append({"name": name.group(1), "direction": direction.group(1).lower(),
                     "use": use.group(1).lower() if use else "signal", "shapes": shapes})
    if len(pins) != count:
        raise PinError(f"the PINS section announces {count} pins and holds {len(pins)}")
    return [value / units for value in die], pins


def edge_of(die, shape):
    """The die edge that a signal pin's shape touches, and its centre along that edge."""
    left, bottom, right, top = die
    _, x1, y1, x2, y2 = shape
    touched = [edge for edge, on in (("west", x1 <= left), ("east", x2 >= right),
                                     ("south", y1 <= bottom), ("north", y2 >= top)) if on]
    if len(touched) != 1:
        raise PinError(f"shape at ({x1:.3f}, {y1:.3f}) touches {len(touched)} die edges")
    along = (y1 + y2) / 2 if touched[0] in ("west", "east") else (x1 + x2) / 2
    return touched[0], along


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def index_ranges(bits):
    """Bits high to low as Verilog ranges: [95:0], or [3,1] where they are not consecutive."""
    bits = sorted(bits, reverse=True)
    ranges = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous - 1:
            previous = bit
            continue
        ranges.append(f"{start}:{previous}" if start != previous else f"{start}")
        if bit is not None:
            start = previous = bit
    return "[" + ",".join(ranges) + "]"


def pitch_text(positions):
    steps = [round(b - a, 3) for a, b in zip(positions, positions[1:])]
    if not steps:
        return ""
    if max(steps) - min(steps) < 0.0005:
        return f"{steps[0]:.3f}"
    return f"{min(steps):.3f} to {max(steps):.3f}"


def signal_rows(die, pins):
    """One row for every scalar pin and for every bus's bits on one edge and layer, by edge and position."""
    groups = {}
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            continue
        if len(pin["shapes"]) != 1:
            raise PinError(f"{pin['name']} has {len(pin['shapes'])} shapes, where a signal pin has one")
        try:
            edge, along = edge_of(die, pin["shapes"][0])
        except PinError as error:
            raise PinError(f"{pin['name']}: {error}") from None
        base, bit = bus_of(pin["name"])
        key = (edge, pin["shapes"][0][0], base if bit is not None else pin["name"], pin["direction"])
        groups.setdefault(key, []).append((along, bit))

    rows = []
    for (edge, layer, base, direction), members in groups.items():
        members.sort()
        positions = [along for along, _ in members]
        bits = [bit for _, bit in members]
        if bits[0] is None:
            name, where = f"``{base}``", f"{positions[0]:.3f}"
        elif len(members) == 1:
            name, where = f"``{base}[{bits[0]}]``", f"{positions[0]:.3f}"
        else:
            name = f"``{base}{index_ranges(bits)}``"
            where = f"{positions[0]:.3f} (bit {bits[0]}) to {positions[-1]:.3f} (bit {bits[-1]})"
        rows.append((EDGES.index(edge), positions[0], edge, name, layer, direction, where, pitch_text(positions)))
    rows.sort()
    return rows


def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("power", "ground"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        widths = sorted({round(min(x2 - x1, y2 - y1), 3) for _, x1, y1, x2, y2 in pin["shapes"]})
        vertical = all(y2 - y1 > x2 - x1 for _, x1, y1, x2, y2 in pin["shapes"])
        if not vertical and any(y2 - y1 > x2 - x1 for _, x1, y1, x2, y2 in pin["shapes"]):
            raise PinError(f"{pin['name']} has both vertical and horizontal straps")
        centres = sorted(round((x1 + x2) / 2 if vertical else (y1 + y2) / 2, 3) for _, x1, y1, x2, y2 in pin["shapes"])
        span = (min(shape[2 if vertical else 1] for shape in pin["shapes"]),
                max(shape[4 if vertical else 3] for shape in pin["shapes"]))
        rows.append((f"``{pin['name']}``", ", ".join(layers), pin["use"], str(len(pin["shapes"])),
                     ", ".join(f"{width:.3f}" for width in widths),
                     f"{'x' if vertical else 'y'} {centres[0]:.3f} to {centres[-1]:.3f}", pitch_text(centres),
                     f"{'y' if vertical else 'x'} {span[0]:.3f} to {span[1]:.3f}"))
    return rows


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="Pin table of a final DEF as reStructuredText.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        die, pins = read_pins(arguments.def_file)
        rows = signal_rows(die, pins)
        supplies = supply_rows(pins)
    except (OSError, ValueError, PinError) as error:
        print(f"PIN TABLE FAIL {arguments.def_file}: {error}")
        sys.exit(1)
    if not rows or not supplies:
        print(f"PIN TABLE FAIL {arguments.def_file}: {len(rows)} signal rows and {len(supplies)} supply pins")
        sys.exit(1)

    with open(arguments.def_file, "rb") as stream:
        digest = hashlib.file_digest(stream, "sha256").hexdigest()
    lines = [
        ".. Generated by flow/pin_table.py (make pin-table) from",
        f"   {os.path.basename(arguments.def_file)}, sha256 {digest}.",
        "   Do not edit by hand: run the target again on the new DEF.",
        "",
        "Positions are pin centres in um from the die origin at the south-west corner, taken along the pin's",
        "edge (y on the west and east edges, x on the south and north edges). A bus is listed once for each",
        "edge and layer that its bits use, with its first and last pin in the order of position.",
        "",
    ]
    for edge in EDGES:
        edge_rows = [row[3:] for row in rows if row[2] == edge]
        if not edge_rows:
            continue
        title = f"{edge.capitalize()} edge"
        lines += [title, "~" * len(title), ""]
        lines += table(("Pins", "Layer", "Direction", "Position (um)", "Pitch (um)"), edge_rows)
        lines.append("")
    lines += ["Supply pins", "~~~~~~~~~~~", ""]
    lines += table(("Pin", "Layer", "Use", "Shapes", "Width (um)", "Centres (um)", "Pitch (um)", "Extent (um)"),
                   supplies)

    partial = arguments.output + ".part"
    with open(partial, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(partial, arguments.output)
    signals = sum(1 for pin in pins if pin["use"] not in ("power", "ground"))
    print(f"PIN TABLE {signals} signal pins in {len(rows)} rows and {len(supplies)} supply pins "
          f"from {arguments.def_file} to {arguments.output}")


if __name__ == "__main__":
    main()
