#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_order.py  Pin orders of the top's edges for its neighbours
# ----------------------------------------------------------------------------
# Usage: pin_order.py DEF [DIR]
# Without DIR the rules are checked and nothing is written.
#
# Seen to fail on tests/cases/pin_order_swapped.def, whose fail_in[1] and
# fail_in[2] trade places, with "south: fail_in[2] lies west of fail_in[1]".
import os
import re
import sys
import textwrap
from collections import defaultdict

SCRIPT = "flow/scripts/pin_order.py"

# DEF orientation as a function of a pin shape's corner
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Pin:
    def __init__(self, name, direction, layer, box):
        self.name = name
        self.direction = direction
        self.layer = layer
        self.box = box
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        self.bus, self.bit = (match.group(1), int(match.group(2))) if match else (name, None)

    @property
    def x(self):
        return (self.box[0] + self.box[2]) / 2

    @property
    def y(self):
        return (self.box[1] + self.box[3]) / 2


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------
# Signal pins with one port, one shape and a placement each. Supply pins are
# skipped, and any statement that does not read so stops the script.
def read_def(path):
    with open(path) as handle:
        text = handle.read()

    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (design and units and die and section):
        sys.exit(f"pin_order: {path} lacks DESIGN, UNITS, a rectangular DIEAREA or PINS")
    scale = int(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())

    statements = [item.strip() for item in section.group(2).split(";") if item.strip()]
    if len(statements) != int(section.group(1)):
        sys.exit(f"pin_order: {path} declares {section.group(1)} pins, {len(statements)} read")

    pins = {}
    for statement in statements:
        words = " ".join(statement.split())
        name = re.match(r"- (\S+) ", words)
        if not name:
            sys.exit(f"pin_order: unparsed pin statement: {words[:80]}")
        name = name.group(1)
        if "+ SPECIAL" in words or re.search(r"\+ USE (POWER|GROUND)", words):
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", words)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", words)
        places = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", words)
        if not direction or len(layers) != 1 or len(places) != 1 or words.count("+ PORT") > 1:
            sys.exit(f"pin_order: {name} is not one placed shape: {words[:120]}")
        layer, *corners = layers[0]
        x, y, orient = places[0]
        if orient not in ORIENTATIONS:
            sys.exit(f"pin_order: {name} has orientation {orient}")
        turn = ORIENTATIONS[orient]
        x0, y0 = turn(int(corners[0]), int(corners[1]))
        x1, y1 = turn(int(corners[2]), int(corners[3]))
        box = (min(x0, x1) + int(x), min(y0, y1) + int(y), max(x0, x1) + int(x), max(y0, y1) + int(y))
        pins[name] = Pin(name, direction.group(1), layer, tuple(value / scale for value in box))
    return design.group(1), die, pins


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def side(pin, die):
    touches = [name for name, hit in (
        ("west", pin.box[0] == die[0]), ("east", pin.box[2] == die[2]),
        ("south", pin.box[1] == die[1]), ("north", pin.box[3] == die[3])) if hit]
    return touches[0] if len(touches) == 1 else "+".join(touches) or "inside"


def bus_bits(pins, bus, faults):
    members = sorted((pin for pin in pins.values() if pin.bus == bus), key=lambda pin: pin.bit or 0)
    if not members:
        faults.append(f"no {bus} pins")
    elif [pin.bit for pin in members] != list(range(len(members))):
        faults.append(f"{bus} is not a bus of bits 0 to {len(members) - 1}")
    return members


def on_side(members, edge, die, faults):
    for pin in members:
        found = side(pin, die)
        if found != edge:
            faults.append(f"{edge}: {pin.name} lies on the {found} edge")


# Vernier pins from south to north, each as fire, type bits and fine bits
def east_rule(pins, die, faults):
    fire = bus_bits(pins, "edge_fire", faults)
    kinds = bus_bits(pins, "edge_type", faults)
    fine = bus_bits(pins, "edge_fine", faults)
    if not fire or len(kinds) % len(fire) or len(fine) % len(fire):
        faults.append(f"east: {len(fire)} edge_fire, {len(kinds)} edge_type and {len(fine)} edge_fine "
                      "pins do not share out evenly")
        return [], 0, 0
    type_bits = len(kinds) // len(fire)
    fine_bits = len(fine) // len(fire)
    order = []
    for vernier in range(len(fire)):
        order.append((vernier, "fire", fire[vernier]))
        for bit in range(type_bits):
            order.append((vernier, f"type {bit}", kinds[vernier * type_bits + bit]))
        for bit in range(fine_bits):
            order.append((vernier, f"fine {bit}", fine[vernier * fine_bits + bit]))
    members = [pin for _, _, pin in order]
    on_side(members, "east", die, faults)
    for lower, upper in zip(members, members[1:]):
        if not lower.y < upper.y:
            faults.append(f"east: {upper.name} lies south of {lower.name}")
    return order, type_bits, fine_bits


# Fail bus in ascending bit order from west to east
def fail_rule(pins, bus, edge, die, faults):
    members = bus_bits(pins, bus, faults)
    on_side(members, edge, die, faults)
    for lower, upper in zip(members, members[1:]):
        if not lower.x < upper.x:
            faults.append(f"{edge}: {upper.name} lies west of {lower.name}")
    return members


