#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_run.py  Scan shift simulation of a placed level
# ----------------------------------------------------------------------------
# Seen to fail once on a netlist copy with chain 1 cut at its 447th flop:
#   tests/scan/scan_run.py tg_channel 4 --cut 1
#   FAIL scan tg_channel: chain 1 broken in the netlist (0 next stops after
#   446 flops, at net \g_pin[1].u_reorder.entry[110]); chain 1 passed no
#   pattern in 957 cycles; 2677 of 3570 scan flops on the chains. 4 chains
#   of 892 none 892 893 flops, ...
# and on a plain functional flop beside a spare group's flops:
#   tests/scan/scan_run.py tg_channel 4 --netlist tests/cases/scan_plain_flop.v
#   FAIL scan tg_channel: 1 plain flops outside the spares, first hold_reg.
#   4 chains of 1 1 1 1 flops, 4 of 4 scan flops chained, 2 spare flops, ...
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT  = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tests", "scan", "scan_tb.v")
WRITE = os.path.join(ROOT, "tests", "scan", "write_netlist.tcl")

sys.path.insert(0, os.path.join(ROOT, "tests"))
import kit_models  # noqa: E402

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdf[a-z]*_\d+$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__df[a-z]*_\d+$")
BUFFER    = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER  = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv)_\d+$")

level_name = "scan"


def fail(message):
    print(f"FAIL scan {level_name}: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
# Reads the structural Verilog that OpenROAD writes: port and wire
# declarations, cell and block instances with named pins, and plain assigns.
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][\w]+|\d+)|(\S))")


class Instance:
    def __init__(self, master, name, pins, span):
        self.master = master
        self.name   = name
        self.pins   = pins
        self.span   = span


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = []
        self.direction = {}
        self.ranges    = {}
        self.instances = []
        self.assigns   = []
        self.loads     = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokenize(text):
    tokens = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        value = next(group for group in match.groups() if group is not None)
        tokens.append((value, match.start(match.lastindex), match.end()))
        position = match.end()
    return tokens


def read_netlist(path, modules):
    with open(path) as handle:
        text = handle.read()
    plain  = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)
    plain  = re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), plain)
    tokens = tokenize(plain)
    cursor = 0

    def peek():
        return tokens[cursor][0] if cursor < len(tokens) else None

    def take(expected=None):
        nonlocal cursor
        if cursor >= len(tokens):
            raise ValueError(f"{path}: unexpected end")
        value = tokens[cursor][0]
        if expected is not None and value != expected:
            raise ValueError(f"{path}: '{expected}' expected near offset {tokens[cursor][1]}, '{value}' found")
        cursor += 1
        return value

    def take_range():
        take("[")
        msb = int(take())
        lsb = msb
        if peek() == ":":
            take(":")
            lsb = int(take())
        take("]")
        return msb, lsb

    def expression(module):
        if peek() == ")":
            return []
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        name = take()
        if re.match(r"^\d", name):
            width = int(name.split("'")[0]) if "'" in name else 32
            return ["const"] * width
        if peek() == "[":
            msb, lsb = take_range()
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(name)

    module = None
    while cursor < len(tokens):
        word = take()
        if module is None:
            if word != "module":
                raise ValueError(f"{path}: 'module' expected, '{word}' found")
            module = Module(take())
            take("(")
            while peek() != ")":
                value = take()
                if value != ",":
                    module.ports.append(value)
            take(")")
            take(";")
        elif word == "endmodule":
            modules[module.name] = module
            module = None
        elif word in ("input", "output", "inout", "wire"):
            declared = None
            if peek() == "[":
                declared = take_range()
            while True:
                name = take()
                if declared:
                    module.ranges[name] = declared
                if word != "wire":
                    module.direction[name] = word
                if peek() == ",":
                    take(",")
                    continue
                take(";")
                break
        elif word == "assign":
            left = expression(module)
            take("=")
            right = expression(module)
            take(";")
            module.assigns += list(zip(left, right))
        else:
            start = tokens[cursor - 1][1]
            if peek() == "#":
                raise ValueError(f"{path}: parameters of {word} are not read")
            name = take()
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression(module)
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append(Instance(word, name, pins, (start, tokens[cursor - 1][2])))
    if module is not None:
        raise ValueError(f"{path}: module {module.name} has no end")
    return text


def index_loads(module):
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            for position, net in enumerate(bits):
                module.loads.setdefault(net, []).append((instance, pin, position))
    for left, right in module.assigns:
        module.loads.setdefault(right, []).append(("assign", left, 0))


