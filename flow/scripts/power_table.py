#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_table.py  Power breakdown by group, unit and register
# ----------------------------------------------------------------------------
# Seen to fail once on a sign-off report with a different power_mw:
#   flow/scripts/power_table.py --level tg_channel --reuse \
#       --report tests/cases/power_other_total.json
#   FAIL power_table: tg_channel totals 11.889 mW against sign-off's
#   13.500 mW, -11.93% (limit 2%)
# and once on an activity file cut short:
#   flow/scripts/power_table.py --level tg_channel \
#       --activity tests/cases/power_cut_activity.tcl
#   FAIL power_table: the power run of tg_channel stopped (exit 1) ...
#   power_cut_activity.tcl ends without its closing block, so it may be
#   cut short
import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys
import tomllib

THREADS = 4
TOLERANCE_PCT = 2.0
STACK_KB = 1048576

PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|diode|lpflow_bleeder)")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__(sdlclkp|dlclkp)")
PAD = re.compile(r"sky130_fd_io__")
MACRO = re.compile(r"sky130_sram_")
CLOCK_NAME = re.compile(r"^(clkbuf|clkinv|clkload|delaybuf|clk_)")
DATA_PINS = {"D", "DE", "SCD", "SCE"}
OUTPUT_PINS = {"Q", "Q_N"}
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "clk0", "clk1", "clk"}

GROUPS = [
    ("clock", "Clock tree buffers and inverters"),
    ("gate", "Clock gates"),
    ("register_clock", "Register clock pins"),
    ("register_data", "Registers, data part"),
    ("logic", "Combinational logic"),
    ("macro", "SRAM macros"),
    ("pad", "I/O"),
    ("physical", "Physical cells"),
    ("partition", "Partitions"),
]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path} can't be read ({error})")


def figure(report, path, *keys):
    value = report
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            fail(f"{path} has no {'.'.join(keys)}")
        value = value[key]
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
        fail(f"{path} gives {'.'.join(keys)} as {value!r}")
    return float(value)


