"""Picture of release 3.2's change, drawn from the changed layout's DEF.

The spare gates that the change took are the cells whose output pin Y drives a net that the stage named
eco_*. The picture shows the region around them: every placed cell there in grey, the taken gates in red,
and the routed wires and vias of every net that joins a taken gate, by layer. Arguments are name=value:
def, lefs (space-separated), picture, width.
"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from pin_table import statements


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
lef_files = setting("lefs").split()
width = int(setting("width"))
margin = 6.0
wire_colours = {"M1": "#1f77b4", "M2": "#2ca02c", "M3": "#9467bd", "M4": "#ff7f0e", "M5": "#17becf"}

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
if not size:
    fail("no LEF macro sizes")

# DEF SECTIONS
sections = {"COMPONENTS": [], "NETS": []}
units = None
section = None
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = int(words[3])
        if words[:1] and words[0] in sections:
            section = words[0]
        elif section and words[:2] == ["END", section]:
            section = None
        elif section:
            sections[section].append(line)
if not units:
    fail(f"{def_file}: no UNITS DISTANCE")

boxes = {}
for statement in statements(sections["COMPONENTS"]):
    found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
    if not found:
        fail(f"component not placed: {statement[:80]}")
    name, master, x, y, orientation = found.groups()
    if master not in size:
        fail(f"{master} of {name} has no LEF size")
    if "SPACER" in kind[master]:
        continue
    w, h = size[master]
    if orientation in ("E", "W", "FE", "FW"):
        w, h = h, w
    boxes[name] = (db.DBox(int(x) / units, int(y) / units, int(x) / units + w, int(y) / units + h), kind[master])

# NETS: pins and routes
nets = {}
for statement in statements(sections["NETS"]):
    found = re.match(r"-\s+(\S+)\s*(.*)", statement, re.S)
    if not found:
        fail(f"net statement not read: {statement[:80]}")
    name, rest = found.groups()
    body, _, routing = rest.partition("+ ROUTED")
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    nets[name] = (pins, routing)

gates = set()
for name, (pins, _) in nets.items():
    if name.startswith("eco_"):
        gates.update(component for component, pin in pins if pin == "Y" and component in boxes)
if not gates:
    fail(f"{def_file}: no cell drives an eco_* net from its Y pin")
joined = [name for name, (pins, _) in nets.items() if any(component in gates for component, _ in pins)]

# Region
region = db.DBox()
for gate in gates:
    region += boxes[gate][0]
region = region.enlarged(margin, margin)


def route_shapes(routing, net):
    """Wire segments as (layer, DPath) and vias as (name, DPoint) of one net's ROUTED text."""
    routing = re.split(r"\+\s*(?!ROUTED\b)[A-Z]+\b", routing)[0]
    tokens = re.findall(r"\(|\)|[^\s()]+", routing.replace(";", " "))
    wires, vias = [], []
    layer, last, index = None, None, 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW", "+", "ROUTED"):
            layer, last = None, None
            index += 1
            continue
        if layer is None:
            layer = token
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                fail(f"{net}: point {values} not read")
            x = last.x if values[0] == "*" else int(values[0]) / units
            y = last.y if values[1] == "*" else int(values[1]) / units
            point = db.DPoint(x, y)
            if last is not None and point != last:
                wires.append((layer, db.DPath([last, point], 0.072)))
            last = point
            index = close + 1
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            values = [int(value) / units for value in tokens[index + 2:close]]
            if len(values) != 4 or last is None:
                fail(f"{net}: RECT not read")
            wires.append((layer, db.DBox(last.x + values[0], last.y + values[1], last.x + values[2], last.y + values[3])))
            index = close + 1
            continue
        if token in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
            continue
        if token == "VIRTUAL":
            fail(f"{net}: VIRTUAL points are not read")
        if token == "TAPER":
            index += 1
            continue
        if last is None:
            fail(f"{net}: token {token} before any point")
        vias.append((token, last))
        index += 1
    return wires, vias


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("change")
groups = []


def group(colour, pattern=0, frame=None, line_width=1):
    index = layout.layer(len(groups) + 1, 0)
    groups.append((index, colour, pattern, frame or colour, line_width))
    return index


cell_layer = group("#d8d8d8", frame="#b8b8b8")
gate_layer = group("#d62728", frame="#d62728", line_width=4)
wire_layers = {name: group(colour, frame=colour) for name, colour in wire_colours.items()}
via_layer = group("#000000")
text_layer = group("#000000", frame="#ffffff")

cells_drawn = 0
for name, (box, classes) in boxes.items():
    if "BLOCK" in classes or not box.overlaps(region):
        continue
    top.shapes(gate_layer if name in gates else cell_layer).insert(box)
    cells_drawn += 1
segments = 0
layers_used = set()
for name in joined:
    wires, vias = route_shapes(nets[name][1], name)
    for layer, shape in wires:
        if layer not in wire_layers:
            fail(f"{name}: wire on {layer}, which the picture has no colour for")
        top.shapes(wire_layers[layer]).insert(shape)
        layers_used.add(layer)
        segments += 1
    for _, point in vias:
        top.shapes(via_layer).insert(db.DBox(point.x - 0.04, point.y - 0.04, point.x + 0.04, point.y + 0.04))

# LEGEND under the region
legend = [(gate_layer, "spare gates taken by the change")] + \
         [(layer, f"{name} wire of the nets that join them") for name, layer in wire_layers.items()
          if name in layers_used] + \
         [(cell_layer, "other cells")]
swatch = 1.2
line_height = 2.0
for number, (layer, words) in enumerate(legend):
    x = region.left + (number % 2) * region.width() / 2
    y = region.bottom - line_height * (1 + number // 2)
    top.shapes(layer).insert(db.DBox(x, y, x + swatch, y + swatch))
    label = db.DText(words, db.DTrans(db.DVector(x + swatch + 0.6, y + 0.1)))
    label.size = 1.1
    label.font = 2
    top.shapes(text_layer).insert(label)

view_box = db.DBox(region.left - 1.0, region.bottom - line_height * (1 + (len(legend) + 1) // 2) - 1.0,
                   region.right + 1.0, region.top + 1.0)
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
print(f"PICTURE {picture} {width} x {height} px: {len(gates)} gates, {len(joined)} nets, {segments} wire segments, "
      f"{cells_drawn} cells in {region.width():.1f} x {region.height():.1f} um")
