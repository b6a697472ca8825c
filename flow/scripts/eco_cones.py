#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py  Changed cones and the spares that carry them
# ----------------------------------------------------------------------------
import argparse
import itertools
import json
import math
import os
import random
import re
import sys


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def liberty_cells(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        start = match.end()
        depth, index = 1, start
        while depth:
            char = text[index]
            depth += (char == "{") - (char == "}")
            index += 1
        cells[match.group(1)] = (match.start(), index)
    return text, cells


def liberty_functions(path):
    text, spans = liberty_cells(path)
    masters = {}
    for name, (start, end) in spans.items():
        body = text[start:end]
        sequential = re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body) is not None \
            or "clock_gating_integrated_cell" in body
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            depth, index = 1, pin.end()
            while depth:
                char = body[index]
                depth += (char == "{") - (char == "}")
                index += 1
            inner = body[pin.end():index]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', inner)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', inner)
            clock = re.search(r'\bclock\s*:\s*"?true"?', inner) is not None
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else "input",
                "function": function.group(1) if function else None,
                "clock": clock,
            }
        masters[name] = {"sequential": sequential, "pins": pins}
    return masters


# Liberty functions as Python expressions over integers used as bit vectors
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(~{primary()})"
        elif token == "(":
            result = disjunction()
            if take() != ")":
                raise ValueError(text)
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "(-1)"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def conjunction():
        result = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result} ^ {conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("|", "+"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return expression


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Both netlists take one form: cells with pins on nets, and ports. A net
# is named by a string; constants are the nets "0" and "1".
class Netlist:
    def __init__(self):
        self.cells = {}      # name -> {"master", "pins": {pin: net}, "x", "y", "raw"}
        self.ports = {}      # name -> (direction, net)
        self.driver = {}     # net -> (cell, pin) or ("port", name)
        self.loads = {}      # net -> [(cell, pin)]
        self.net_type = {}

    def index(self, masters, directions):
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if net in (None, "0", "1"):
                    continue
                if directions(cell["master"], pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for name, (direction, net) in self.ports.items():
            if net is None:
                continue
            if direction.lower().startswith("in"):
                self.driver[net] = ("port", name)
            else:
                self.loads.setdefault(net, []).append(("port", name))


def read_patched(path):
    data = json.load(open(path))
    module = data["modules"][data["top"]] if "top" in data else None
    if module is None:
        tops = [m for m in data["modules"].values() if m.get("attributes", {}).get("top")]
        module = tops[0] if tops else data["modules"]["sika_tg"]
    names = {}
    for name, entry in module["netnames"].items():
        for offset, bit in enumerate(entry["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(entry["bits"]) == 1 else f"{name}[{offset}]"
            if bit not in names or (names[bit][1] and not entry["hide_name"]):
                names[bit] = (label, entry["hide_name"])

    def net(bit):
        if isinstance(bit, str):
            return "1" if bit == "1" else "0"
        return names[bit][0] if bit in names else f"$bit{bit}"

    netlist = Netlist()
    directions = {}
    for name, cell in module["cells"].items():
        pins = {}
        for pin, bits in cell["connections"].items():
            if len(bits) == 1:
                pins[pin] = net(bits[0])
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{offset}]"] = net(bit)
        for pin, direction in cell.get("port_directions", {}).items():
            width = len(cell["connections"].get(pin, []))
            if width > 1:
                for offset in range(width):
                    directions[(cell["type"], f"{pin}[{offset}]")] = direction
            else:
                directions[(cell["type"], pin)] = direction
        netlist.cells[plain(name)] = {"master": cell["type"], "pins": pins, "raw": name}
    for name, port in module["ports"].items():
        bits = port["bits"]
        for offset, bit in enumerate(bits):
            label = name if len(bits) == 1 else f"{name}[{offset}]"
            netlist.ports[label] = (port["direction"], net(bit))
    return netlist, directions


def read_dump(path):
    netlist = Netlist()
    directions = {}
    current = None
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "inst":
            name, master, x, y, dont_touch = fields[1:6]
            current = {"master": master, "pins": {}, "x": float(x), "y": float(y),
                       "raw": name, "dont_touch": dont_touch == "1"}
            netlist.cells[plain(name)] = current
        elif kind == "pin":
            pin, direction, net = fields[1:4]
            current["pins"][pin] = None if net == "-" else net
            directions[(current["master"], pin)] = direction.lower()
        elif kind == "port":
            name, direction, net = fields[1:4]
            netlist.ports[plain(name)] = (direction, None if net == "-" else net)
        elif kind == "net":
            netlist.net_type[fields[1]] = fields[2]
    return netlist, directions


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Every combinational net is computed from the leaves (ports, register and
# macro outputs), which take the same random words in both netlists.
class Simulator:
    def __init__(self, netlist, masters, directions, width):
        self.netlist = netlist
        self.masters = masters
        self.directions = directions
        self.mask = (1 << width) - 1
        self.code = {}

    def is_leaf_driver(self, driver):
        cell, pin = driver
        if cell == "port":
            return True
        master = self.netlist.cells[cell]["master"]
        info = self.masters.get(master)
        return info is None or info["sequential"]

    def leaf_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        cell, pin = driver
        if cell == "port":
            return ("port", pin)
        return ("pin", cell, pin)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.code:
            text = self.masters[master]["pins"][pin]["function"]
            if text is None:
                raise ValueError(f"{master}/{pin} has no function")
            self.code[key] = compile(compile_function(text), key[0], "eval")
        return self.code[key]

    def run(self, leaf_value, nets=None):
        values = {"0": 0, "1": self.mask}
        order = nets if nets is not None else list(self.netlist.driver)
        for start in order:
            if start in values:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                driver = self.netlist.driver.get(net)
                if driver is None or self.is_leaf_driver(driver):
                    values[net] = leaf_value(self.leaf_key(net)) & self.mask
                    stack.pop()
                    continue
                cell = self.netlist.cells[driver[0]]
                missing = [n for p, n in cell["pins"].items()
                           if n is not None and n not in values
                           and self.directions.get((cell["master"], p)) != "output"]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = {p: values[n] if n is not None else 0 for p, n in cell["pins"].items()
                          if self.directions.get((cell["master"], p)) != "output"}
                values[net] = eval(self.function(cell["master"], driver[1]), {}, {"v": inputs}) & self.mask
                stack.pop()
        return values

    def support(self, net, memo):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if current in ("0", "1"):
                memo[current] = frozenset()
                stack.pop()
                continue
            if driver is None or self.is_leaf_driver(driver):
                memo[current] = frozenset([self.leaf_key(current)])
                stack.pop()
                continue
            cell = self.netlist.cells[driver[0]]
            inputs = [n for p, n in cell["pins"].items()
                      if n is not None and self.directions.get((cell["master"], p)) != "output"]
            missing = [n for n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = frozenset().union(*[memo[n] for n in inputs]) if inputs else frozenset()
            stack.pop()
        return memo[net]

    def cone_nets(self, net):
        seen, stack = [], [net]
        marked = set()
        while stack:
            current = stack.pop()
            if current in marked or current in ("0", "1"):
                continue
            marked.add(current)
            seen.append(current)
            driver = self.netlist.driver.get(current)
            if driver is None or self.is_leaf_driver(driver):
                continue
            cell = self.netlist.cells[driver[0]]
            stack.extend(n for p, n in cell["pins"].items()
                         if n is not None and self.directions.get((cell["master"], p)) != "output")
        return seen


def random_words(seed, width):
    generator = random.Random(seed)
    segments = [0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97]
    size = width // len(segments)

    def word(key):
        rng = random.Random(f"{seed}:{key}")
        value = 0
        for index, probability in enumerate(segments):
            for bit in range(size):
                if rng.random() < probability:
                    value |= 1 << (index * size + bit)
        return value
    return word


# ----------------------------------------------------------------------------
# find: changed sinks, their cut and the residual logic
# ----------------------------------------------------------------------------
SCAN_PORTS = re.compile(r"^(scan_en|scan_mode|scan_in.*)$")
INSERTED_PORTS = re.compile(r"^scan_out.*$")
WIDTH = 4096
EXHAUSTIVE = 18


def find(args):
    masters = liberty_functions(args.liberty)
    patched, patched_directions = read_patched(args.patched)
    start, start_directions = read_dump(args.dump)
    for netlist, directions in ((patched, patched_directions), (start, start_directions)):
        netlist.index(masters, lambda master, pin, d=directions: d.get((master, pin), "input"))

    prefix = args.spare_prefix
    words = random_words(1, WIDTH)

    def leaf_value(key):
        if key[0] == "port" and SCAN_PORTS.match(key[1]):
            return 0
        return words(key)

    patched_sim = Simulator(patched, masters, patched_directions, WIDTH)
    start_sim = Simulator(start, masters, start_directions, WIDTH)
    patched_values = patched_sim.run(leaf_value)
    start_values = start_sim.run(leaf_value)

    def is_register(netlist, name):
        cell = netlist.cells[name]
        info = masters.get(cell["master"])
        return info is not None and info["sequential"]

    def data_pins(netlist, name):
        cell = netlist.cells[name]
        info = masters.get(cell["master"])
        pins = []
        for pin, net in cell["pins"].items():
            if info is not None:
                entry = info["pins"].get(pin)
                if entry is None or entry["direction"] != "input" or entry["clock"]:
                    continue
            elif patched_directions.get((cell["master"], pin), start_directions.get((cell["master"], pin))) != "input":
                continue
            pins.append(pin)
        return pins

    # Registers, clock gates and macros by name
    patched_state = [name for name in patched.cells
                     if is_register(patched, name) or patched.cells[name]["master"] not in masters]
    new = [name for name in patched_state if name not in start.cells]
    removed = [name for name in start.cells
               if not name.startswith(prefix) and name not in patched.cells
               and start.cells[name]["master"] in masters and masters[start.cells[name]["master"]]["sequential"]]
    if removed:
        print(f"eco_cones: {len(removed)} registers of the released top are not in the patched netlist, "
              f"for example {removed[:5]}")

    # A sink is an input pin of a register, clock gate, macro or output
    # port whose function differs between the two netlists.
    def start_value(net):
        return 0 if net is None else start_values.get(net, 0)

    def patched_value(net):
        return 0 if net is None else patched_values.get(net, 0)

    # A pin whose cone reads a new register is a sink too, because random
    # words seldom reach a read decode: release 1.3's STATUS bit differed
    # from the released read data in none of the 4096 words.
    new_outputs = set()
    for name in new:
        cell = patched.cells[name]
        new_outputs.update(n for p, n in cell["pins"].items()
                           if n is not None and patched_directions.get((cell["master"], p)) == "output")

    def reads_new(net):
        return any(n in new_outputs for n in patched_sim.cone_nets(net))

    sinks = []
    for name in patched_state:
        if name in new:
            continue
        for pin in data_pins(patched, name):
            net = patched.cells[name]["pins"][pin]
            if pin not in start.cells[name]["pins"]:
                fail(f"{name}/{pin} has no pin in the released top")
            if patched_value(net) != start_value(start.cells[name]["pins"][pin]) or reads_new(net):
                sinks.append(("pin", name, pin))
    for name, (direction, net) in patched.ports.items():
        if direction == "output" and not INSERTED_PORTS.match(name) \
                and patched_value(net) != start_value(start.ports[name][1]):
            sinks.append(("port", name))
    for name in new:
        for pin in data_pins(patched, name):
            sinks.append(("pin", name, pin))
    for sink in sinks:
        if sink[0] == "pin" and patched.cells[sink[1]]["master"] not in masters:
            fail(f"the change reaches macro input {sink[1]}/{sink[2]}")
        if sink[0] == "port":
            fail(f"the change reaches output port {sink[1]}")

    # Places of the logic each sink joins. A new register is placed at the
    # mean of the released cells that it reads or that read it.
    place = {}
    for sink in sinks:
        if sink[1] in start.cells:
            cell = start.cells[sink[1]]
            place[sink[1]] = (cell["x"], cell["y"])

    # Released nets by function, for the cut. Clock nets, the spares' own
    # nets and constants are left out.
    candidates = {}
    for net, driver in start.driver.items():
        if start.net_type.get(net) in ("CLOCK", "POWER", "GROUND"):
            continue
        if driver[0] != "port" and driver[0].startswith(prefix):
            continue
        value = start_values[net]
        if value in (0, start_sim.mask):
            continue
        candidates.setdefault(value, []).append(net)

    patched_support, start_support = {}, {}

    def driver_place(net):
        driver = start.driver.get(net)
        if driver is None or driver[0] == "port":
            loads = start.loads.get(net, [])
            cells = [start.cells[c] for c, _ in loads if c != "port"]
            if not cells:
                return None
            return (sum(c["x"] for c in cells) / len(cells), sum(c["y"] for c in cells) / len(cells))
        cell = start.cells[driver[0]]
        return (cell["x"], cell["y"])

    def exhaustive_equal(patched_net, start_net, support, inverted=False):
        keys = sorted(support)
        count = len(keys)
        size = 1 << count
        mask = (1 << size) - 1
        patterns = {}
        for index, key in enumerate(keys):
            block = 1 << index
            word = 0
            unit = ((1 << block) - 1) << block
            period = block * 2
            repeat = unit
            while period < size:
                repeat |= repeat << period
                period *= 2
            patterns[key] = repeat & mask

        def value(key):
            if key[0] == "port" and SCAN_PORTS.match(key[1]):
                return 0
            return patterns.get(key, 0)
        first = Simulator(patched, masters, patched_directions, size)
        second = Simulator(start, masters, start_directions, size)
        a = first.run(value, list(reversed(first.cone_nets(patched_net))))[patched_net]
        b = second.run(value, list(reversed(second.cone_nets(start_net))))[start_net]
        return a == (b ^ mask if inverted else b)

    # A buffer or inverter of size 2 or more drives a tap best. A nor4_4
    # output (_02277_) went from 0.28 to 0.55 ns of slew with 50 um more
    # wire, where the buf_2 that it feeds carries the same function.
    def strong_driver(net):
        driver = start.driver.get(net)
        if driver is None or driver[0] == "port":
            return False
        match = re.search(r"__(buf|inv|clkbuf|clkinv)_(\d+)$", start.cells[driver[0]]["master"])
        return bool(match) and int(match.group(2)) >= 2

    # Nearest pin of a released net to a place
    def nearest_pin(net, anchor):
        places = [driver_place(net)] if driver_place(net) else []
        places += [(start.cells[c]["x"], start.cells[c]["y"]) for c, _ in start.loads.get(net, []) if c != "port"]
        if not places or not anchor:
            return 0.0
        return min(abs(p[0] - anchor[0]) + abs(p[1] - anchor[1]) for p in places)

    # A net that reads a new register has no match in the released top
    def matches(net, anchor):
        if reads_new(net):
            return None
        value = patched_values.get(net)
        if value is None or value in (0, patched_sim.mask):
            return None
        # A released net of the inverse function serves as well, through an
        # inverter that the mapping may fold into the gate it feeds. Nets
        # are ranked by their pin nearest to the logic, since a tap joins a
        # net's route and not its driver.
        own = patched_sim.support(net, patched_support)
        ranked = []
        for inverted, key in ((False, value), (True, value ^ patched_sim.mask)):
            for other in candidates.get(key, []):
                ranked.append((not strong_driver(other), nearest_pin(other, anchor), inverted, other))
        for _, distance, inverted, other in sorted(ranked)[:8]:
            support = own | start_sim.support(other, start_support)
            support = frozenset(k for k in support if not (k[0] == "port" and SCAN_PORTS.match(k[1])))
            if len(support) <= EXHAUSTIVE:
                if exhaustive_equal(net, other, support, inverted):
                    return other, "proved", inverted
            else:
                return other, "simulated", inverted
        return None

    # ------------------------------------------------------------------------
    # Cut: each sink's cone is walked from the sink, and stops at ports,
    # released registers and macros, new registers, and nets that the
    # released top already computes.
    # ------------------------------------------------------------------------
    def sink_net(sink):
        return patched.cells[sink[1]]["pins"][sink[2]]

    # An input port is read after its port buffer, as the released logic
    # reads it, so that no spare meets the port's own net
    def port_net(name):
        net = start.ports[name][1]
        for cell_name, pin in start.loads.get(net, []):
            if cell_name == "port":
                continue
            cell = start.cells[cell_name]
            if re.search(r"__(buf|clkbuf)_\d+$", cell["master"]):
                outputs = [n for p, n in cell["pins"].items()
                           if start_directions.get((cell["master"], p)) == "output" and n is not None]
                if len(outputs) == 1:
                    return outputs[0]
        return net

    leaves = {}         # patched net -> description
    residual = {}       # patched cell name -> True
    sink_cells = {}     # sink -> cells of its residual cone
    sink_leaves = {}

    def anchor_of(sink):
        return place.get(sink[1])

    def walk(sink, anchor):
        cells, used = [], set()
        stack = [sink_net(sink)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ("0", "1"):
                leaves[net] = {"kind": "constant", "value": int(net)}
                used.add(net)
                continue
            driver = patched.driver.get(net)
            if driver is None:
                fail(f"patched net {net} is undriven")
            if driver[0] == "port":
                if driver[1] not in start.ports:
                    fail(f"port {driver[1]} is not in the released top")
                leaves[net] = {"kind": "port", "net": port_net(driver[1]), "name": driver[1]}
                used.add(net)
                continue
            cell_name, pin = driver
            if patched_sim.is_leaf_driver(driver):
                if cell_name in new:
                    leaves[net] = {"kind": "new", "cell": cell_name, "pin": pin}
                else:
                    found = start.cells.get(cell_name)
                    if found is None or found["pins"].get(pin) is None:
                        fail(f"{cell_name}/{pin} has no net in the released top")
                    leaves[net] = {"kind": "register", "net": found["pins"][pin], "cell": cell_name, "pin": pin}
                used.add(net)
                continue
            if net in leaves and leaves[net]["kind"] == "match":
                used.add(net)
                continue
            found = matches(net, anchor)
            if found:
                leaves[net] = {"kind": "match", "net": found[0], "how": found[1], "inverted": found[2]}
                used.add(net)
                continue
            cell = patched.cells[cell_name]
            if cell_name not in cells:
                cells.append(cell_name)
            residual[cell_name] = True
            stack.extend(n for p, n in cell["pins"].items()
                         if n is not None and patched_directions.get((cell["master"], p)) != "output")
        return cells, used

    # Changed sinks first, whose places are known, then the new registers,
    # placed from what they read and what reads them
    ordered = [s for s in sinks if s[1] not in new] + [s for s in sinks if s[1] in new]
    for sink in ordered:
        if sink[1] in new and sink[1] not in place:
            near = []
            for net in patched_sim.cone_nets(sink_net(sink)):
                driver = patched.driver.get(net)
                if driver and driver[0] in start.cells and driver[0] not in new:
                    cell = start.cells[driver[0]]
                    near.append((cell["x"], cell["y"]))
            for other in ordered:
                if other[1] in place and other[1] not in new:
                    cone = patched_sim.cone_nets(sink_net(other))
                    q = [n for p, n in patched.cells[sink[1]]["pins"].items()
                         if patched_directions.get((patched.cells[sink[1]]["master"], p)) == "output"]
                    if any(n in cone for n in q):
                        near.append(place[other[1]])
            if near:
                place[sink[1]] = (sum(p[0] for p in near) / len(near), sum(p[1] for p in near) / len(near))
        cells, used = walk(sink, place.get(sink[1]))
        sink_cells[sink] = cells
        sink_leaves[sink] = sorted(used)

    # New registers with no released neighbour take the mean of the new
    # registers next to them
    for _ in range(3):
        for sink in ordered:
            name = sink[1]
            if name in place:
                continue
            near = []
            for net in sink_leaves[sink]:
                if leaves[net]["kind"] == "new" and leaves[net]["cell"] in place:
                    near.append(place[leaves[net]["cell"]])
            for other in ordered:
                if other[1] in place:
                    for net in sink_leaves[other]:
                        if leaves[net]["kind"] == "new" and leaves[net]["cell"] == name:
                            near.append(place[other[1]])
            if near:
                place[name] = (sum(p[0] for p in near) / len(near), sum(p[1] for p in near) / len(near))
    for name in new:
        if name not in place:
            fail(f"no place for new register {name}")

    # ------------------------------------------------------------------------
    # Residual logic as plain expressions for Yosys and ABC
    # ------------------------------------------------------------------------
    symbols = {}

    def symbol(net):
        if net not in symbols:
            symbols[net] = f"n{len(symbols)}"
        return symbols[net]

    inputs = sorted(n for n in leaves if leaves[n]["kind"] != "constant")
    outputs = []
    for sink in ordered:
        outputs.append((f"out{len(outputs)}", sink_net(sink), sink))
    lines = []
    for cell_name in sorted(residual):
        cell = patched.cells[cell_name]
        for pin, net in cell["pins"].items():
            if patched_directions.get((cell["master"], pin)) != "output" or net is None:
                continue
            expression = compile_function(masters[cell["master"]]["pins"][pin]["function"])
            for other, other_net in cell["pins"].items():
                if other == pin:
                    continue
                if other_net in ("0", "1"):
                    value = "1'b0" if other_net == "0" else "1'b1"
                else:
                    value = symbol(other_net) if other_net is not None else "1'b0"
                expression = expression.replace(f"v[{other!r}]", value)
            expression = expression.replace("(-1)", "1'b1")
            lines.append(f"    assign {symbol(net)} = {expression};")
    # An inverted match enters under its own port, named after its symbol
    def port_of(net):
        return symbol(net) + ("_inv" if leaves[net].get("inverted") else "")

    names = [port_of(n) for n in inputs] + [o[0] for o in outputs]
    with open(args.cone, "w") as handle:
        handle.write(f"module eco_cone ({', '.join(names)});\n")
        for net in inputs:
            handle.write(f"    input {port_of(net)};\n")
        for name, _, _ in outputs:
            handle.write(f"    output {name};\n")
        for net, name in symbols.items():
            if net not in inputs or leaves[net].get("inverted"):
                handle.write(f"    wire {name};\n")
        for net in inputs:
            if leaves[net].get("inverted"):
                handle.write(f"    assign {symbol(net)} = ~{port_of(net)};\n")
        handle.write("\n".join(lines) + "\n")
        for name, net, _ in outputs:
            value = {"0": "1'b0", "1": "1'b1"}.get(net, symbol(net) if net in symbols else None)
            handle.write(f"    assign {name} = {value};\n")
        handle.write("endmodule\n")

    state = {
        "sinks": [list(s) for s in ordered],
        "new": {name: {"master": patched.cells[name]["master"],
                       "clock": clock_port(patched, name, masters),
                       "pins": patched.cells[name]["pins"]} for name in new},
        "place": place,
        "leaves": leaves,
        "symbols": symbols,
        "outputs": [[name, net, list(sink)] for name, net, sink in outputs],
        "residual": {sink_key(s): sink_cells[s] for s in ordered},
        "sink_leaves": {sink_key(s): sink_leaves[s] for s in ordered},
        "raw": {name: start.cells[name]["raw"] for name in set(s[1] for s in ordered) if name in start.cells},
    }
    json.dump(state, open(args.state, "w"), indent=1)

    print(f"eco_cones: {len(new)} new registers, {len([s for s in ordered if s[1] not in new])} changed pins, "
          f"{len(residual)} patched cells in the residual cones, {len(inputs)} cut nets")
    for sink in ordered:
        kinds = {}
        for net in sink_leaves[sink]:
            kinds[leaves[net]["kind"]] = kinds.get(leaves[net]["kind"], 0) + 1
        print(f"  {sink_key(sink):36s} {len(sink_cells[sink]):3d} cells, cut {kinds}")


def sink_key(sink):
    return "/".join(sink[1:])


def clock_port(netlist, name, masters):
    cell = netlist.cells[name]
    info = masters[cell["master"]]
    for pin, entry in info["pins"].items():
        if entry["clock"] and pin in cell["pins"]:
            net = cell["pins"][pin]
            driver = netlist.driver.get(net)
            while driver is not None and driver[0] != "port":
                upstream = netlist.cells[driver[0]]
                inputs = [n for p, n in upstream["pins"].items() if masters[upstream["master"]]["pins"].get(p, {}).get("direction") == "input"]
                if len(inputs) != 1:
                    break
                driver = netlist.driver.get(inputs[0])
            return driver[1] if driver is not None and driver[0] == "port" else None
    return None


# ----------------------------------------------------------------------------
# assign: mapped gates and new registers onto the nearest free spares
# ----------------------------------------------------------------------------
def genlib_forms(path):
    forms = {}
    for line in open(path):
        match = re.match(r"GATE\s+(\S+)\s+\S+\s+(\w+)=([^;]+);", line)
        if not match or match.group(1) in ("zero", "one"):
            continue
        name, output, expression = match.groups()
        parts = name.split("__")
        ties = dict(part.rsplit("_", 1) for part in parts[1:])
        pins = sorted(set(re.findall(r"[A-Za-z]\w*", expression)) - {"CONST0", "CONST1"})
        code = expression.replace("*", " & ").replace("+", " | ").replace("!", " ~")
        table = 0
        for row in range(1 << len(pins)):
            values = {pin: -((row >> index) & 1) for index, pin in enumerate(pins)}
            if eval(code, {}, values) & 1:
                table |= 1 << row
        forms[name] = {"master": f"sky130_fd_sc_hd__{parts[0]}", "ties": ties, "output": output,
                       "pins": pins, "table": table, "expression": expression}
    return forms


def permuted_table(table, count, order):
    # Truth table of a form whose pin order[i] takes logical input i
    result = 0
    for row in range(1 << count):
        form_row = 0
        for index in range(count):
            if (row >> index) & 1:
                form_row |= 1 << order[index]
        if (table >> form_row) & 1:
            result |= 1 << row
    return result


def hungarian(cost):
    # Least total cost of rows onto distinct columns, rows <= columns
    rows, columns = len(cost), len(cost[0])
    infinity = float("inf")
    u, v = [0.0] * (rows + 1), [0.0] * (columns + 1)
    match, way = [0] * (columns + 1), [0] * (columns + 1)
    for row in range(1, rows + 1):
        match[0] = row
        column0 = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column0] = True
            row0, delta, column1 = match[column0], infinity, 0
            for column in range(1, columns + 1):
                if used[column]:
                    continue
                current = cost[row0 - 1][column - 1] - u[row0] - v[column]
                if current < least[column]:
                    least[column], way[column] = current, column0
                if least[column] < delta:
                    delta, column1 = least[column], column
            for column in range(columns + 1):
                if used[column]:
                    u[match[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if match[column0] == 0:
                break
        while column0:
            column1 = way[column0]
            match[column0] = match[column1]
            column0 = column1
    result = [None] * rows
    for column in range(1, columns + 1):
        if match[column]:
            result[match[column] - 1] = column - 1
    return result


def assign(args):
    state = json.load(open(args.state))
    start, start_directions = read_dump(args.dump)
    masters = liberty_functions(args.liberty)
    start.index(masters, lambda master, pin: start_directions.get((master, pin), "input"))
    prefix = args.spare_prefix
    taken = [name for name in list(start.cells) + list(start.net_type) if name.startswith(f"{args.tag}_")]
    if taken:
        fail(f"the released top already names {len(taken)} cells and nets {args.tag}_*, for example {taken[0]}")
    forms = genlib_forms(args.genlib)
    module = json.load(open(args.mapped))["modules"]["eco_cone"]
    symbol_net = {symbol: net for net, symbol in state["symbols"].items()}
    leaves = state["leaves"]

    bit_input, outputs = {}, {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            bit_input[port["bits"][0]] = name
        else:
            outputs[name] = port["bits"][0]
    output_sink = {name: sink for name, _, sink in state["outputs"]}

    # Spares: free gates, free flops by clock and master, and each group's tie
    spares, flops, ties, group_of = [], {}, {}, {}
    for name, cell in start.cells.items():
        group = re.match(rf"^({re.escape(prefix)}\d+)_", name)
        if not group:
            continue
        group_of[name] = group.group(1)
        if name.endswith("_tie"):
            ties[group.group(1)] = cell
            continue
        if any(start_directions.get((cell["master"], p)) == "output" and n for p, n in cell["pins"].items()):
            continue
        clock = re.match(rf"^{re.escape(prefix)}\d+_([a-z]+)_", name)
        if clock and masters[cell["master"]]["sequential"]:
            flops.setdefault((clock.group(1), cell["master"]), []).append(name)
        else:
            spares.append(name)

    # Mapped gates, each with every spare form that gives its function
    gates = []
    constants = {}
    for name, cell in module["cells"].items():
        kind = cell["type"].lstrip("\\")
        if kind in ("zero", "one"):
            for bit in cell["connections"]["Y"]:
                constants[bit] = int(kind == "one")
            continue
        form = forms[kind]
        logical = form["pins"]
        ways = []
        for other_name, other in forms.items():
            if len(other["pins"]) != len(logical):
                continue
            for order in itertools.permutations(range(len(logical))):
                if permuted_table(other["table"], len(logical), order) == form["table"]:
                    ways.append((other_name, {logical[i]: other["pins"][order[i]] for i in range(len(logical))}))
        gates.append({"name": name, "form": kind, "ways": ways,
                      "inputs": {pin: cell["connections"][pin][0] for pin in logical},
                      "output": cell["connections"][form["output"]][0]})
    driven = {gate["output"]: gate for gate in gates}
    readers = {}
    for gate in gates:
        for bit in gate["inputs"].values():
            readers.setdefault(bit, []).append(gate)

    def source(bit):
        if isinstance(bit, str):
            return ("constant", int(bit == "1"))
        if bit in constants:
            return ("constant", constants[bit])
        if bit in bit_input:
            leaf = leaves[symbol_net[bit_input[bit].removesuffix("_inv")]]
            if leaf["kind"] == "new":
                return ("new", leaf["cell"])
            if leaf["kind"] == "constant":
                return ("constant", leaf["value"])
            return ("net", leaf["net"])
        return ("gate", driven[bit]["name"])

    def driver_place(net):
        driver = start.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return None
        cell = start.cells[driver[0]]
        return (cell["x"], cell["y"])

    def distance(a, b):
        return math.hypot(a[0] - b[0], a[1] - b[1])

    # ------------------------------------------------------------------------
    # Flops first: each new register on the nearest free spare flop of its
    # master and clock, at the place of the logic that it joins
    # ------------------------------------------------------------------------
    flop_chosen = {}
    for register, entry in sorted(state["new"].items(), key=lambda item: item[0]):
        where = tuple(state["place"][register])
        free = [s for s in flops.get((entry["clock"], entry["master"]), []) if s not in flop_chosen.values()]
        if not free:
            fail(f"no free spare {entry['master']} on {entry['clock']} for {register}")
        best = min(free, key=lambda s: distance(where, (start.cells[s]["x"], start.cells[s]["y"])))
        flop_chosen[register] = best

    # ------------------------------------------------------------------------
    # Gates: least total distance, by assignment over every spare that has
    # a form of the gate's function; each gate's place is then the mean of
    # what it is wired to, and the assignment is made again
    # ------------------------------------------------------------------------
    place = {}
    for gate in gates:
        points = []
        for bit in gate["inputs"].values():
            kind = source(bit)
            if kind[0] == "net" and driver_place(kind[1]):
                points.append(driver_place(kind[1]))
            elif kind[0] == "new":
                cell = start.cells[flop_chosen[kind[1]]]
                points.append((cell["x"], cell["y"]))
        for name, bit in outputs.items():
            if bit == gate["output"]:
                sink = output_sink[name]
                target = flop_chosen.get(sink[1], sink[1])
                cell = start.cells[target]
                points.append((cell["x"], cell["y"]))
        place[gate["name"]] = points

    def centre(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    anchors = {}
    for gate in gates:
        if place[gate["name"]]:
            anchors[gate["name"]] = centre(place[gate["name"]])
    for _ in range(len(gates)):
        for gate in gates:
            if gate["name"] in anchors:
                continue
            near = [anchors[g["name"]] for g in readers.get(gate["output"], []) if g["name"] in anchors]
            near += [anchors[driven[b]["name"]] for b in gate["inputs"].values()
                     if b in driven and driven[b]["name"] in anchors]
            if near:
                anchors[gate["name"]] = centre(near)

    masters_of_way = {}
    for gate in gates:
        masters_of_way[gate["name"]] = {forms[w[0]]["master"] for w in gate["ways"]}
    candidates = [s for s in spares if any(start.cells[s]["master"] in m for m in masters_of_way.values())]
    chosen = {}
    for round_ in range(4):
        cost = []
        for gate in gates:
            row = []
            for spare in candidates:
                cell = start.cells[spare]
                if cell["master"] in masters_of_way[gate["name"]]:
                    row.append(distance(anchors[gate["name"]], (cell["x"], cell["y"])))
                else:
                    row.append(1e9)
            cost.append(row)
        picked = hungarian(cost)
        chosen = {gate["name"]: candidates[column] for gate, column in zip(gates, picked)}
        for gate in gates:
            points = list(place[gate["name"]])
            for bit in gate["inputs"].values():
                if bit in driven:
                    cell = start.cells[chosen[driven[bit]["name"]]]
                    points.append((cell["x"], cell["y"]))
            for reader in readers.get(gate["output"], []):
                cell = start.cells[chosen[reader["name"]]]
                points.append((cell["x"], cell["y"]))
            anchors[gate["name"]] = centre(points)
    for gate in gates:
        if cost[gates.index(gate)][candidates.index(chosen[gate["name"]])] >= 1e9:
            fail(f"no spare serves {gate['name']} ({gate['form']})")

    # ------------------------------------------------------------------------
    # Wire length: the assignment above counts each gate against a mean
    # place, which let a nor2_1 on spare_15 drive 86 fF towards spare_09
    # (2.47 ns of slew at ss). The gates and new registers are therefore
    # moved and swapped among the spares that serve them while the wire
    # of the change, with a square term on each long net, falls.
    # ------------------------------------------------------------------------
    def position(spare):
        cell = start.cells[spare]
        return (cell["x"], cell["y"])

    def pin_places(net):
        places = []
        driver = start.driver.get(net)
        if driver is not None and driver[0] != "port":
            places.append(position(driver[0]))
        for load, _ in start.loads.get(net, []):
            if load != "port":
                places.append(position(load))
        return places

    item_of = {}
    for gate in gates:
        item_of[("gate", gate["name"])] = chosen[gate["name"]]
    for register, spare in flop_chosen.items():
        item_of[("flop", register)] = spare

    released = {}     # released net -> items that it now also feeds
    wires = []        # new nets: [driver item, load items, fixed places]
    output_loads = {}
    for name, bit in outputs.items():
        sink = output_sink[name]
        load = ("flop", sink[1]) if sink[1] in flop_chosen else position(sink[1])
        output_loads.setdefault(bit, []).append(load)

    def source_item(bit):
        kind = source(bit)
        if kind[0] == "gate":
            return ("gate", kind[1])
        if kind[0] == "new":
            return ("flop", kind[1])
        return kind

    drivers = {}
    for gate in gates:
        for bit in gate["inputs"].values():
            drivers.setdefault(bit, []).append(("gate", gate["name"]))
    for bit, loads in output_loads.items():
        drivers.setdefault(bit, []).extend(loads)
    for bit, loads in drivers.items():
        origin = source_item(bit)
        if origin[0] == "net":
            released.setdefault(origin[1], []).extend(l for l in loads if isinstance(l[0], str))
            continue
        if origin[0] == "constant":
            continue
        wires.append((origin, [l for l in loads if isinstance(l[0], str)],
                      [l for l in loads if not isinstance(l[0], str)]))
    for register, entry in state["new"].items():
        for pin, net in entry["pins"].items():
            if pin in ("CLK", "Q"):
                continue
    released_places = {net: pin_places(net) for net in released}

    def length(points):
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        return (max(xs) - min(xs)) + (max(ys) - min(ys))

    def wire_cost(wire):
        points = [position(item_of[wire[0]])] + [position(item_of[l]) for l in wire[1]] + wire[2]
        value = length(points)
        return value + value * value / 300.0

    def released_cost(net):
        value = 0.0
        for load in released[net]:
            here = position(item_of[load])
            gap = min(abs(here[0] - p[0]) + abs(here[1] - p[1]) for p in released_places[net]) \
                if released_places[net] else 0.0
            value += gap + gap * gap / 300.0
        return value

    touching = {}
    for index, wire in enumerate(wires):
        for item in [wire[0]] + wire[1]:
            touching.setdefault(item, set()).add(("wire", index))
    for net, loads in released.items():
        for item in loads:
            touching.setdefault(item, set()).add(("released", net))

    def cost_of(keys):
        return sum(wire_cost(wires[k[1]]) if k[0] == "wire" else released_cost(k[1]) for k in keys)

    def total():
        return cost_of(set().union(*touching.values()) if touching else set())

    serves = {}
    for gate in gates:
        serves[("gate", gate["name"])] = [s for s in candidates
                                          if start.cells[s]["master"] in masters_of_way[gate["name"]]]
    for register, entry in state["new"].items():
        serves[("flop", register)] = list(flops.get((entry["clock"], entry["master"]), []))

    before_search = total()
    for sweep in range(30):
        improved = False
        holder = {spare: item for item, spare in item_of.items()}
        for item in list(item_of):
            for spare in serves[item]:
                current = item_of[item]
                if spare == current:
                    continue
                other = holder.get(spare)
                if other is not None and current not in serves[other]:
                    continue
                keys = set(touching.get(item, set())) | (set(touching.get(other, set())) if other else set())
                was = cost_of(keys)
                item_of[item] = spare
                if other is not None:
                    item_of[other] = current
                if cost_of(keys) < was - 1e-6:
                    holder[spare] = item
                    if other is not None:
                        holder[current] = other
                    else:
                        holder.pop(current, None)
                    improved = True
                else:
                    item_of[item] = current
                    if other is not None:
                        item_of[other] = spare
        if not improved:
            break
    print(f"eco_cones: wire cost {before_search:.0f} by mean places, {total():.0f} after {sweep + 1} sweeps")
    for item, spare in item_of.items():
        if item[0] == "gate":
            chosen[item[1]] = spare
        else:
            flop_chosen[item[1]] = spare
    # Each spare's distance from the logic it joins: from the mean of the
    # other pins of its new nets and the nearest pin of each released net
    # that it reads
    joined = {}
    for wire in wires:
        points = {item: position(item_of[item]) for item in [wire[0]] + wire[1]}
        for item in points:
            joined.setdefault(item, []).extend([p for other, p in points.items() if other != item] + wire[2])
    for net, loads in released.items():
        for item in loads:
            here = position(item_of[item])
            if released_places[net]:
                joined.setdefault(item, []).append(
                    min(released_places[net], key=lambda p: abs(here[0] - p[0]) + abs(here[1] - p[1])))
    gap_of = {}
    for item, points in joined.items():
        gap_of[item] = distance(position(item_of[item]), centre(points))
    # The base pattern *.meta_reg misses a synchronizer's first stage on a
    # spare, so the change's SDC of each mode bounds it by instance
    for register, spare in flop_chosen.items():
        if not register.endswith("meta_reg"):
            continue
        if not args.sdc:
            fail(f"{register} is a first stage on {spare}, and the change has no SDC to bound {spare}/D")
        for path in args.sdc:
            if not os.path.isfile(path):
                fail(f"{register} is a first stage on {spare}, and the change has no {path} to bound {spare}/D")
            if not re.search(rf"\b{re.escape(spare)}/D\b", open(path).read()):
                fail(f"{path} does not bound {spare}/D, the first stage chosen for {register}")

    # Spares that the change's SDC and crossings name must hold their
    # registers, so that a changed base cannot move them unseen
    if args.named:
        for number, line in enumerate(open(args.named), 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 2:
                fail(f"{args.named}, line {number}: expected a spare and a register, read {line.strip()!r}")
            spare, register = fields
            if register not in flop_chosen:
                fail(f"{args.named} names {register}, which is no new register of the change")
            if flop_chosen[register] != spare:
                fail(f"{args.named} names {spare} for {register}, which the stage put on {flop_chosen[register]}")

    # ------------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------------
    raw = {name: cell["raw"] for name, cell in start.cells.items()}
    new_nets = []

    def new_net(label):
        name = f"{args.tag}_" + re.sub(r"[^A-Za-z0-9_.]", "_", label)
        new_nets.append(name)
        return name

    register_nets = {register: new_net(register.removesuffix("_reg")) for register in flop_chosen}
    gate_nets = {}
    for index, gate in enumerate(gates):
        gate_nets[gate["name"]] = new_net(f"n{index}")

    def tie(spare, value):
        return ties[group_of[spare]]["pins"]["HI" if value else "LO"]

    def net_of(bit, spare):
        kind = source(bit)
        if kind[0] == "constant":
            return tie(spare, kind[1])
        if kind[0] == "new":
            return register_nets[kind[1]]
        if kind[0] == "gate":
            return gate_nets[kind[1]]
        return kind[1]

    edits, rows = [], []
    for gate in gates:
        spare = chosen[gate["name"]]
        cell = start.cells[spare]
        way = next(w for w in gate["ways"] if forms[w[0]]["master"] == cell["master"])
        form = forms[way[0]]
        for logical, pin in way[1].items():
            edits.append(("connect", raw[spare], pin, net_of(gate["inputs"][logical], spare)))
        for pin, value in form["ties"].items():
            if cell["pins"][pin] != tie(spare, value == "hi"):
                edits.append(("connect", raw[spare], pin, tie(spare, value == "hi")))
        edits.append(("connect", raw[spare], form["output"], gate_nets[gate["name"]]))
        rows.append([spare, cell["master"], way[0].split("__", 1)[-1] if "__" in way[0] else "",
                     gate["name"], gap_of.get(("gate", gate["name"]), 0.0), gate, way[0]])
    for register, spare in flop_chosen.items():
        cell = start.cells[spare]
        edits.append(("connect", raw[spare], "Q", register_nets[register]))
        rows.append([spare, cell["master"], "", register, gap_of.get(("flop", register), 0.0), None, None])

    # Sinks onto the cone outputs. A sink whose output is a leaf or a
    # constant takes that net straight.
    for name, net, sink in state["outputs"]:
        register = sink[1]
        instance = flop_chosen.get(register, register)
        edits.append(("connect", raw[instance], sink[2], net_of(outputs[name], instance)))

    with open(args.edits, "w") as handle:
        for net in new_nets:
            handle.write("{net} {%s}\n" % net)
        for kind, instance, pin, net in edits:
            handle.write("{%s} {%s} {%s} {%s}\n" % (kind, instance, pin, net))

    # ------------------------------------------------------------------------
    # Mapping report
    # ------------------------------------------------------------------------
    def served(gate):
        found, stack, seen = [], [gate], set()
        while stack:
            current = stack.pop()
            if current["name"] in seen:
                continue
            seen.add(current["name"])
            for name, bit in outputs.items():
                if bit == current["output"]:
                    found.append("/".join(output_sink[name][1:]))
            stack.extend(readers.get(current["output"], []))
        return sorted(set(found))

    def operands(gate):
        words = []
        for logical, bit in gate["inputs"].items():
            kind = source(bit)
            words.append(plain(kind[1]) if kind[0] in ("net", "new") else
                         f"tie {kind[1]}" if kind[0] == "constant" else f"n{gates.index(driven[bit])}")
        return ", ".join(words)

    def function_text(gate):
        text = forms[gate["form"]]["expression"]
        for logical, bit in gate["inputs"].items():
            kind = source(bit)
            word = plain(kind[1]) if kind[0] in ("net", "new") else \
                f"tie {kind[1]}" if kind[0] == "constant" else f"n{gates.index(driven[bit])}"
            text = re.sub(rf"\b{logical}\b", word, text)
        return text.replace("*", " & ").replace("+", " | ")

    rows.sort(key=lambda row: row[0])
    kinds = {}
    for row in rows:
        short = row[1].replace("sky130_fd_sc_hd__", "")
        kinds[short] = kinds.get(short, 0) + 1
    with open(args.report, "w") as handle:
        handle.write(f"{'spare':24s} {'cell':9s} {'tied':10s} {'distance':>9s}  function\n")
        for spare, master, tied, what, gap, gate, form in rows:
            short = master.replace("sky130_fd_sc_hd__", "")
            if gate is None:
                function = f"register {what} on {state['new'][what]['clock']}"
            else:
                function = (f"n{gates.index(gate)} = {function_text(gate)}, for {', '.join(served(gate))}")
            handle.write(f"{spare:24s} {short:9s} {tied:10s} {gap:6.1f} um  {function}\n")
        handle.write("\n")
        handle.write("Spares used by kind: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())) + "\n")
        handle.write(f"Spares used: {len(rows)} ({len(gates)} gates, {len(flop_chosen)} flops) "
                     f"in {len(set(group_of[r[0]] for r in rows))} groups\n")
        handle.write(f"Largest distance: {max(r[4] for r in rows):.1f} um ({max(rows, key=lambda r: r[4])[0]})\n")
        handle.write(f"New nets: {len(new_nets)}\n\nSinks and their cuts\n")
        for name, net, sink in state["outputs"]:
            key = "/".join(sink[1:])
            cut = state["sink_leaves"][key]
            handle.write(f"  {key:36s} {len(state['residual'][key]):3d} patched cells, {len(cut)} cut nets\n")
            for net in cut:
                leaf = leaves[net]
                target = leaf.get("net", leaf.get("cell", leaf.get("value")))
                how = leaf.get("how", "") + (", inverted" if leaf.get("inverted") else "")
                handle.write(f"      {net:32s} {leaf['kind']:9s} {plain(str(target))} {how}\n")
    print(open(args.report).read().split("\nSinks and")[0])


# ----------------------------------------------------------------------------
# map: the residual logic onto the spare gates with ABC
# ----------------------------------------------------------------------------
# Each spare gate serves in its own function and, with one input on its
# group's tie net, in each reduced form that still reads all its other
# inputs and is no plain buffer. Forms equal to one already taken, up to
# the order of their pins, are left out. ABC sees each form as a gate of
# its own, named master__pin_tie.
def truth_table(expression, pins, fixed):
    code = compile(expression, "function", "eval")
    table = 0
    for row in range(1 << len(pins)):
        values = {pin: -((row >> index) & 1) for index, pin in enumerate(pins)}
        values.update({pin: -value for pin, value in fixed.items()})
        if eval(code, {}, {"v": values}) & 1:
            table |= 1 << row
    return table


def reads_every_pin(table, count):
    for index in range(count):
        if all((table >> row & 1) == (table >> (row | 1 << index) & 1)
               for row in range(1 << count) if not row >> index & 1):
            return False
    return True


def same_up_to_order(first, second, count):
    return any(permuted_table(first, count, order) == second
               for order in itertools.permutations(range(count)))


# Least sum of products of a table, by brute force over its prime cubes
def products(table, pins):
    count = len(pins)
    rows = range(1 << count)
    cubes = []
    for mask in rows:
        for value in rows:
            if value & ~mask:
                continue
            covered = frozenset(row for row in rows if row & mask == value)
            if all(table >> row & 1 for row in covered):
                cubes.append((mask, value, covered))
    primes = [cube for cube in cubes if not any(other[2] > cube[2] for other in cubes)]
    ones = {row for row in rows if table >> row & 1}
    for size in range(len(primes) + 1):
        covers = [subset for subset in itertools.combinations(primes, size)
                  if ones <= set().union(*[cube[2] for cube in subset])]
        if covers:
            cover = min(covers, key=lambda subset: sum(bin(cube[0]).count("1") for cube in subset))
            break
    terms = []
    for mask, value, _ in cover:
        literals = [("" if value >> index & 1 else "!") + pin for index, pin in enumerate(pins) if mask >> index & 1]
        terms.append(literals)
    return terms


def expression_text(table, pins):
    def text(terms):
        parts = ["*".join(term) if len(terms) == 1 or len(term) == 1 else "(" + "*".join(term) + ")"
                 for term in terms]
        return "+".join(parts)

    def weight(terms, negated):
        literals = sum(len(term) for term in terms)
        return (literals, sum(literal.startswith("!") for term in terms for literal in term) + negated)

    plain_terms = products(table, pins)
    inverse_terms = products(~table & ((1 << (1 << len(pins))) - 1), pins)
    if weight(inverse_terms, 1) < weight(plain_terms, 0):
        inner = text(inverse_terms)
        return "!" + inner if len(inverse_terms) == 1 and len(inverse_terms[0]) == 1 else f"!({inner})"
    return text(plain_terms)


def spare_forms(liberty, masters):
    functions = liberty_functions(liberty)
    forms = {}
    for master in masters:
        if master not in functions:
            fail(f"no cell {master} in {liberty}")
        info = functions[master]
        outputs = [pin for pin, entry in info["pins"].items() if entry["direction"] == "output" and entry["function"]]
        if info["sequential"] or len(outputs) != 1:
            print(f"eco_cones: {master} is no gate of one output and takes no part in the mapping")
            continue
        output = outputs[0]
        pins = [pin for pin, entry in info["pins"].items() if entry["direction"] == "input"]
        expression = compile_function(info["pins"][output]["function"])
        full = truth_table(expression, pins, {})
        kept = [(output, expression_text(full, pins), {}, full, len(pins))]
        for pin in reversed(pins):
            others = [other for other in pins if other != pin]
            for value, tie in ((0, "lo"), (1, "hi")):
                table = truth_table(expression, others, {pin: value})
                if not others or not reads_every_pin(table, len(others)):
                    continue
                if len(others) == 1 and table == 0b10:
                    continue
                if any(count == len(others) and same_up_to_order(table, other, count)
                       for _, _, _, other, count in kept):
                    continue
                kept.append((output, expression_text(table, others), {pin: tie}, table, len(others)))
        tied = sorted(kept[1:], key=lambda form: (list(form[2].values())[0] == "hi", pins.index(list(form[2])[0])))
        forms[master.replace("sky130_fd_sc_hd__", "")] = \
            [(f"{output}={text};", ties) for output, text, ties, _, _ in [kept[0]] + tied]
    return forms


def form_name(master, ties):
    return master + "".join(f"__{pin}_{tie}" for pin, tie in sorted(ties.items()))


def write_genlib(path, weights, forms):
    with open(path, "w") as handle:
        handle.write("GATE zero 0 Y=CONST0;\nGATE one 0 Y=CONST1;\n")
        for short, entries in forms.items():
            for expression, ties in entries:
                handle.write(f"GATE {form_name(short, ties)} {weights[short]:.4f} {expression} "
                             "PIN * UNKNOWN 1 999 1 0 1 0\n")


def map_cone(args):
    import subprocess
    masters = args.masters
    forms = spare_forms(args.liberty, sorted(set(masters), key=masters.index))
    if not forms:
        fail("the spare gates hold no gate of one output")
    shorts = [m.replace("sky130_fd_sc_hd__", "") for m in masters]
    per_group = {short: shorts.count(short) for short in forms}
    weights = {short: 1.0 for short in per_group}
    best = None
    history = []
    for iteration in range(args.iterations):
        write_genlib(args.genlib, weights, forms)
        script = "\n".join([
            f"read_verilog {args.cone}",
            "synth -top eco_cone -flatten",
            f"abc -genlib {args.genlib}",
            "opt_clean -purge",
            f"write_json {args.mapped}.try",
        ])
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode:
            fail("yosys: " + result.stderr[-2000:])
        module = json.load(open(f"{args.mapped}.try"))["modules"]["eco_cone"]
        counts = {short: 0 for short in per_group}
        for cell in module["cells"].values():
            kind = cell["type"].lstrip("\\").split("__")[0]
            if kind in ("zero", "one"):
                continue
            counts[kind] += 1
        # Groups that the mapping needs: the most used master over its
        # count in a group
        pressure = {short: counts[short] / per_group[short] for short in per_group}
        groups = max(pressure.values())
        total = sum(counts.values())
        history.append((iteration, groups, total, dict(counts)))
        if best is None or (total, groups) < (best[1], best[0]):
            best = (groups, total, open(f"{args.mapped}.try").read(), dict(counts), dict(weights))
        # The next try draws its weights at random around the best so far,
        # because ABC's choice moves in steps and a steered update swings
        rng = random.Random(iteration)
        base = best[4]
        weights = {short: base[short] * math.exp(rng.uniform(-0.7, 0.7)) for short in base}
    open(args.mapped, "w").write(best[2])
    os.remove(f"{args.mapped}.try")
    for iteration, groups, total, counts in history:
        print(f"eco_cones: map {iteration:2d}: {total:3d} gates, {groups:4.1f} groups, "
              + " ".join(f"{k} {v}" for k, v in counts.items()))
    print(f"eco_cones: mapped onto {best[1]} spare gates, at least {math.ceil(best[0])} groups: "
          + " ".join(f"{k} {v}" for k, v in best[3].items()))


def restrict(args):
    text, spans = liberty_cells(args.liberty)
    first = min(start for start, _ in spans.values())
    body = [text[:first]]
    for name in args.cells:
        if name not in spans:
            fail(f"no cell {name} in {args.liberty}")
        start, end = spans[name]
        body.append(text[start:end] + "\n")
    body.append("}\n")
    open(args.output, "w").write("".join(body))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("find")
    command.add_argument("--liberty", required=True)
    command.add_argument("--patched", required=True)
    command.add_argument("--dump", required=True)
    command.add_argument("--spare-prefix", default="spare_")
    command.add_argument("--cone", required=True)
    command.add_argument("--state", required=True)
    command = commands.add_parser("assign")
    command.add_argument("--liberty", required=True)
    command.add_argument("--dump", required=True)
    command.add_argument("--state", required=True)
    command.add_argument("--mapped", required=True)
    command.add_argument("--genlib", required=True)
    command.add_argument("--spare-prefix", default="spare_")
    command.add_argument("--tag", required=True)
    command.add_argument("--sdc", action="append", default=[])
    command.add_argument("--named")
    command.add_argument("--edits", required=True)
    command.add_argument("--report", required=True)
    command = commands.add_parser("map")
    command.add_argument("--liberty", required=True)
    command.add_argument("--cone", required=True)
    command.add_argument("--genlib", required=True)
    command.add_argument("--mapped", required=True)
    command.add_argument("--iterations", type=int, default=16)
    command.add_argument("masters", nargs="+")
    command = commands.add_parser("restrict")
    command.add_argument("--liberty", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("cells", nargs="+")
    args = parser.parse_args()
    {"find": find, "map": map_cone, "assign": assign, "restrict": restrict}[args.command](args)


if __name__ == "__main__":
    main()