WEST_GROUPS = [
    ("vector interface", lambda name: name.startswith("vec_")),
    ("APB", lambda name: name.startswith("apb_") or name in ("pclk", "presetn")),
    ("clock, reset and scan", lambda name: name in ("clk", "rst_n") or name.startswith("scan_")),
]


# Every other port on the west edge, no two pins on one spot of a layer
def west_rule(pins, die, taken, faults):
    groups = defaultdict(list)
    for pin in pins.values():
        if pin.name in taken:
            continue
        group = next((label for label, test in WEST_GROUPS if test(pin.bus)), None)
        if group is None:
            faults.append(f"{pin.name} belongs to no edge's pin order")
            continue
        groups[group].append(pin)
    members = [pin for group in groups.values() for pin in group]
    on_side(members, "west", die, faults)
    spots = defaultdict(list)
    for pin in members:
        spots[(pin.layer, pin.y)].append(pin.name)
    for names in spots.values():
        if len(names) > 1:
            faults.append(f"west: {' and '.join(sorted(names))} share one spot")
    return groups


# ----------------------------------------------------------------------------
# Pin order files
# ----------------------------------------------------------------------------
def header(design, source, die, edge, rule, columns):
    lines = [f"# Generated by {SCRIPT} from {source}. Do not edit.",
             f"# {design}, {edge} edge, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
             "x and y at the pin centre in um."]
    lines.append("# The script checks the following rule and writes nothing when it is broken.")
    lines += ["# " + line for line in textwrap.wrap(rule, 76)]
    return lines + ["#", "#" + columns[1:]]


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_order: wrote {path}")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: pin_order.py DEF [DIR]")
    source = sys.argv[1]
    design, die, pins = read_def(source)

    faults = []
    east, type_bits, fine_bits = east_rule(pins, die, faults)
    south = fail_rule(pins, "fail_in", "south", die, faults)
    north = fail_rule(pins, "fail_out", "north", die, faults)
    taken = {pin.name for _, _, pin in east} | {pin.name for pin in south + north}
    west = west_rule(pins, die, taken, faults)

    for fault in faults:
        print(f"pin_order: FAIL {fault}")
    if faults:
        sys.exit(f"pin_order: {len(faults)} rule breaks in {source}")
    verniers = len(east) // (1 + type_bits + fine_bits)
    print(f"pin_order: {source}, {len(east)} east pins for {verniers} vernier pins, "
          f"{len(south)} south, {len(north)} north, {sum(map(len, west.values()))} west")
    if len(sys.argv) == 2:
        return
    folder = sys.argv[2]
    os.makedirs(folder, exist_ok=True)

    # East: analog verniers
    row = "{:>7}  {:>7}  {:<7}  {:<14}  {:<6}  {:<5}  {:>9}  {:>9}"
    rule = (f"Every pin lies on the east edge. From south to north, vernier pins 0 to {verniers - 1} "
            f"follow each other, each as edge_fire[p], then edge_type[{type_bits}p+{type_bits - 1}:{type_bits}p] "
            f"and edge_fine[{fine_bits}p+{fine_bits - 1}:{fine_bits}p] in ascending bit order.")
    columns = row.format("order", "vernier", "signal", "port", "dir", "layer", "x", "y")
    lines = header(design, source, die, "east", rule, columns)
    for order, (vernier, signal, pin) in enumerate(east, 1):
        if order > 1 and signal == "fire":
            lines.append("")
        lines.append(row.format(order, vernier, signal, pin.name, pin.direction.lower(), pin.layer,
                                f"{pin.x:.3f}", f"{pin.y:.3f}"))
    write(os.path.join(folder, f"{design}_east.txt"), lines)

    # South and north: comparator and capture blocks
    row = "{:>7}  {:<14}  {:<6}  {:<5}  {:>9}  {:>9}"
    for edge, bus, members in (("south", "fail_in", south), ("north", "fail_out", north)):
        rule = (f"Every pin lies on the {edge} edge, {bus}[0] to {bus}[{len(members) - 1}] "
                "in ascending bit order from west to east.")
        columns = row.format("bit", "port", "dir", "layer", "x", "y")
        lines = header(design, source, die, edge, rule, columns)
        for pin in members:
            lines.append(row.format(pin.bit, pin.name, pin.direction.lower(), pin.layer,
                                    f"{pin.x:.3f}", f"{pin.y:.3f}"))
        write(os.path.join(folder, f"{design}_{edge}.txt"), lines)

    # West: pattern sequencer and host bus, each group from south to north
    rule = ("Every pin lies on the west edge, and no two share a spot on one layer. "
            "The order along the edge is left to the pin placer and is not fixed.")
    columns = row.format("order", "port", "dir", "layer", "x", "y")
    lines = header(design, source, die, "west", rule, columns)
    along = sorted((pin for group in west.values() for pin in group), key=lambda pin: pin.y)
    rank = {pin.name: index for index, pin in enumerate(along, 1)}
    for label, _ in WEST_GROUPS:
        lines += ["", f"# {label}"]
        for pin in sorted(west.get(label, []), key=lambda pin: pin.y):
            lines.append(row.format(rank[pin.name], pin.name, pin.direction.lower(), pin.layer,
                                    f"{pin.x:.3f}", f"{pin.y:.3f}"))
    write(os.path.join(folder, f"{design}_west.txt"), lines)


if __name__ == "__main__":
    main()
