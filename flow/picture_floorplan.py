import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_table import PinError, edge_of, read_pins, statements


# SETTINGS
# name=value arguments
def setting(name):
    for word in sys.argv[1:]:
        key, _, value = word.partition("=")
        if key == name:
            return value
    fail(f"no setting {name}")


def fail(message):
    print(f"PICTURE FAIL {message}")
    sys.exit(1)


def_file = setting("def")
picture = setting("picture")
rtl_top = setting("rtl")
lef_files = setting("lefs").split()
width = int(setting("width"))
flow_dir = os.path.dirname(os.path.abspath(__file__))

# Bands and synchronisers from the flow settings
query = (f"if {{[catch {{source {{{os.path.join(flow_dir, 'settings.tcl')}}}}} message]}} {{puts stderr $message; exit 1}}\n"
         "puts [list $band_centres $band_width $synchroniser_instances]\n")
answer = subprocess.run(["tclsh"], input=query, capture_output=True, text=True)
if answer.returncode:
    fail(f"flow/settings.tcl: {answer.stderr.strip()}")
match = re.fullmatch(r"\{([^}]*)\} (\S+) \{?([^}]*)\}?", answer.stdout.strip())
if not match:
    fail(f"flow/settings.tcl gave {answer.stdout.strip()!r}")
band_centres = [float(value) for value in match.group(1).split()]
band_width = float(match.group(2))
synchronisers = set(match.group(3).split())

# UNITS
# Each instance of the top module whose module has its own file in rtl/ is a unit, in the order of the top.
# An instance inside a generate loop is one unit per loop index, named as the netlist names it. The
# synchronisers hold two flops each and are drawn with the other cells.
with open(rtl_top) as stream:
    source = re.sub(r"//[^\n]*|/\*.*?\*/", "", stream.read(), flags=re.S)
rtl_dir = os.path.dirname(os.path.abspath(rtl_top))
instances = []
loops = [(found.start(), found.group(1), source.find("endgenerate", found.start()))
         for found in re.finditer(r"\bfor\s*\([^)]*\)\s*begin\s*:\s*(\w+)", source)]
for found in re.finditer(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", source, re.M):
    module, name = found.groups()
    if not os.path.exists(os.path.join(rtl_dir, f"{module}.v")) or name in synchronisers:
        continue
    loop = [label for start, label, end in loops if start < found.start() < end]
    instances.append(loop[0] if loop else name)
instances = list(dict.fromkeys(instances))
if not instances:
    fail(f"no unit instances in {rtl_top}")

# LEF MASTERS
size = {}
kind = {}
for lef in lef_files:
    with open(lef) as stream:
        text = stream.read()
    for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        found_size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
        found_class = re.search(r"\bCLASS\s+([^;]+);", macro.group(2))
        if found_size:
            size[macro.group(1)] = (float(found_size.group(1)), float(found_size.group(2)))
            kind[macro.group(1)] = found_class.group(1).split() if found_class else []

# DEF
try:
    die, pins = read_pins(def_file)
except (OSError, ValueError, PinError) as error:
    fail(f"{def_file}: {error}")
die_width, die_height = die[2] - die[0], die[3] - die[1]

units = {}
cells = []
spares = []
macros = []
blockages = []
section = None
with open(def_file) as stream:
    lines = []
    for line in stream:
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["BLOCKAGES"]):
            section = words[0]
            lines = []
        elif section and words[:2] == ["END", section]:
            for statement in statements(lines):
                if section == "BLOCKAGES":
                    found = re.search(r"LAYER\s+(\S+).*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", statement)
                    if found:
                        blockages.append((found.group(1), *(int(value) / 1000 for value in found.groups()[1:])))
                    continue
                found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                                 statement)
                if not found:
                    fail(f"component not placed: {statement[:80]}")
                name, master, x, y, orientation = found.groups()
                if master not in size:
                    fail(f"{master} of {name} has no LEF size")
                if "SPACER" in kind[master] or "WELLTAP" in kind[master]:
                    continue
                w, h = size[master]
                if orientation in ("E", "W", "FE", "FW"):
                    w, h = h, w
                box = db.DBox(int(x) / 1000, int(y) / 1000, int(x) / 1000 + w, int(y) / 1000 + h)
                if "BLOCK" in kind[master]:
                    macros.append((name, box))
                    continue
                if name.startswith("spare_"):
                    spares.append(box)
                    continue
                prefix = re.split(r"[./]", name.replace("\\", ""), maxsplit=1)[0]
                unit = re.sub(r"\[\d+\]$", "", prefix)
                if unit in instances:
                    units.setdefault(prefix, []).append(box)
                else:
                    cells.append(box)
            section = None
        elif section:
            lines.append(line)
missing = [name for name in instances if not any(re.sub(r"\[\d+\]$", "", prefix) == name for prefix in units)]
if missing or not macros:
    fail(f"{def_file}: no cells of {', '.join(missing) or 'no unit'}, {len(macros)} SRAMs")

# M7 BANDS
# Settings held to the DEF blockages
bands = []
for centre in band_centres:
    left = (centre - band_width / 2) * die_width
    right = (centre + band_width / 2) * die_width
    if not any(layer == "M7" and abs(x1 - left) < 0.002 and abs(x2 - right) < 0.002 for layer, x1, _, x2, _ in blockages):
        fail(f"no M7 blockage in the DEF for the band {left:.3f} to {right:.3f} um")
    bands.append(db.DBox(left, 0, right, die_height))

