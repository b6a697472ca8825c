# ----------------------------------------------------------------------------
# handoff_gds.py  Check that the top GDS holds the partition's layout
# ----------------------------------------------------------------------------
# Run as: klayout -b -r flow/scripts/handoff_gds.py -rd top_gds=TOP.gds
#   -rd top_def=TOP.def -rd block_gds=BLOCK.gds -rd block_def=BLOCK.def
#
# Seen to fail on build/sika_tg and build/tg_channel as they stood before
# the closing run, whose top still holds the first-pass partition (722.66 x
# 648.03 um of layout against 780.16 x 680.24 um), with "tg_channel in the
# top differs from the partition's GDS". On a top whose partition cell keeps
# only its pins, as made by tests/cases/handoff_gds_abstract.py, it fails
# with "tg_channel in the top places no standard cell".
import re
import sys
from collections import Counter

import pya

VIA_PREFIX = "VIA_"
CELL_PREFIX = "sky130_fd_sc_hd__"

# DEF orientation as KLayout's rotation code and mirror flag
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True),
}

faults = []


# KLayout's batch mode exits 0 on sys.exit with a message, so the message
# is printed and the exit code given as a number.
def stop(message):
    print(message, file=sys.stderr)
    sys.exit(1)


def fail(message):
    faults.append(message)
    print(f"handoff_gds: FAIL {message}")


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------
# Design name, die and components in GDS units. Every component line must
# parse.
def read_def(path, dbu):
    design = None
    die = None
    scale = None
    components = []
    declared = None
    section = False
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as handle:
        for line in handle:
            if section:
                if line.startswith("END COMPONENTS"):
                    section = False
                elif line.lstrip().startswith("-"):
                    match = pattern.match(line)
                    if not match:
                        stop(f"handoff_gds: {path}: unparsed component line: {line.strip()}")
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
                continue
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                scale = 1.0 / int(line.split()[3]) / dbu
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                section = True
    if design is None or scale is None or die is None or declared is None:
        stop(f"handoff_gds: {path} has no DESIGN, UNITS, DIEAREA or COMPONENTS")
    if declared != len(components):
        stop(f"handoff_gds: {path} declares {declared} components, {len(components)} read")
    die = pya.Box(*(round(value * scale) for value in die[:4]))
    components = [(name, master, round(x * scale), round(y * scale), orient)
                  for name, master, x, y, orient in components]
    return design, die, components


# ----------------------------------------------------------------------------
# Layout helpers
# ----------------------------------------------------------------------------
def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


# Placements of every cell below a root, counted through arrays
def placements(layout, root):
    counts = Counter({root.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = counts[index]
        if not count:
            continue
        for inst in layout.cell(index).each_inst():
            counts[inst.cell_index] += count * inst.size()
    del counts[root.cell_index()]
    return counts


# Child placements by name, the via cells under the partition's own names
def signature(layout, root, prefix):
    named = Counter()
    for index, count in placements(layout, root).items():
        name = layout.cell(index).name
        if prefix and name.startswith(prefix + VIA_PREFIX):
            name = name[len(prefix):]
        named[name] += count
    return named


def own_shapes(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


def empty_cells(layout, root):
    empty = []
    for index in list(placements(layout, root)) + [root.cell_index()]:
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            empty.append(cell.name)
    return empty


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
top_gds, top_def, block_gds, block_def = (globals().get(name) for name in
                                          ("top_gds", "top_def", "block_gds", "block_def"))
if None in (top_gds, top_def, block_gds, block_def):
    stop("handoff_gds: give -rd top_gds=, top_def=, block_gds= and block_def=")

top = load(top_gds)
block = load(block_gds)

top_name, _, top_components = read_def(top_def, top.dbu)
block_name, block_die, block_components = read_def(block_def, top.dbu)

# ----------------------------------------------------------------------------
# Top cells
# ----------------------------------------------------------------------------
tops = [cell.name for cell in top.top_cells()]
if tops != [top_name]:
    stop(f"handoff_gds: {top_gds} has {len(tops)} top cells ({', '.join(tops[:3])}), {top_name} expected")
blocks = [cell.name for cell in block.top_cells()]
if blocks != [block_name]:
    stop(f"handoff_gds: {block_gds} has {len(blocks)} top cells ({', '.join(blocks[:3])}), {block_name} expected")
top_cell = top.cell(top_name)
block_cell = block.cell(block_name)
merged = top.cell(block_name)
if merged is None:
    stop(f"handoff_gds: {top_gds} holds no cell {block_name}")

# ----------------------------------------------------------------------------
# Partition instances at their DEF places
# ----------------------------------------------------------------------------
expected = {}
for name, master, x, y, orient in top_components:
    if master == block_name:
        expected[(x, y)] = (name, orient)
if not expected:
    fail(f"{top_def} places no {block_name}")

found = {}
for inst in top_cell.each_inst():
    if inst.cell_index != merged.cell_index():
        continue
    if inst.is_regular_array():
        fail(f"{block_name} is placed as an array")
        continue
    box = block_die.transformed(inst.trans)
    found[(box.left, box.bottom)] = (inst.trans.rot, inst.trans.is_mirror())

for place, (name, orient) in sorted(expected.items(), key=lambda item: item[1][0]):
    if place not in found:
        fail(f"{name} at {place[0] * top.dbu:.3f}, {place[1] * top.dbu:.3f} um has no {block_name} in the GDS")
    elif found[place] != ORIENTATIONS.get(orient):
        fail(f"{name} is placed {orient} in the DEF and otherwise in the GDS")
for place in found:
    if place not in expected:
        fail(f"{block_name} at {place[0] * top.dbu:.3f}, {place[1] * top.dbu:.3f} um is not in {top_def}")
print(f"handoff_gds: {len(found)} {block_name} instances in {top_name}, {len(expected)} in the DEF")

# ----------------------------------------------------------------------------
# Partition layout, not an abstract
# ----------------------------------------------------------------------------
merged_children = signature(top, merged, block_name + "_")
block_children = signature(block, block_cell, None)
merged_cells = sum(count for name, count in merged_children.items() if name.startswith(CELL_PREFIX))
block_cells = sum(count for name, count in block_children.items() if name.startswith(CELL_PREFIX))
print(f"handoff_gds: {merged_cells} standard cells under {block_name} in the top, "
      f"{block_cells} in its GDS, {len(block_components)} components in its DEF")

if merged_cells == 0:
    fail(f"{block_name} in the top places no standard cell")
if block_cells != len(block_components):
    fail(f"{block_gds} places {block_cells} standard cells for {len(block_components)} components")

differences = []
if merged.bbox() != block_cell.bbox():
    differences.append(f"bounding box {merged.dbbox()} um against {block_cell.dbbox()} um")
moved = sorted(name for name in set(merged_children) | set(block_children)
               if merged_children[name] != block_children[name])
if moved:
    differences.append(f"{len(moved)} child cells placed other than in the partition's GDS, "
                       f"for example {', '.join(moved[:3])}")
if own_shapes(top, merged) != own_shapes(block, block_cell):
    differences.append("its own shapes differ")
if differences:
    fail(f"{block_name} in the top differs from the partition's GDS: {'; '.join(differences)}")

empty = empty_cells(top, top_cell)
if empty:
    fail(f"{len(empty)} cells in {top_name} have no layout, for example {', '.join(empty[:5])}")

if faults:
    stop(f"handoff_gds: {len(faults)} faults in {top_gds}")
print(f"handoff_gds: {top_gds} holds the layout of {block_gds}")
