import re
import sys
import time

import klayout.db as db


# SETTINGS
# KLayout turns each -rd name=value into a global. A plain Python run takes name=value arguments instead.
def setting(name):
    if name in globals():
        return str(globals()[name])
    for word in sys.argv[1:]:
        key, _, value = word.partition("=")
        if key == name:
            return value
    finish([f"no setting {name}"])


def finish(problems):
    for problem in problems[:40]:
        print(f"FAIL {problem}")
    if len(problems) > 40:
        print(f"FAIL and {len(problems) - 40} more")
    print(f"VIEW GDS CHECK {'FAIL' if problems else 'PASS'}: {len(problems)} problems")
    sys.exit(1 if problems else 0)


gds_file = setting("gds")
lef_file = setting("lef")
top_name = setting("top")
started = time.time()


# ABSTRACT
# Only the statements that place the macro and its pins are read. Any other statement inside a pin's
# PORT, such as a polygon or a via, is reported, so that no geometry goes unchecked.
def read_abstract(path):
    with open(path) as stream:
        lines = [line.split("#")[0].strip() for line in stream]
    macro = None
    pins = {}
    problems = []
    pin = None
    in_port = False
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.rstrip(";").split()
        if not words:
            continue
        if macro is None:
            if words[0] == "MACRO":
                macro = {"name": words[1], "origin": (0.0, 0.0), "foreign": None, "size": None}
            continue
        if pin is None:
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "FOREIGN":
                macro["foreign"] = (words[1], tuple(float(word) for word in words[2:4]) or (0.0, 0.0))
            elif words[0] == "PIN":
                pin = words[1]
                pins.setdefault(pin, [])
            elif words == ["END", macro["name"]]:
                break
            continue
        if words == ["END", pin]:
            pin = None
        elif words[0] == "PORT":
            in_port = True
        elif in_port and words == ["END"]:
            in_port = False
            layer = None
        elif in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_port and words[0] == "RECT" and layer:
            numbers = words[3:] if words[1] == "MASK" else words[1:]
            pins[pin].append((layer, tuple(float(word) for word in numbers[:4])))
        elif in_port:
            problems.append(f"LEF line {number} in pin {pin} is not read by this check: {line}")
    if macro is None:
        problems.append(f"{path} holds no MACRO")
    elif macro["size"] is None:
        problems.append(f"macro {macro['name']} has no SIZE")
    return macro, pins, problems


macro, lef_pins, problems = read_abstract(lef_file)
if problems:
    finish(problems)

# LAYER MAP
# Pin and label layers of the LEF/DEF map
technology = db.Technology()
technology.load(setting("lyt"))
options = technology.load_layout_options
config = options.lefdef_config
layer_map = config.layer_map
gds_layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"^(\S+) : (\d+)/(\d+)$", layer_map.to_string(), re.M)}
if not gds_layers:
    finish([f"no layers read from the LEF/DEF map of {setting('lyt')}"])

# LAYOUT
layout = db.Layout()
layout.read(gds_file)
dbu = layout.dbu
tops = [cell.name for cell in layout.top_cells()]


def to_dbu(value):
    return round(value / dbu)


if tops != [top_name] or macro["name"] != top_name:
    problems.append(f"top cells {tops}, LEF macro {macro['name']}, expected {top_name} alone")
if macro["foreign"] and (macro["foreign"][0] != top_name or any(macro["foreign"][1])):
    problems.append(f"LEF FOREIGN {macro['foreign'][0]} at {macro['foreign'][1]}, expected {top_name} at 0 0")
if any(macro["origin"]):
    problems.append(f"LEF ORIGIN {macro['origin']}, expected 0 0")
if problems:
    finish(problems)

top = layout.cell(top_name)
width, height = macro["size"]
expected = db.Box(0, 0, to_dbu(width), to_dbu(height))
box = top.bbox()
print(f"VIEW GDS top cell {top_name}: bounding box {box.to_dtype(dbu)} um, LEF SIZE {width} BY {height} at 0 0")
if box != expected:
    problems.append(f"bounding box {box.to_dtype(dbu)} differs from the LEF outline {expected.to_dtype(dbu)}")