# LAYOUT
# One layer for each colour group
palette = ["#e69f00", "#f0c987", "#d62728", "#9467bd", "#2ca02c", "#bcbd22", "#1f5fb4", "#6baed6",
           "#e377c2", "#17becf", "#8c564b", "#7f7f7f"]
unit_names = sorted(units, key=lambda prefix: (instances.index(re.sub(r"\[\d+\]$", "", prefix)), prefix))
if len(unit_names) > len(palette):
    fail(f"{len(unit_names)} units and {len(palette)} colours")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
groups = []


def group(colour, pattern=0, frame=None, line_width=1):
    index = layout.layer(len(groups) + 1, 0)
    groups.append((index, colour, pattern, frame or colour, line_width))
    return index


def text(layer, words, x, y, height, rotation=db.DTrans.R0):
    label = db.DText(words, db.DTrans(rotation, db.DVector(x, y)))
    label.size = height
    label.font = 2
    top.shapes(layer).insert(label)


legend = []
other_layer = group("#c8c8c8", frame="#b0b0b0")
for box in cells:
    top.shapes(other_layer).insert(box)
for number, prefix in enumerate(unit_names):
    layer = group(palette[number])
    for box in units[prefix]:
        top.shapes(layer).insert(box)
    legend.append((layer, prefix))
legend.append((other_layer, "other cells"))

if spares:
    spare_layer = group("#000000")
    for box in spares:
        top.shapes(spare_layer).insert(box)
    legend.append((spare_layer, "spare cells"))

macro_layer = group("#a9a9a9", frame="#202020", line_width=2)
for _, box in macros:
    top.shapes(macro_layer).insert(box)
legend.append((macro_layer, "SRAM"))

band_layer = group("#202020", pattern=5)
for box in bands:
    top.shapes(band_layer).insert(box)
legend.append((band_layer, "M7 band"))

# Pins are ticks on the outside of their edge, since a pin is narrower than a pixel.
tick = 4.0
pin_layer = group("#000000")
for pin in pins:
    if pin["use"] in ("power", "ground"):
        continue
    _, x1, y1, x2, y2 = pin["shapes"][0]
    try:
        edge, _ = edge_of(die, pin["shapes"][0])
    except PinError as error:
        fail(f"{pin['name']}: {error}")
    top.shapes(pin_layer).insert({
        "west": db.DBox(die[0] - tick, y1, die[0], y2),
        "east": db.DBox(die[2], y1, die[2] + tick, y2),
        "south": db.DBox(x1, die[1] - tick, x2, die[1]),
        "north": db.DBox(x1, die[3], x2, die[3] + tick),
    }[edge])
legend.append((pin_layer, "pins"))

outline_layer = group("#000000", pattern=1, line_width=2)
top.shapes(outline_layer).insert(db.DBox(*die))

# The view marks each text's origin with a dot in the layer's frame colour, which white hides.
text_layer = group("#000000", frame="#ffffff")

# SRAM names, reading up the macro
for name, box in macros:
    text(text_layer, re.split(r"[./]", name)[-2].removeprefix("u_"), box.center().x + 1.1, box.bottom + 3.0, 3.0,
         db.DTrans.R90)

# LEGEND
columns = 4
column_width = die_width / columns
line_height = 6.0
swatch = 3.6
for number, (layer, words) in enumerate(legend):
    x = die[0] + (number % columns) * column_width
    y = die[1] - 2 * tick - line_height * (1 + number // columns)
    top.shapes(layer).insert(db.DBox(x, y, x + swatch, y + swatch))
    if layer == band_layer:
        top.shapes(outline_layer).insert(db.DBox(x, y, x + swatch, y + swatch))
    text(text_layer, words, x + swatch + 1.5, y + 0.3, 3.2)
text(text_layer, "west: intake stream     east: result stream, AXI4-Lite     south: clocks, resets, scan",
     die[0], die[1] - 2 * tick - line_height * (2 + (len(legend) - 1) // columns), 3.2)

# VIEW
bottom = die[1] - 2 * tick - line_height * (2 + (len(legend) - 1) // columns) - 2.0
view_box = db.DBox(die[0] - tick - 2.0, bottom, die[2] + tick + 2.0, die[3] + tick + 2.0)
view = lay.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("text-font", "2"), ("apply-text-trans", "true"), ("text-color", "#000000"),
                   ("no-stipple", "false")):
    view.set_config(key, value)
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, colour, pattern, frame_colour, line_width in groups:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(frame_colour[1:], 16)
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(view_box)
height = round(width * view_box.height() / view_box.width())
partial = picture + ".part.png"
view.save_image(partial, width, height)
os.replace(partial, picture)

counts = ", ".join(f"{prefix} {len(units[prefix])}" for prefix in unit_names)
print(f"PICTURE {picture} {width} x {height} px: {sum(len(boxes) for boxes in units.values())} unit cells "
      f"({counts}), {len(cells)} other cells, {len(macros)} SRAMs, {len(bands)} M7 bands")
