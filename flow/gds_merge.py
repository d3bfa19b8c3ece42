import collections
import os
import re
import sys
import time

import klayout.db as db


# SETTINGS
# Under KLayout each -rd name=value is a global of this script. Under a plain Python the same words come
# as arguments.
def setting(name):
    if name in globals():
        return str(globals()[name])
    for word in sys.argv[1:]:
        key, _, value = word.partition("=")
        if key == name:
            return value
    sys.exit(f"GDS FAIL: no setting {name}")


def paths(name):
    return [os.path.abspath(path) for path in setting(name).split()]


def fail(problems):
    for problem in problems[:20]:
        print(f"GDS FAIL: {problem}")
    if len(problems) > 20:
        print(f"GDS FAIL: and {len(problems) - 20} more")
    sys.exit(1)


def section(text, name):
    begin = text.find(f"\n{name} ")
    return (begin, text.find(f"\nEND {name}", begin)) if begin >= 0 else (0, 0)


def_file = setting("def")
gds_file = setting("gds")
top_name = setting("top")
lef_files = paths("lefs")
black_boxes = set(setting("black_boxes").split())
started = time.time()

# LEF MACROS AND VIAS
lef_macros = set()
via_names = set()
for lef in lef_files:
    with open(lef) as stream:
        text = stream.read()
    lef_macros |= set(re.findall(r"^MACRO\s+(\S+)", text, re.M))
    via_names |= set(re.findall(r"^VIA\s+(\S+)", text, re.M))

# DEF COMPONENTS AND VIAS
# Each via name that follows a routing point is one placement, or DO x BY y of them. The reader drops a
# via whose definition it does not find with a warning only, so the count is held against the layout.
with open(def_file) as stream:
    text = stream.read()

components = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", text[slice(*section(text, "COMPONENTS"))], re.M))
via_names |= set(re.findall(r"^\s*-\s+(\S+)", text[slice(*section(text, "VIAS"))], re.M))

via_placements = collections.Counter()
undefined = collections.Counter()
via_pattern = re.compile(r"\)\s+(?:MASK\s+\d+\s+)?([^\s()+;]+)(?:\s+F?[NSEW]\b)?(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
for name in ("SPECIALNETS", "NETS"):
    for via, columns, rows in via_pattern.findall(text, *section(text, name)):
        if via in {"NEW", "RECT", "VIRTUAL"}:
            continue
        count = int(columns) * int(rows) if columns else 1
        if via in via_names:
            via_placements[via] += count
        else:
            undefined[via] += count
del text

if undefined:
    fail([f"via {via} is placed {count} times in the DEF and defined nowhere" for via, count in undefined.items()])

# CELL LIBRARIES
libraries = []
library_cells = set()
for path in paths("cell_gds"):
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    library_cells |= {cell.name for cell in library.each_cell()}

problems = [f"black box {name} has a layout in the cell GDS" for name in sorted(black_boxes & library_cells)]
for master, count in sorted(components.items()):
    if master not in library_cells | black_boxes:
        problems.append(f"{master} ({count} placed) has neither a GDS layout nor black-box status")
    if master not in lef_macros:
        problems.append(f"{master} ({count} placed) has no LEF macro")
if problems:
    fail(problems)

# READ THE DEF
# The technology's LEF paths count from the DEF's folder, so a DEF read from elsewhere loses its vias.
# The flow's own LEFs replace them, with absolute paths. Cells come from the cell GDS, never from LEF
# geometry, so a black box stays an empty cell.
technology = db.Technology()
technology.load(setting("lyt"))
options = technology.load_layout_options
config = options.lefdef_config
mapped = set(re.findall(r":\s*(\d+/\d+)", config.layer_map.to_string()))
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = libraries
config.produce_placement_blockages = False  # guides for the placer, not mask shapes
config.produce_regions = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
if not layout.has_cell(top_name):
    fail([f"the DEF holds no design {top_name}; its top cells are {[cell.name for cell in layout.top_cells()]}"])
top = layout.cell(top_name)
read_seconds = time.time() - started

# CELLS
placed = collections.Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += instance.cell_inst.size()

problems = []
for master, count in sorted(components.items()):
    cell = layout.cell(master)
    if placed[master] != count:
        problems.append(f"{master}: {count} in the DEF, {placed[master]} in the layout")
    elif master in black_boxes and not cell.bbox().empty():
        problems.append(f"black box {master} came in with shapes")
    elif master not in black_boxes and (cell.is_ghost_cell() or cell.bbox().empty()):
        problems.append(f"{master} has no shapes in the layout")

# VIAS
# The reader puts a shape on a layer that the map does not name on a number of its own, and warns of none.
via_cells = {f"VIA_{via}": count for via, count in via_placements.items()}
for name, count in sorted(via_cells.items()):
    if placed[name] != count:
        problems.append(f"{name}: {count} in the DEF, {placed[name]} in the layout")
        continue
    cell = layout.cell(name)
    drawn = {layout.get_info(index).name for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
    cuts = sorted(int(layer[1:]) for layer in drawn if re.fullmatch(r"V\d", layer))
    needed = {f"V{cuts[0]}", f"M{cuts[0]}", "Pad" if cuts[0] == 9 else f"M{cuts[0] + 1}"} if len(cuts) == 1 else {"one cut layer"}
    if not needed <= drawn:
        problems.append(f"{name} draws {', '.join(sorted(drawn)) or 'nothing'}, short of {', '.join(sorted(needed - drawn))}")

problems += [f"the layout places {name}, which is neither a DEF component nor a DEF via"
             for name in sorted(set(placed) - set(components) - set(via_cells))]

# LAYERS
holders = [top] + [layout.cell(name) for name in via_cells if layout.has_cell(name)]
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if f"{info.layer}/{info.datatype}" not in mapped and any(not cell.shapes(index).is_empty() for cell in holders):
        problems.append(f"shapes on {info.name or info}, which the platform's layer map does not name")
if problems:
    fail(problems)

# WRITE
# Without time stamps the same DEF gives the same file.
for name in black_boxes & set(components):
    layout.cell(name).ghost_cell = False  # written as an empty structure, not an undefined reference

save = technology.save_layout_options
save.format = "GDS2"
save.gds2_write_timestamps = False
save.write_context_info = False
top.write(gds_file + ".part", save)
os.replace(gds_file + ".part", gds_file)

boxes = sorted(black_boxes & set(components))
print(f"GDS cells {sum(components.values())} instances of {len(components)} masters, "
      f"{sum(components[name] for name in boxes)} of them black boxes ({', '.join(boxes) or 'none'})")
print(f"GDS vias {sum(via_placements.values())} placements of {len(via_placements)} vias, all in the layout")
print(f"GDS wrote {gds_file} in {time.time() - started:.1f} s (DEF read in {read_seconds:.1f} s)")