# PINS
# Each LEF rectangle must be a pin shape of the same box, named by its net property where the shape has
# one, and each pin must carry its label inside one of its shapes on every layer it uses.
gds_pins = set()
shapes_by_layer = {}
for name, (layer, datatype) in gds_layers.items():
    index = layout.find_layer(layer, datatype)
    if index is None:
        continue
    if name.endswith(".PIN"):
        found = {}
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon():
                net = shape.property(1)
                found.setdefault(shape.bbox(), set()).add(None if net is None else str(net))
                if net is not None:
                    gds_pins.add(str(net))
        shapes_by_layer[name] = found
    elif name.endswith(".LABEL"):
        found = {}
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            found.setdefault(text.string, []).append(db.Point(text.x, text.y))
            gds_pins.add(text.string)
        shapes_by_layer[name] = found

rectangles = 0
for pin, rectangles_of_pin in sorted(lef_pins.items()):
    if not rectangles_of_pin:
        problems.append(f"pin {pin} has no rectangle in the LEF")
    for layer in sorted({layer for layer, _ in rectangles_of_pin}):
        if f"{layer}.PIN" not in gds_layers or f"{layer}.LABEL" not in gds_layers:
            problems.append(f"pin {pin}: layer {layer} has no pin or label layer in the technology's map")
            continue
        boxes = [db.Box(*(to_dbu(value) for value in rectangle))
                 for rectangle_layer, rectangle in rectangles_of_pin if rectangle_layer == layer]
        pin_shapes = shapes_by_layer.get(f"{layer}.PIN", {})
        for rectangle in boxes:
            rectangles += 1
            names = pin_shapes.get(rectangle)
            where = f"{layer} {rectangle.to_dtype(dbu)}"
            if names is None:
                problems.append(f"pin {pin}: LEF rectangle {where} has no pin shape in the GDS")
            elif names - {None, pin}:
                problems.append(f"pin {pin}: the pin shape at {where} is named {', '.join(sorted(names - {None}))}")
        labels = shapes_by_layer.get(f"{layer}.LABEL", {}).get(pin, [])
        if not any(rectangle.contains(point) for rectangle in boxes for point in labels):
            problems.append(f"pin {pin}: no label {pin} on {layer} inside its LEF rectangles")

for name in sorted(gds_pins - set(lef_pins)):
    problems.append(f"the GDS has pin shapes or labels of {name}, which the LEF does not have")

# PARENT'S BANDS
# The abstract must leave the parent's vertical bus bands open on their layer and cover the rest of it.
band_words = setting("bands").split()
band_layer = band_words[0]
band_share = float(band_words[1])
band_edges = [((centre - band_share / 2) * width, (centre + band_share / 2) * width)
              for centre in (float(word) for word in band_words[2:])]
obstructions = []
with open(lef_file) as stream:
    in_obstruction = False
    obstruction_layer = None
    for line in stream:
        words = line.split("#")[0].strip().rstrip(";").split()
        if words[:1] == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words[:1] == ["END"]:
            in_obstruction = False
        elif in_obstruction and words[:1] == ["LAYER"]:
            obstruction_layer = words[1]
        elif in_obstruction and words[:1] == ["RECT"] and obstruction_layer == band_layer:
            obstructions.append(tuple(float(word) for word in words[1:5]))
if not obstructions:
    problems.append(f"the LEF has no {band_layer} obstruction")
open_bands = 0
for left, right in band_edges:
    covering = [box for box in obstructions if min(box[2], right) - max(box[0], left) > 0.001]
    for x1, y1, x2, y2 in covering:
        problems.append(f"{band_layer} obstruction ({x1:g},{y1:g};{x2:g},{y2:g}) covers the band {left:.3f} to {right:.3f} um")
    open_bands += not covering
covered = sum(x2 - x1 for x1, _, x2, _ in obstructions)
print(f"VIEW GDS {open_bands} of {len(band_edges)} {band_layer} bands open in the LEF, its {band_layer} obstruction "
      f"covering {covered:.3f} of {width:g} um")

print(f"VIEW GDS {len(lef_pins)} LEF pins with {rectangles} rectangles against the GDS pin shapes and labels, "
      f"in {time.time() - started:.1f} s")
finish(problems)
