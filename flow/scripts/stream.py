# ----------------------------------------------------------------------------
# stream.py  GDS of the final layout, merged with the cells' layout
# ----------------------------------------------------------------------------
import os
import re
import sys

import pya

# KLayout's batch mode exits 0 on sys.exit with a message, so a fault is
# printed and the exit code given.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)

env = os.environ
top_name = env["LEVEL"]
build = env["BUILD"]
def_file = os.path.join(build, "7_final.def")
gds_file = os.path.join(build, "7_final.gds")
lef_files = [env["TECH_LEF"], env["CELL_LEF"]] + env.get("MACRO_LEFS", "").split()
cell_gds = [env["CELL_GDS"]] + env.get("MACRO_GDS", "").split()

# ----------------------------------------------------------------------------
# sky130 layers
# ----------------------------------------------------------------------------
# GDS layer of each routing layer and cut, with the kit's datatypes for
# drawing, pin and label shapes
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
CUTS = {"mcon": 67, "via": 68, "via2": 69, "via3": 70, "via4": 71}
DRAWING, PIN, LABEL, CUT = 20, 16, 5, 44

mapping = []
for name, layer in METALS.items():
    mapping += [f"{name}.drawing : {layer}/{DRAWING}",
                f"{name}.pin : {layer}/{PIN}",
                f"{name}.label : {layer}/{LABEL}"]
for name, layer in CUTS.items():
    mapping.append(f"{name}.drawing : {layer}/{CUT}")

# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------
# LEF files are given with absolute paths, so nothing depends on the
# folder that the DEF lies in.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.dbu = 0.001
config.layer_map = pya.LayerMap.from_string("\n".join(mapping))
config.create_other_layers = False

config.produce_routing = True
config.routing_suffix = ".drawing"
config.produce_special_routing = True
config.special_routing_suffix = ".drawing"
config.produce_via_geometry = True
config.via_geometry_suffix = ".drawing"
config.via_cellname_prefix = "VIA_"
config.produce_pins = True
config.pins_suffix = ".pin"
config.produce_lef_pins = True
config.lef_pins_suffix = ".pin"
config.produce_labels = True
config.labels_suffix = ".label"
config.produce_lef_labels = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_fills = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"stream: {def_file} has no cell {top_name}")

# Cell abstracts give way to the cells' own layout
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# A hardened level's GDS has via cells named as this level's are, but not
# necessarily drawn alike: they are read under its own prefix.
for path in cell_gds:
    macro = pya.Layout()
    macro.read(path)
    tops = [cell.name for cell in macro.top_cells()]
    for cell in macro.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = f"{tops[0]}_{cell.name}"

    # Reading adds to cells of the same name, so cells whose layout is in
    # already (the kit's, inside a hardened level) are emptied first
    for cell in macro.each_cell():
        if cell.name in tops:
            continue
        existing = layout.cell(cell.name)
        if existing is not None and not existing.is_empty():
            cell.clear()
    staged = os.path.join(build, "7_stream_macro.gds")
    macro.write(staged)
    layout.read(staged)
    os.remove(staged)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)
result_top = result.cell(top_name)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
faults = []
with open(def_file) as handle:
    text = handle.read()
components = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
pins = int(re.search(r"^PINS (\d+) ;", text, re.M).group(1))

empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
if empty:
    faults.append(f"{len(empty)} cells have no layout, for example {', '.join(empty[:5])}")

instances = sum(1 for inst in result_top.each_inst() if not inst.cell.name.startswith("VIA_"))
if instances != components:
    faults.append(f"{instances} cell instances for {components} components in the DEF")

# Cuts of the routing, outside the cells
cell_indices = list({inst.cell_index for inst in result_top.each_inst() if not inst.cell.name.startswith("VIA_")})
for name, layer in CUTS.items():
    if name == "via4":
        continue
    index = result.find_layer(layer, CUT)
    count = 0
    if index is not None:
        shapes = result_top.begin_shapes_rec(index)
        shapes.unselect_cells(cell_indices)
        while not shapes.at_end():
            count += 1
            shapes.next()
    print(f"stream: {count} {name} cuts in the routing")
    if not count:
        faults.append(f"the routing has no {name} cuts")

labels = 0
for layer in METALS.values():
    index = result.find_layer(layer, LABEL)
    if index is not None:
        labels += sum(1 for shape in result_top.shapes(index).each() if shape.is_text())
print(f"stream: {instances} instances, {labels} port labels for {pins} pins")
if labels < pins:
    faults.append(f"{labels} port labels for {pins} pins")

if faults:
    fail("stream: " + "; ".join(faults))

# No write time in the library and structure headers, so that a rebuild
# from the same database gives the same bytes
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(gds_file, save)
print(f"stream: wrote {gds_file}")