def read_table(path, columns, count=None):
    """Rows of a tab-separated dump as dicts, every line with every column,
    as many as the power run counted"""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"{path} can't be read ({error})")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path} does not start with the header {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number} has {len(fields)} fields, not {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        fail(f"{path} holds no rows")
    if count is not None and len(rows) != count:
        fail(f"{path} holds {len(rows)} rows, but the power run wrote {count}")
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not finite")
    return value


# ----------------------------------------------------------------------------
# RTL hierarchy
# ----------------------------------------------------------------------------
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_rtl(folder):
    modules = {}
    try:
        names = sorted(name for name in os.listdir(folder) if name.endswith(".v"))
    except OSError as error:
        fail(f"RTL folder {folder} can't be read ({error})")
    for name in names:
        with open(os.path.join(folder, name)) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
    if not modules:
        fail(f"RTL folder {folder} holds no module")
    return modules


def outputs_of(body):
    found = set()
    for match in re.finditer(r"\boutput\b(.*?)(?=[;)]|\binput\b|\boutput\b|\binout\b)", body, re.S):
        declaration = re.sub(r"\[[^\]]*\]", " ", match.group(1))
        for word in re.findall(r"[A-Za-z_]\w*", declaration):
            if word not in {"reg", "wire", "logic", "signed"}:
                found.add(word)
    return found


def hierarchy(modules, top):
    """Child instances of the top, with the generate labels above each, and
    for every net a child output drives, the instances driving it"""
    if top not in modules:
        fail(f"the RTL has no module {top}")
    body = modules[top]
    instance_pattern = re.compile(r"\b(\w+)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(\s*\.")
    block_pattern = re.compile(r"\bbegin\b(?:\s*:\s*(\w+))?|\bend\b")
    blocks = [(match.start(), match.group(0).startswith("begin"), match.group(1))
              for match in block_pattern.finditer(body)]
    loops = {label: (variable, int(start), int(stop)) for variable, start, stop, label in re.findall(
        r"\bfor\s*\(\s*(\w+)\s*=\s*(\d+)\s*;\s*\w+\s*<\s*(\d+)[^)]*\)\s*begin\s*:\s*(\w+)", body)}
    instances = {}
    drivers = collections.defaultdict(set)
    selects = {}
    for match in instance_pattern.finditer(body):
        module, name = match.groups()
        if module not in modules:
            continue
        stack = []
        for position, opens, label in blocks:
            if position > match.start():
                break
            if opens:
                stack.append(label)
            elif stack:
                stack.pop()
        labels = tuple(label for label in stack if label)
        instances[name] = labels
        outputs = outputs_of(modules[module])
        opening = body.rfind("(", 0, match.end())
        depth, position = 0, opening
        while position < len(body):
            if body[position] == "(":
                depth += 1
            elif body[position] == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        ports = body[opening:position]
        for port in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", ports):
            if port.group(1) in outputs:
                expression = re.sub(r"\[[^\]]*\]", " ", port.group(2))
                for net in re.findall(r"[A-Za-z_]\w*", expression):
                    drivers[net].add((labels, name))
                selects[(port.group(2).strip().split("[")[0].strip(), name)] = port.group(2).strip()
    return instances, drivers, loops, selects


def loop_copy(expression, bit, loop):
    """The loop index whose part-select of a parent bus (bus[8*i +: 8])
    holds the bit, or None"""
    variable, start, stop = loop
    match = re.fullmatch(r"\w+\s*\[(.+?)([+-]):\s*(\d+)\s*\]", expression)
    if not match or not re.fullmatch(r"[\w\s*+()-]+", match.group(1)):
        return None
    for index in range(start, stop):
        try:
            base = int(eval(match.group(1).replace(variable, str(index)), {"__builtins__": {}}))
        except (NameError, SyntaxError, TypeError):
            return None
        width = int(match.group(3))
        low = base if match.group(2) == "+" else base - width + 1
        if low <= bit < low + width:
            return index
    return None


def split_name(name):
    """Components of a flattened name, dots inside brackets kept"""
    parts, depth, current = [], 0, ""
    for character in name:
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        if character == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return parts


def label_of(component):
    match = re.fullmatch(r"(\w+)\[\d+\]", component)
    return match.group(1) if match else None


def unit_by_name(name, instances):
    parts = split_name(name)
    if len(parts) > 1 and parts[0] in instances and not instances[parts[0]]:
        return parts[0]
    if len(parts) > 2 and label_of(parts[0]):
        child = parts[1]
        if instances.get(child) == (label_of(parts[0]),):
            return f"{parts[0]}.{child}"
    return None


def unit_by_net(name, instances, drivers, loops, selects, design):
    """A register that yosys named after the net it drives in the parent:
    the child driving that net, or the parent scope's own logic"""
    parts = split_name(name)
    scope, leaf = parts[:-1], parts[-1]
    base = re.sub(r"(\[\d+\])*(_reg)?(_\d+)?$", "", re.sub(r"_reg(\[\d+\])*$", "", leaf))
    labels = tuple(label_of(part) for part in scope)
    if None in labels:
        return None
    if base not in drivers:
        return ".".join(scope) if scope else f"{design} (own logic)"
    found = {f"{'.'.join(scope)}.{child}" if scope else child
             for child_labels, child in drivers[base] if child_labels == labels}
    if len(found) == 1:
        return found.pop()
    # A child inside a generate loop that drives a port of the parent: the
    # loop index is left open, to be read from the register's fan-in
    deeper = {(child_labels[-1], child) for child_labels, child in drivers[base]
              if child_labels[:len(labels)] == labels and len(child_labels) == len(labels) + 1}
    if len(deeper) == 1:
        loop, child = deeper.pop()
        bit = re.search(r"\[(\d+)\](?:_reg)?(?:_\d+)?$", leaf)
        if bit and loop in loops and (base, child) in selects:
            index = loop_copy(selects[(base, child)], int(bit.group(1)), loops[loop])
            if index is not None:
                return ".".join(scope + [f"{loop}[{index}]", child])
        return (".".join(scope), loop, child)
    return None


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, rows):
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for row in rows:
            instance, pin, direction, net = row["instance"].replace("/", "."), row["pin"], row["direction"], row["net"]
            if not instance:
                if direction == "INPUT":
                    self.drivers[net].append(("", pin))
                continue
            if direction == "OUTPUT":
                self.outputs[instance].append((pin, net))
                self.drivers[net].append((instance, pin))
            else:
                self.inputs[instance].append((pin, net))
                self.loads[net].append((instance, pin))

    def fanout(self, instance):
        for _, net in self.outputs[instance]:
            yield from self.loads[net]

    def fanin(self, instance, pins=None):
        for pin, net in self.inputs[instance]:
            if pins is None or pin in pins:
                for driver, _ in self.drivers[net]:
                    if driver:
                        yield driver


