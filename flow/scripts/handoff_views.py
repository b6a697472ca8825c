#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_views.py  Check a level's hand-off LEF and timing views
# ----------------------------------------------------------------------------
# Usage: handoff_views.py DEF LEF LIB...
#
# Seen to fail on the partition's ff view as written by
# tests/cases/handoff_two_corners.tcl, given with the hand-off ss and tt
# views, with "ff_n40C_1v95: 71 clock-to-output arcs no faster than
# tt_025C_1v80, for example chan_busy rise 4.014 ns against 2.160 ns".
import re
import sys

# Slowest first
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

ARC = re.compile(r'timing\(\) \{\s*related_pin : "([^"]+)";\s*timing_type : (rising_edge|falling_edge);'
                 r'\s*cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([-0-9.eE+]+)')

faults = []


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"handoff_views: {error}")


# Design, die in um and every pin name, supplies included
def read_def(path):
    text = read(path)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (design and units and die and section):
        sys.exit(f"handoff_views: {path} lacks DESIGN, UNITS, a rectangular DIEAREA or PINS")
    pins = re.findall(r"^\s*- (\S+) ", section.group(2), re.M)
    if len(pins) != int(section.group(1)):
        sys.exit(f"handoff_views: {path} declares {section.group(1)} pins, {len(pins)} read")
    x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in die.groups())
    return design.group(1), (round(x1 - x0, 3), round(y1 - y0, 3)), set(pins)


def compare(kind, found, expected):
    if found != expected:
        missing = sorted(expected - found)
        extra = sorted(found - expected)
        faults.append(f"{kind}: {len(missing)} ports missing ({', '.join(missing[:3])}), "
                      f"{len(extra)} unknown ({', '.join(extra[:3])})")


def check_lef(path, design, size, pins):
    text = read(path)
    outline = re.search(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M | re.S)
    if not outline or outline.group(1) != design:
        faults.append(f"{path}: no macro {design} with a size")
        return
    found = (round(float(outline.group(2)), 3), round(float(outline.group(3)), 3))
    if found != size:
        faults.append(f"{path}: {found[0]} x {found[1]} um for a die of {size[0]} x {size[1]} um")
    compare(path, set(re.findall(r"^\s*PIN (\S+)\s*$", text, re.M)), pins)
    print(f"handoff_views: {path}, {found[0]} x {found[1]} um, {len(pins)} pins")


# Clock-to-output delay at the smallest load, by pin, clock and edge
def check_lib(path, design, pins):
    text = read(path)
    library = re.search(r'^library \((\S+)\)', text, re.M)
    corner = library.group(1)[len(design) + 1:] if library else ""
    if not library or not library.group(1).startswith(design + "_") or corner not in CORNERS:
        faults.append(f"{path}: library is not named {design}_CORNER for a hand-off corner")
        return None, {}
    if not re.search(rf'^\s*cell \("{design}"\)', text, re.M):
        faults.append(f"{path}: no cell {design}")
    compare(path, set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M)), pins)

    arcs = {}
    for block in re.split(r'\n\s*pin\("', text)[1:]:
        name = block.split('"', 1)[0]
        for clock, kind, value in ARC.findall(block):
            arcs[(name, clock, "rise" if kind == "rising_edge" else "fall")] = float(value)
    written = len(re.findall(r"timing_type : (?:rising_edge|falling_edge);", text))
    if written != len(arcs) or not arcs:
        faults.append(f"{path}: {len(arcs)} clock-to-output arcs read of {written}")
    print(f"handoff_views: {path}, {corner}, {len(arcs)} clock-to-output arcs")
    return corner, arcs


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: handoff_views.py DEF LEF LIB...")
    design, size, pins = read_def(sys.argv[1])
    check_lef(sys.argv[2], design, size, pins)

    views = {}
    for path in sys.argv[3:]:
        corner, arcs = check_lib(path, design, pins)
        if corner in views:
            faults.append(f"{path}: a second {corner} view")
        elif corner:
            views[corner] = arcs

    # Each faster corner is faster on every arc, which a view written in a
    # session with a slower corner loaded is not
    present = [corner for corner in CORNERS if corner in views]
    for slow, fast in zip(present, present[1:]):
        if set(views[slow]) != set(views[fast]):
            faults.append(f"{fast}: arcs differ from those of {slow}")
            continue
        late = [arc for arc in views[fast] if not views[fast][arc] < views[slow][arc]]
        if late:
            pin, _, edge = late[0]
            faults.append(f"{fast}: {len(late)} clock-to-output arcs no faster than {slow}, for example "
                          f"{pin} {edge} {views[fast][late[0]]:.3f} ns against {views[slow][late[0]]:.3f} ns")

    for fault in faults:
        print(f"handoff_views: FAIL {fault}")
    if faults:
        sys.exit(f"handoff_views: {len(faults)} faults in the views of {design}")
    print(f"handoff_views: {design} views agree with {sys.argv[1]}")


if __name__ == "__main__":
    main()
