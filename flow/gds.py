import os
import re
import sys
import time
from collections import Counter

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fill  # noqa: E402

# The SRAMs ship empty placeholder cells, as the platform's GDS_ALLOW_EMPTY says.
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?$")

started = time.time()
errors = []
lines = []


def note(text):
    lines.append(text)
    print(text, flush=True)


# ARGUMENTS
def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        sys.exit(f"gds.py: -rd {name}=... is missing")
    return value


def_file = argument("def_file")
top_name = argument("top")
tech_file = argument("tech_file")
layer_map = argument("layer_map")
lef_files = argument("lef_files").split()
gds_files = argument("gds_files").split()
seal_file = argument("seal_file")
out_file = argument("out_file")
report_file = argument("report_file")

# DEF CONTENTS
# Components, rows, via uses and wires, read from the DEF itself, so that the stream
# can be held to it afterwards.
via_names = set()
for path in lef_files:
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*via\s+(\S+)", line, re.I)
            if match:
                via_names.add(match.group(1))

components = {}
rows = set()
def_units = 1000
def_vias = Counter()
def_wires = Counter()
with open(def_file) as handle:
    section = None
    layer = None
    points = 0
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            def_units = int(words[3])
        if words[0] == "ROW" and section is None:
            rows.add(int(words[4]))
        if section == "VIAS" and words[0] == "-":
            via_names.add(words[1])
        elif section == "COMPONENTS" and words[0] == "-":
            if "UNPLACED" not in words:
                components[words[1].replace("\\", "")] = words[2]
        elif section in ("NETS", "SPECIALNETS"):
            # A routing statement is a wire once it has two points, or a patch (RECT).
            # A word after a point that is no keyword names a via.
            after_point = False
            skip = 0
            for index, word in enumerate(words):
                if skip:
                    skip -= 1
                    continue
                if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") or word == ";":
                    if layer and points >= 2:
                        def_wires[layer] += 1
                    layer, points = None, 0
                    if word != ";" and index + 1 < len(words):
                        layer = words[index + 1]
                        skip = 1
                elif word == "RECT" and layer:
                    def_wires[layer] += 1
                    points -= 1
                elif word == "(" and layer:
                    points += 1
                elif word == "MASK":
                    skip = 1
                elif after_point and layer and word not in ("(", "+", "VIRTUAL", "DO"):
                    count = 1
                    if index + 4 < len(words) and words[index + 1] == "DO":
                        count = int(words[index + 2]) * int(words[index + 4])
                    def_vias[word] += count
                after_point = word == ")"
unknown = set(def_vias) - via_names
if unknown:
    errors.append(f"the DEF uses vias that neither it nor a LEF defines: {sorted(unknown)[:5]}")

# MERGE
def is_def_cell(name):
    return name.startswith("VIA_") or name.endswith("_DEF_FILL")


tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
# LEF paths are made absolute here: relative ones would be taken from the DEF's
# folder, and a via whose LEF is not found is dropped with only a warning. Other LEFs
# lying beside the DEF, such as an abstract of the chip, are not read.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.abspath(layer_map)

layout = pya.Layout()
layout.read(def_file, options)
if not layout.has_cell(top_name):
    sys.exit(f"gds.py: {def_file} has no cell {top_name}")

# Cells from the LEF abstracts are emptied and marked as ghosts, so that each is
# filled from its GDS. A second GDS with a subcell of the same name (the SRAMs share
# theirs) gets it renamed rather than merged into the first. Vias and the DEF's own
# fill keep what the DEF reader made.
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not is_def_cell(cell.name):
        cell.clear()
        cell.ghost_cell = True

gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.RenameCell
for path in gds_files:
    layout.read(path, gds_options)

chip = pya.Layout()
chip.dbu = layout.dbu
top = chip.create_cell(top_name)
top.copy_tree(layout.cell(top_name))
layout = None
note(f"merged in {time.time() - started:.0f} s")

# CHECKS AGAINST THE DEF
for cell in chip.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.endswith("_DEF_FILL"):
        continue
    if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
        errors.append(f"cell {cell.name} has no layout")

placed = Counter()
gds_vias = Counter()
names = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        gds_vias[name[4:]] += instance.size()
    elif not name.endswith("_DEF_FILL"):
        placed[name] += instance.size()
        names.add(instance.property(1))

masters = Counter(components.values())
for master in sorted(set(masters) | set(placed)):
    if masters[master] != placed[master]:
        errors.append(f"{master}: {masters[master]} in the DEF, {placed[master]} in the GDS")
missing = set(components) - names
if missing:
    errors.append(f"{len(missing)} components have no instance, such as {sorted(missing)[:3]}")
for via in sorted(set(def_vias) | set(gds_vias)):
    if def_vias[via] != gds_vias[via]:
        errors.append(f"via {via}: {def_vias[via]} in the DEF, {gds_vias[via]} in the GDS")
for layer in sorted(def_wires):
    if layer not in fill.LAYERS:
        errors.append(f"the DEF routes on {layer}, which has no GDS layer here")
        continue
    index = chip.find_layer(*fill.LAYERS[layer])
    shapes = 0 if index is None else top.shapes(index).size()
    note(f"{layer} wires {def_wires[layer]} in the DEF, {shapes} shapes in the GDS")
    if shapes < def_wires[layer]:
        errors.append(f"{layer}: {def_wires[layer]} wires in the DEF, {shapes} shapes in the GDS")

note(f"components {len(components)}, instances {sum(placed.values())}")
note(f"via uses {sum(def_vias.values())} in the DEF, {sum(gds_vias.values())} in the GDS, {len(def_vias)} kinds")


def finish():
    for error in errors:
        note(f"ERROR {error}")
    note(f"run time {time.time() - started:.0f} s")
    with open(report_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(1 if errors else 0)


if errors:
    finish()

# SEAL RING
# Flattened into the top cell: the database has no cell for it.
seal = pya.Layout()
seal.read(seal_file)
seal_top = seal.top_cell()
seal_top.flatten(True)
if seal_top.bbox() != top.bbox():
    errors.append(f"the seal ring {seal_top.bbox()} does not match the die {top.bbox()}")
    finish()
top.copy_shapes(seal_top)
note(f"seal ring {seal_top.bbox()} from {seal_file}")

# FILL
# Metal1 fill steps with the rows.
row_ys = [round(y / def_units / chip.dbu) for y in sorted(rows)]
steps = [high - low for low, high in zip(row_ys, row_ys[1:])]
if not steps:
    errors.append(f"{def_file} has fewer than two rows")
    finish()
fill_lines, fill_errors = fill.fill_chip(chip, top, (row_ys[0], min(steps)))
for line in fill_lines:
    note(line)
errors += fill_errors

# WRITE
if not errors:
    save = pya.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    save.gds2_write_timestamps = False
    chip.write(out_file + ".tmp", save)
    os.replace(out_file + ".tmp", out_file)
    note(f"wrote {out_file}")
finish()