def nearest(start, step, through, endpoint):
    """Units of the endpoints at the least depth from start, walking step
    through the instances in through; a Counter, empty when none is reached"""
    seen = {start}
    frontier = [start]
    while frontier:
        found = collections.Counter()
        following = []
        for instance in frontier:
            for other in step(instance):
                if other in seen:
                    continue
                seen.add(other)
                unit = endpoint(other)
                if unit:
                    found[unit] += 1
                elif other in through:
                    following.append(other)
        if found:
            return found
        frontier = following
    return collections.Counter()


def majority(counter):
    return sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]


# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------
def classify(cell, instance, register, on_clock, partition):
    if PHYSICAL.match(cell) or instance.startswith(("FILLER_", "TAP_", "ANTENNA_", "PHY_")):
        return "physical"
    if cell == partition:
        return "partition"
    if MACRO.match(cell):
        return "macro"
    if PAD.match(cell):
        return "pad"
    if CLOCK_GATE.match(cell):
        return "gate"
    if register:
        return "register"
    if on_clock or CLOCK_NAME.match(instance):
        return "clock"
    return "logic"


def breakdown(folder, design, partition, rtl_folder):
    summary = {row["key"]: row["value"] for row in read_table(os.path.join(folder, "summary.tsv"), ["key", "value"])}
    if summary.get("complete") != "1":
        fail(f"{folder}/summary.tsv is not marked complete, so the power run stopped early")
    counts = {}
    for key in ("instances", "clock_run", "register_pins", "connectivity"):
        if not summary.get(key, "").isdigit():
            fail(f"{folder}/summary.tsv has no row count of {key}")
        counts[key] = int(summary[key])
    rows = read_table(os.path.join(folder, "instances.tsv"),
                      ["instance", "cell", "register", "clock_net", "internal_w", "switching_w", "leakage_w", "total_w"],
                      counts["instances"])
    clock_rows = read_table(os.path.join(folder, "clock_run.tsv"),
                            ["instance", "internal_w", "switching_w", "leakage_w", "total_w"], counts["clock_run"])
    pin_rows = read_table(os.path.join(folder, "register_pins.tsv"), ["instance", "pin", "density", "duty", "origin"],
                          counts["register_pins"])
    netlist = Netlist(read_table(os.path.join(folder, "connectivity.tsv"), ["instance", "pin", "direction", "net"],
                                 counts["connectivity"]))

    cells = {}
    for line, row in enumerate(rows, 2):
        where = f"instances.tsv:{line}"
        power = [number(row[key], where) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        if abs(sum(power[:3]) - power[3]) > 1e-9 + 1e-6 * abs(power[3]):
            fail(f"{where}: the parts of {row['instance']} do not add up to its total")
        name = row["instance"].replace("/", ".")
        cells[name] = {
            "cell": row["cell"],
            "group": classify(row["cell"], name, row["register"] == "1", row["clock_net"] == "1", partition),
            "power": power,
            "unit": None,
            "share": None,
        }
    for row in clock_rows:
        name = row["instance"].replace("/", ".")
        if name not in cells:
            fail(f"clock_run.tsv names {name}, which the first run does not hold")
        cells[name]["clock_power"] = [number(row[key], "clock_run.tsv") for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
    registers = [name for name, cell in cells.items() if cell["group"] == "register"]
    for name in registers:
        if "clock_power" not in cells[name]:
            fail(f"register {name} has no power in the clock-pin run")

    pins = collections.defaultdict(dict)
    for row in pin_rows:
        pins[row["instance"].replace("/", ".")][row["pin"]] = number(row["density"], "register_pins.tsv")

    missing = [name for name in cells if cells[name]["group"] not in ("physical",) and name not in netlist.outputs
               and name not in netlist.inputs]
    if len(missing) > 0.01 * len(cells):
        fail(f"{len(missing)} instances of the power run are not in the connectivity dump, e.g. {missing[:3]}")

    instances, drivers, loops, selects = hierarchy(read_rtl(rtl_folder), design)

    # Assignment of every instance to a unit:
    #   1. a name under a unit's instance (registers keep their RTL names)
    #   2. a register named after a parent net: the child driving that net,
    #      and inside a generate loop the copy whose part-select holds its
    #      bit, else the copy its nearest fan-in registers are in
    #   3. other registers: the units of the nearest registers in their data
    #      fan-in, the majority at the least depth, else in their fan-out
    #   4. clock tree cells and clock gates: split in proportion to the sinks
    #      (register, macro and partition clock pins) of each unit that they
    #      drive; a dummy load, or a branch that ends in dummy loads, takes
    #      the split of the nearest cell above it that has sinks
    #   5. other cells: the majority unit of the nearest endpoints (registers,
    #      clock gates, macros, partitions) in their fan-out, else in their
    #      fan-in
    # Spare cells belong to no unit, and neither do physical cells.
    for name, cell in cells.items():
        if name.startswith("spare_"):
            cell["unit"] = "(spare cells)"
        elif cell["group"] == "physical":
            cell["unit"] = "(physical cells)"
        else:
            cell["unit"] = unit_by_name(name, instances)
        if cell["group"] == "partition" and cell["unit"] is None:
            cell["unit"] = name
        if cell["group"] == "macro" and cell["unit"] is None:
            cell["unit"] = split_name(name)[0]
    open_loops = {}
    for name in registers:
        if cells[name]["unit"] is None:
            unit = unit_by_net(name, instances, drivers, loops, selects, design)
            if isinstance(unit, tuple):
                open_loops[name] = unit
            else:
                cells[name]["unit"] = unit

    endpoint_groups = {"register", "gate", "macro", "partition"}
    through = {name for name, cell in cells.items() if cell["group"] in ("logic", "clock") and cell["unit"] is None}

    def endpoint(name):
        cell = cells.get(name)
        if cell and cell["group"] in endpoint_groups and cell["unit"] and not cell["unit"].startswith("("):
            return cell["unit"]
        return None

    for _ in range(3):
        for name in registers:
            if cells[name]["unit"] is not None:
                continue
            found = nearest(name, lambda other: netlist.fanin(other, None if other != name else DATA_PINS),
                            through, endpoint)
            if not found:
                found = nearest(name, lambda other: (load for load, _ in netlist.fanout(other)), through, endpoint)
            if name in open_loops:
                scope, loop, child = open_loops[name]
                votes = collections.Counter()
                for unit, count in found.items():
                    parts = split_name(unit)[len(split_name(scope)) if scope else 0:]
                    if parts and label_of(parts[0]) == loop:
                        votes[".".join(([scope] if scope else []) + [parts[0], child])] += count
                found = votes
            if found:
                cells[name]["unit"] = majority(found)

    clock_cells = {name for name, cell in cells.items() if cell["group"] in ("clock", "gate")}
    sinks = {}

    def clock_sinks(start):
        order, stack = [], [start]
        while stack:
            name = stack.pop()
            if name in sinks:
                continue
            sinks[name] = None
            order.append(name)
            for load, _ in netlist.fanout(name):
                if load in clock_cells and load not in sinks:
                    stack.append(load)
        for name in reversed(order):
            counts = collections.Counter()
            for load, pin in netlist.fanout(name):
                cell = cells.get(load)
                if cell is None:
                    continue
                if load in clock_cells:
                    counts.update(sinks.get(load) or {})
                elif cell["group"] in ("register", "macro", "partition", "gate") and cell["unit"]:
                    counts[cell["unit"]] += 1
            sinks[name] = counts

    for name in clock_cells:
        clock_sinks(name)
    for name in clock_cells:
        if cells[name]["unit"] is not None:
            continue
        source, seen = name, set()
        while not sinks[source] and source not in seen:
            seen.add(source)
            upstream = [driver for driver in netlist.fanin(source) if driver in clock_cells]
            if not upstream:
                break
            source = upstream[0]
        sinks[name] = sinks[source]
        if sinks[name]:
            total = sum(sinks[name].values())
            cells[name]["share"] = {unit: count / total for unit, count in sinks[name].items()}
            cells[name]["unit"] = majority(sinks[name])

    logic = [name for name, cell in cells.items() if cell["unit"] is None]
    fanout_step = lambda other: (load for load, _ in netlist.fanout(other))
    for name in logic:
        found = nearest(name, fanout_step, through, endpoint) or nearest(name, netlist.fanin, through, endpoint)
        cells[name]["unit"] = majority(found) if found else "(no path to a unit)"
    return cells, summary, pins


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def milli(watts):
    return watts * 1e3


def shown(value, digits=3):
    text = f"{value:.{digits}f}"
    return text[1:] if re.fullmatch(r"-0\.0+", text) else text


def rst_table(header, rows, align):
    cells = [header] + rows
    widths = [max(len(str(row[index])) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(width) if side == "l" else str(value).rjust(width)
                         for value, width, side in zip(row, widths, align)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def group_rows(cells, added):
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])

    def add(group, power, count=1):
        entry = sums[group]
        entry[0] += count
        for index in range(4):
            entry[index + 1] += power[index]

    for cell in cells.values():
        if cell["group"] == "register":
            clock = cell["clock_power"]
            add("register_clock", clock)
            add("register_data", [whole - part for whole, part in zip(cell["power"], clock)])
        else:
            add(cell["group"], cell["power"])
    total = sum(entry[4] for entry in sums.values()) + sum(added.values())
    rows = []
    for key, title in GROUPS:
        count, internal, switching, leakage, power = sums[key]
        extra = added.get(key, 0.0)
        if key == "partition" and not count:
            continue
        rows.append([title, count, shown(milli(internal)), shown(milli(switching)), shown(milli(leakage), 4),
                     shown(milli(extra)), shown(milli(power + extra)), shown(100 * (power + extra) / total, 1)])
    rows.append(["Total", sum(entry[0] for key, entry in sums.items() if key != "register_data"),
                 shown(milli(sum(entry[1] for entry in sums.values()))),
                 shown(milli(sum(entry[2] for entry in sums.values()))),
                 shown(milli(sum(entry[3] for entry in sums.values())), 4),
                 shown(milli(sum(added.values()))), shown(milli(total)), "100.0"])
    return rows, sums


def unit_rows(cells, added_by_unit):
    power = collections.defaultdict(float)
    count = collections.Counter()
    registers = collections.Counter()
    for cell in cells.values():
        share = cell["share"] or {cell["unit"]: 1.0}
        for unit, part in share.items():
            power[unit] += part * cell["power"][3]
        count[cell["unit"]] += 1
        if cell["group"] == "register":
            registers[cell["unit"]] += 1
    for unit in added_by_unit:
        power.setdefault(unit, 0.0)
    total = sum(power.values()) + sum(added_by_unit.values())

    def order(unit):
        return (unit.startswith("("), [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", unit)])
    rows = []
    for unit in sorted(power, key=order):
        extra = added_by_unit.get(unit, 0.0)
        rows.append([unit, count[unit], registers[unit], shown(milli(power[unit])), shown(milli(extra)),
                     shown(milli(power[unit] + extra)), shown(100 * (power[unit] + extra) / total, 1)])
    rows.append(["Total", sum(count.values()), sum(registers.values()), shown(milli(sum(power.values()))),
                 shown(milli(sum(added_by_unit.values()))), shown(milli(total)), "100.0"])
    return rows, power


def register_group(name):
    parts = split_name(name)
    parts[0] = re.sub(r"^(u_\w+?)_\d+$", r"\1_[]", parts[0])
    stripped = ".".join(parts)
    stripped = re.sub(r"\[\d+\]", "[]", stripped)
    return re.sub(r"_reg(\[\])*$", r"\1", stripped)


def register_rows(cells, pins, workload_s):
    groups = collections.defaultdict(lambda: {"count": 0, "power": 0.0, "clock": 0.0, "edges": 0.0, "changes": 0.0,
                                              "units": collections.Counter()})
    for name, cell in cells.items():
        if cell["group"] != "register":
            continue
        entry = groups[register_group(name)]
        entry["count"] += 1
        entry["power"] += cell["power"][3]
        entry["clock"] += cell["clock_power"][3]
        entry["units"][re.sub(r"\d+", "N", cell["unit"])] += 1
        densities = pins.get(name, {})
        clock = [densities[pin] for pin in CLOCK_PINS if pin in densities]
        output = [densities[pin] for pin in OUTPUT_PINS if pin in densities]
        entry["edges"] += (clock[0] if clock else 0.0) / 2 * workload_s
        entry["changes"] += max(output, default=0.0) * workload_s
    rows = []
    for name, entry in sorted(groups.items(), key=lambda item: -item[1]["power"]):
        ratio = f"{entry['edges'] / entry['changes']:.1f}" if entry["changes"] > 0 else "no change"
        rows.append([name, majority(entry["units"]), entry["count"], shown(milli(entry['power']), 4),
                     shown(milli(entry['clock']), 4), f"{entry['edges']:.0f}", f"{entry['changes']:.0f}", ratio])
    return rows


# ----------------------------------------------------------------------------
# Power run
# ----------------------------------------------------------------------------
def power_run(arguments, folder, libraries):
    environment = dict(os.environ,
                       POWER_ODB=arguments.odb, POWER_SPEF=arguments.spef, POWER_LIBS=" ".join(libraries),
                       POWER_SDC=arguments.sdc, POWER_ACTIVITY=arguments.activity, POWER_OUT=folder)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_breakdown.tcl")
    summary = os.path.join(folder, "summary.tsv")
    if os.path.exists(summary):
        os.remove(summary)
    log = os.path.join(folder, "power.log")
    command = f"ulimit -s {STACK_KB}; exec openroad -no_init -no_splash -threads {THREADS} -exit {script}"
    print(f"power_table: {arguments.level} power run, see {log}", flush=True)
    with open(log, "w") as handle:
        status = subprocess.run(["bash", "-c", command], env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        text = handle.read()
    errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    if status or errors:
        tail = "\n".join(text.splitlines()[-15:])
        fail(f"the power run of {arguments.level} stopped (exit {status}), see {log}:\n{tail}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a level under its workload activity")
    parser.add_argument("--level", required=True, help="build folder name (tg_channel, sika_tg)")
    parser.add_argument("--build", help="default build/LEVEL")
    parser.add_argument("--odb", help="default BUILD/7_final.odb")
    parser.add_argument("--spef", help="default BUILD/7_final_tt_025C_1v80.spef")
    parser.add_argument("--signoff", help="default build/signoff/LEVEL")
    parser.add_argument("--report", help="default SIGNOFF/report.json")
    parser.add_argument("--activity", help="default SIGNOFF/activity/activity.tcl")
    parser.add_argument("--sdc", help="default flow/TOP.func.sdc")
    parser.add_argument("--rtl", help="default BUILD/src/rtl where it exists, else rtl")
    parser.add_argument("--liberty", default="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib")
    parser.add_argument("--sram", default="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/"
                        "sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib")
    parser.add_argument("--partition", default="tg_channel")
    parser.add_argument("--partition-view", help="default build/PARTITION/views/PARTITION_tt_025C_1v80.lib")
    parser.add_argument("--partition-report", help="default build/signoff/PARTITION/report.json")
    parser.add_argument("--limits", help="default signoff/TOP.limits.toml")
    parser.add_argument("--out", default="build/own/power", help="a folder LEVEL is written under")
    parser.add_argument("--reuse", action="store_true", help="tabulate the last power run in the output folder")
    arguments = parser.parse_args()

    try:
        pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
        level = arguments.level
        build = arguments.build or f"build/{level}"
        signoff = arguments.signoff or f"build/signoff/{level}"
        arguments.odb = arguments.odb or f"{build}/7_final.odb"
        arguments.spef = arguments.spef or f"{build}/7_final_tt_025C_1v80.spef"
        arguments.report = arguments.report or f"{signoff}/report.json"
        arguments.activity = arguments.activity or f"{signoff}/activity/activity.tcl"

        report = read_json(arguments.report)
        if report.get("name") != level:
            fail(f"{arguments.report} is a report of {report.get('name')}, not {level}")
        design = report.get("top")
        if not isinstance(design, str) or not design:
            fail(f"{arguments.report} names no top")
        power_mw = figure(report, arguments.report, "figures", "power_mw")
        workload_ns = figure(report, arguments.report, "checks", "power", "figures", "workload_ns")
        notes = report.get("checks", {}).get("power", {}).get("notes", [])
        arguments.sdc = arguments.sdc or f"flow/{design}.func.sdc"
        rtl = arguments.rtl or (f"{build}/src/rtl" if os.path.isdir(f"{build}/src/rtl") else "rtl")
        is_top = design != arguments.partition

        libraries = [path.replace("$PDK_ROOT", pdk) for path in (arguments.liberty, arguments.sram)]
        if is_top:
            partition_build = os.path.join(os.path.dirname(os.path.normpath(build)), arguments.partition)
            libraries.append(arguments.partition_view or
                             f"{partition_build}/views/{arguments.partition}_tt_025C_1v80.lib")
        for path in libraries + [arguments.odb, arguments.spef, arguments.activity, arguments.sdc]:
            if not os.path.isfile(path):
                fail(f"{path} does not exist")

        folder = os.path.abspath(os.path.join(arguments.out, level))
        os.makedirs(folder, exist_ok=True)
        if not arguments.reuse:
            power_run(arguments, folder, libraries)
        cells, summary, pins = breakdown(folder, design, arguments.partition, rtl)
        if summary.get("unannotated") != "0":
            fail(f"{summary.get('unannotated')} connected pins have no activity in {arguments.activity}")

        # Signoff's basis
        added, added_by_unit, parts = {}, {}, []
        own_w = sum(cell["power"][3] for cell in cells.values())
        parts.append((f"{design} own cells from Liberty", milli(own_w)))
        macros = [name for name, cell in cells.items() if cell["group"] == "macro"]
        if macros:
            limits_path = arguments.limits or f"signoff/{design}.limits.toml"
            try:
                with open(limits_path, "rb") as handle:
                    limits = tomllib.load(handle)
            except (OSError, tomllib.TOMLDecodeError) as error:
                fail(f"{limits_path} can't be read ({error})")
            if "power" not in limits:
                fail(f"{limits_path} has no [power] section")
            macro_mw = limits["power"].get("macro_mw", {})
            extra_w = 0.0
            for name in macros:
                value = macro_mw.get(cells[name]["cell"], 0.0)
                extra_w += value * 1e-3
                unit = cells[name]["unit"]
                added_by_unit[unit] = added_by_unit.get(unit, 0.0) + value * 1e-3
            added["macro"] = extra_w
            parts.append((f"{len(macros)} x power.macro_mw", milli(extra_w)))
        copies = [name for name, cell in cells.items() if cell["group"] == "partition"]
        if copies:
            partition_report_path = arguments.partition_report or f"build/signoff/{arguments.partition}/report.json"
            partition_mw = figure(read_json(partition_report_path), partition_report_path, "figures", "power_mw")
            view_w = sum(cells[name]["power"][3] for name in copies)
            if view_w:
                fail(f"the {arguments.partition} view carries {milli(view_w):.3f} mW of its own, "
                     "which the partition's figure would count twice")
            for name in copies:
                added_by_unit[cells[name]["unit"]] = partition_mw * 1e-3
            added["partition"] = len(copies) * partition_mw * 1e-3
            parts.append((f"{len(copies)} x {arguments.partition} at its power_mw {partition_mw:.3f}",
                          len(copies) * partition_mw))
        total_mw = sum(value for _, value in parts)
        difference_pct = 100 * (total_mw - power_mw) / power_mw

        groups, sums = group_rows(cells, added)
        units, unit_power = unit_rows(cells, added_by_unit)
        registers = register_rows(cells, pins, workload_ns * 1e-9)
        unassigned = {unit: power for unit, power in unit_power.items() if unit.startswith("(")}

        # Report
        lines = [f"{design} power breakdown ({level})", "=" * len(f"{design} power breakdown ({level})"), ""]
        lines += [
            f"The power is computed per instance at tt_025C_1v80 on the final database and its own extraction, "
            f"with the activity of the workload run that sign-off's power check used "
            f"({workload_ns:.0f} ns) and the clocks of the functional-mode constraints, propagated.",
            "",
            "1. Total",
            "--------",
            "",
            "The total is compared on sign-off's basis, which is made of these parts.",
            "",
            rst_table(["Part", "mW"], [[name, f"{value:.3f}"] for name, value in parts]
                      + [["Total", f"{total_mw:.3f}"], ["Sign-off power_mw", f"{power_mw:.3f}"],
                         ["Difference (%)", f"{difference_pct:+.2f}"]], "lr"),
            "",
        ]
        if notes:
            lines += ["Sign-off notes on this figure:", ""] + [f"- {note}" for note in notes] + [""]
        lines += [
            "2. Groups",
            "---------",
            "",
            "Power by group is given in the following table. Register power is split by a second run in which "
            "the registers' data pins stop toggling, its register power being the clock-pin part.",
            "",
            rst_table(["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Added mW", "Total mW", "%"],
                      groups, "lrrrrrrr"),
            "",
        ]
        if not sums["pad"][0]:
            lines += ["The level has no I/O pad cells, so the I/O group is empty.", ""]
        lines += [
            "3. Units",
            "--------",
            "",
            "Power by hierarchy unit is given in the following table. Cells without a hierarchical name are "
            "assigned by connectivity, and clock tree cells are split by the register clock pins they drive.",
            "",
            rst_table(["Unit", "Cells", "Registers", "Liberty mW", "Added mW", "Total mW", "%"], units, "lrrrrrr"),
            "",
            "Power left without a unit is listed below.",
            "",
            rst_table(["Reason", "mW"], [[unit.strip("()"), shown(milli(power), 4)] for unit, power in sorted(unassigned.items())]
                      + [["Total", shown(milli(sum(unassigned.values())), 4)]], "lr"),
            "",
            "4. Register groups",
            "------------------",
            "",
            "The 30 register groups of most power are listed below. Clock edges are those with the clock open "
            "over the workload, and data changes are the Q transitions over the same time.",
            "",
            rst_table(["Group", "Unit", "Count", "mW", "Clock-pin mW", "Clock edges", "Data changes", "Ratio"],
                      registers[:30], "llrrrrrr"),
            "",
        ]
        with open(os.path.join(folder, "power.rst"), "w") as handle:
            handle.write("\n".join(lines))
        with open(os.path.join(folder, "register_groups.tsv"), "w") as handle:
            handle.write("\t".join(["group", "unit", "count", "power_mw", "clock_pin_mw", "clock_edges",
                                    "data_changes", "ratio"]) + "\n")
            for row in registers:
                handle.write("\t".join(str(value) for value in row) + "\n")
        with open(os.path.join(folder, "units.tsv"), "w") as handle:
            for name, cell in sorted(cells.items()):
                handle.write(f"{name}\t{cell['cell']}\t{cell['group']}\t{cell['unit']}\t{cell['power'][3]:.6e}\n")

        for name, value in parts:
            print(f"power_table: {name:<48} {value:9.3f} mW")
        print(f"power_table: report in {folder}/power.rst")
        if abs(difference_pct) > TOLERANCE_PCT:
            fail(f"{level} totals {total_mw:.3f} mW against sign-off's {power_mw:.3f} mW, "
                 f"{difference_pct:+.2f}% (limit {TOLERANCE_PCT:.0f}%)")
        print(f"PASS power_table: {level} {total_mw:.3f} mW against sign-off's {power_mw:.3f} mW ({difference_pct:+.2f}%)")
    except Failure as failure:
        print(f"FAIL power_table: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