def load_level(level, netlist, blocks):
    modules = {}
    try:
        for path in blocks:
            read_netlist(path, modules)
        text = read_netlist(netlist, modules)
    except ValueError as error:
        fail(str(error))
    if level not in modules:
        fail(f"{netlist} has no module {level}")
    for module in modules.values():
        index_loads(module)
    return modules, modules[level], text


# ----------------------------------------------------------------------------
# Chain tracer
# ----------------------------------------------------------------------------
# Follows a chain from a scan input through the flops' SCD to Q, across
# buffers, inverters and assigns, and through blocks that carry their own
# chains, to a scan output. Every step must reach exactly one next flop,
# block or scan output.
class ChainError(Exception):
    pass


def next_stops(module, modules, net, inversions):
    stops = []
    queue = [(net, inversions)]
    seen  = set()
    while queue:
        current, parity = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.match(r"^scan_out\[\d+\]$", current) or current == "scan_out":
            stops.append(("out", current, parity))
        for instance, pin, position in module.loads.get(current, []):
            if instance == "assign":
                queue.append((pin, parity))
                continue
            master = instance.master
            if SCAN_FLOP.match(master) and pin == "SCD":
                stops.append(("flop", instance, parity))
            elif BUFFER.match(master) and pin == "A":
                queue += [(bit, parity) for bit in instance.pins.get("X", [])]
            elif INVERTER.match(master) and pin == "A":
                queue += [(bit, parity + 1) for bit in instance.pins.get("Y", [])]
            elif master in modules and pin == "scan_in":
                stops.append(("block", (instance, modules[master].bits(pin)[position]), parity))
    return stops


def trace(module, modules, start, visited, prefix=""):
    net        = start
    inversions = 0
    flops      = 0
    while True:
        stops = next_stops(module, modules, net, inversions)
        if len(stops) != 1:
            raise ChainError(f"{len(stops)} next stops after {flops} flops, at net {net}")
        kind, stop, inversions = stops[0]
        if kind == "out":
            return stop, flops, inversions
        if kind == "flop":
            path = prefix + stop.name
            if path in visited:
                raise ChainError(f"flop {path} reached twice")
            visited.add(path)
            flops += 1
            outputs = stop.pins.get("Q", [])
            if len(outputs) != 1 or outputs[0] == "const":
                raise ChainError(f"flop {stop.name} has no Q net")
            net = outputs[0]
            continue

        # A block: trace its own chain from the pin it is entered at
        instance, inner_start = stop
        block = modules[instance.master]
        inner_out, inner_flops, inner_inversions = trace(block, modules, inner_start, visited,
                                                         f"{prefix}{instance.name}/")
        flops      += inner_flops
        inversions += inner_inversions
        pin   = inner_out.split("[")[0]
        bits  = instance.pins.get(pin, [])
        order = block.bits(pin)
        net   = bits[order.index(inner_out)] if len(bits) == len(order) else None
        if net is None or net == "const":
            raise ChainError(f"{instance.name} pin {inner_out} is not connected")


# Spare flops are plain flops known by the level's SPARE_PREFIX alone.
# Every other plain flop is a fault, since it stays out of every chain.
def spare_prefix(module):
    path = os.path.join(ROOT, "flow", f"{module}.mk")
    if not os.path.isfile(path):
        fail(f"{path} is missing, which names the spare cells of {module}")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*SPARE_PREFIX\s*:?=\s*(\S+)\s*$", line)
            if match:
                return match.group(1)
    fail(f"{path} sets no SPARE_PREFIX")


def count_flops(module, modules, path=""):
    scan   = 0
    spares = 0
    plain  = []
    prefix = spare_prefix(module.name)
    for instance in module.instances:
        name = instance.name.lstrip("\\")
        if SCAN_FLOP.match(instance.master):
            scan += 1
        elif PLAIN_FLOP.match(instance.master):
            if name.startswith(prefix):
                spares += 1
            else:
                plain.append(path + name)
        elif instance.master in modules:
            inner_scan, inner_spares, inner_plain = count_flops(modules[instance.master], modules,
                                                                f"{path}{name}/")
            scan   += inner_scan
            spares += inner_spares
            plain  += inner_plain
    return scan, spares, plain


def trace_chains(top, modules, chains):
    results = []
    visited = set()
    inputs  = top.bits("scan_in")
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        if start not in inputs:
            results.append((None, f"no port {start}"))
            continue
        try:
            out, flops, inversions = trace(top, modules, start, visited)
        except ChainError as error:
            results.append((None, str(error)))
            continue
        if out != f"scan_out[{chain}]":
            results.append((None, f"ends at {out}"))
        elif inversions % 2:
            results.append((None, f"inverts the data ({inversions} inverters)"))
        else:
            results.append((flops, ""))
    return results


# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# Ties the scan data pin of the middle flop of one chain low, in a copy of
# the netlist, so that the chain no longer passes anything.
def cut_chain(text, top, modules, chain, path):
    order = []
    net   = f"scan_in[{chain}]"
    while True:
        stops = next_stops(top, modules, net, 0)
        if len(stops) != 1 or stops[0][0] != "flop":
            break
        order.append(stops[0][1])
        net = stops[0][1].pins["Q"][0]
    if len(order) < 3:
        fail(f"chain {chain} can't be cut, it has {len(order)} flops in this level")

    victim = order[len(order) // 2]
    start, end = victim.span
    statement = text[start:end]
    changed, count = re.subn(r"\.SCD\(([^()]*)\)", ".SCD(1'b0)", statement)
    if count != 1:
        fail(f"the scan data pin of {victim.name} was not found")
    with open(path, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    return victim.name, len(order) // 2


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
def level_design(level, given):
    paths = [given] if given else [os.path.join(ROOT, "designs", f"{level}.json"),
                                   os.path.join(ROOT, "design.json")]
    for path in paths:
        if os.path.isfile(path):
            with open(path) as handle:
                design = json.load(handle)
            if design.get("top") == level:
                return design
    fail(f"no design description has top {level}")


def write_instance(top, design, chains, path):
    clocks = {clock["port"] for clock in design.get("clocks", [])}
    resets = [design["reset"]] + design.get("more_resets", []) if "reset" in design else []
    idle   = {reset["port"]: ("1'b1" if reset["active"] == "low" else "1'b0") for reset in resets}
    idle.update({"scan_en": "1'b1", "scan_mode": "1'b1"})

    if top.ranges.get("scan_in") != (chains - 1, 0) or top.ranges.get("scan_out") != (chains - 1, 0):
        fail(f"{top.name} has no scan_in and scan_out ports of {chains} bits")
    for port in list(clocks) + list(idle):
        if top.direction.get(port) != "input":
            fail(f"{top.name} has no input {port}")

    lines = []
    for port in top.ports:
        if port in clocks:
            value = "shift_clk"
        elif port in idle:
            value = idle[port]
        elif port in ("scan_in", "scan_out"):
            value = port
        elif top.direction.get(port) == "input":
            width = len(top.bits(port))
            value = f"{width}'d0"
        else:
            value = ""
        lines.append(f"        .{port:<11s}({value})")
    with open(path, "w") as handle:
        handle.write(f"    {top.name} dut (\n" + ",\n".join(lines) + "\n    );\n")


def run(command, log, environment=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                env=environment)
    return result.returncode


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def main():
    global level_name
    parser = argparse.ArgumentParser(description="Scan shift simulation of a placed level")
    parser.add_argument("level", help="level name, such as tg_channel")
    parser.add_argument("chains", type=int, help="number of scan chains of the level")
    parser.add_argument("--odb", help="placed database, build/LEVEL/4_place.odb by default")
    parser.add_argument("--netlist", help="netlist to read instead of writing one from the database")
    parser.add_argument("--design", help="design description, designs/LEVEL.json or design.json by default")
    parser.add_argument("--block", action="append", default=[],
                        help="netlist of a hardened block that the level instantiates")
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="simulate a copy of the netlist with CHAIN cut in the middle")
    parser.add_argument("--out", help="scratch folder, build/own/scan/LEVEL by default")
    args = parser.parse_args()

    level_name = args.level
    start  = time.time()
    odb    = args.odb or os.path.join(ROOT, "build", args.level, "4_place.odb")
    folder = args.level if args.cut is None else f"{args.level}_cut{args.cut}"
    out    = args.out or os.path.join(ROOT, "build", "own", "scan", folder)
    design = level_design(args.level, args.design)

    for tool in ("iverilog", "vvp") if args.netlist else ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    for path in [args.netlist or odb, BENCH, WRITE] + args.block:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if args.chains < 1:
        fail("at least one chain is needed")
    os.makedirs(out, exist_ok=True)

    # Netlist of the placed level
    if args.netlist:
        netlist = args.netlist
    else:
        netlist = os.path.join(out, f"{args.level}.v")
        if os.path.exists(netlist):
            os.remove(netlist)
        environment = dict(os.environ, SCAN_ODB=odb, SCAN_NETLIST=netlist)
        write_log = os.path.join(out, "write_netlist.log")
        command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", WRITE]
        if run(command, write_log, environment) != 0 or not os.path.isfile(netlist):
            fail(f"no netlist was written from {odb}, see {write_log}")

    modules, top, text = load_level(args.level, netlist, args.block)

    if args.cut is not None:
        if not 0 <= args.cut < args.chains:
            fail(f"there is no chain {args.cut} to cut")
        netlist = os.path.join(out, f"{args.level}_cut{args.cut}.v")
        victim, position = cut_chain(text, top, modules, args.cut, netlist)
        print(f"scan: chain {args.cut} cut at {victim}, flop {position + 1} of the chain")
        modules, top, text = load_level(args.level, netlist, args.block)

    # Chains in the netlist
    scan_flops, spare_flops, plain_flops = count_flops(top, modules)
    traced = trace_chains(top, modules, args.chains)
    if scan_flops == 0:
        fail(f"{netlist} has no scan flops, so its chains are not stitched")

    # Simulation
    masters = {instance.master for module in modules.values() for instance in module.instances}
    try:
        models = kit_models.cell_files()
        if kit_models.SRAM in masters:
            models.insert(0, kit_models.sram_model(os.path.join(out, "kit")))
    except kit_models.KitError as error:
        fail(str(error))

    # The bench measures chains up to the longest one traced, with a margin
    write_instance(top, design, args.chains, os.path.join(out, "scan_dut.vh"))
    limit = max([counted for counted, _ in traced if counted is not None], default=scan_flops) + 64
    image = os.path.join(out, "scan.vvp")
    compile_log = os.path.join(out, "compile.log")
    command = ["iverilog", "-g2005", *kit_models.CELL_DEFINES, "-I", out, "-s", "scan_tb",
               f"-Pscan_tb.CHAINS={args.chains}", f"-Pscan_tb.LIMIT={limit}", "-o", image,
               BENCH, netlist, *args.block, *models]
    if run(command, compile_log) != 0:
        fail(f"compilation failed, see {compile_log}")

    simulate_log = os.path.join(out, "simulate.log")
    if run(["vvp", "-n", image], simulate_log) != 0:
        fail(f"simulation failed, see {simulate_log}")
    with open(simulate_log) as handle:
        log = handle.read()
    measured = {int(chain): (int(length), int(errors)) for chain, length, errors
                in re.findall(r"^scan: chain (\d+) length (-?\d+) errors (\d+)$", log, re.M)}
    shifted = re.search(r"^scan: shifted (\d+) cycles$", log, re.M)
    if not shifted:
        fail(f"the simulation did not finish, see {simulate_log}")

    # Verdict
    misses = []
    for chain in range(args.chains):
        counted, reason = traced[chain]
        if chain not in measured:
            misses.append(f"chain {chain} not reported by the simulation")
            continue
        length, errors = measured[chain]
        if counted is None:
            misses.append(f"chain {chain} broken in the netlist ({reason})")
        if length < 0:
            misses.append(f"chain {chain} passed no pattern in {limit} cycles")
        elif counted is not None and length != counted:
            misses.append(f"chain {chain} measured {length} flops, netlist has {counted}")
        if length >= 0 and errors:
            misses.append(f"chain {chain} {errors} bits wrong")

    lengths = " ".join(str(measured[chain][0]) if measured.get(chain, (-1, 0))[0] >= 0 else "none"
                       for chain in range(args.chains))
    if plain_flops:
        misses.append(f"{len(plain_flops)} plain flops outside the spares, first {plain_flops[0]}")
    chained = sum(counted for counted, _ in traced if counted is not None)
    if chained != scan_flops:
        misses.append(f"{chained} of {scan_flops} scan flops on the chains")
    seconds = time.time() - start

    figures = (f"{args.chains} chains of {lengths} flops, {chained} of {scan_flops} scan flops chained, "
               f"{spare_flops} spare flops, {len(plain_flops)} other plain flops, {int(shifted.group(1))} shift cycles, {seconds:.0f} s")
    if misses:
        print(f"FAIL scan {args.level}: {'; '.join(misses)}. {figures}")
        sys.exit(1)
    print(f"PASS scan {args.level}: {figures}, every pattern intact")


if __name__ == "__main__":
    main()
