#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_activity.py  Clock-gate activity and gated-register clocks
# ----------------------------------------------------------------------------
# Seen to fail once on a copy of the RTL whose output stage has no gate
# (out_clk driven by clk):
#   tests/mutants/gate_activity.py --source COPY --tests workload
#   FAIL gate_activity: the bench and monitor did not build, see build.log
# once with the simulation stopped by SIGSEGV:
#   FAIL gate_activity: the run ended with status -11, see run.workload.log
# once on a workload log with one gate's line removed, and once with a
# line added for a gate that is not listed:
#   tests/mutants/gate_activity.py --log LOG
#   FAIL gate_activity: 1 gate counts not found (u_channel_2.u_add.u_cg_edge
#   pin 3), see LOG
#   FAIL gate_activity: 1 gate counts not expected
#   (u_channel_3.u_input.u_cycle_gate), see LOG
# once without the workload's edge file, which ends the bench at 0 s:
#   FAIL gate_activity: no data was deposited behind a closed gate, see
#   run.workload.log
# once on a copy of the RTL whose load gates open for cycles as well
# (enable cyc_valid | cyc_load), which the bench passes:
#   tests/mutants/gate_activity.py --source COPY
#   FAIL gate_activity: 40 faults on the source without a mutant (workload:
#   u_channel_0.u_input.u_load_gate passed 1008 edges with its enable low,
#   first at 67218 ns; ...)
# and once on the RTL with the workload run alone, in which neither the
# load gates nor the SRAM ports open:
#   tests/mutants/gate_activity.py --tests workload
#   FAIL gate_activity: 1 faults on the source without a mutant (8 gates
#   never opened in workload (u_channel_0.u_input.u_load_gate, ...))
import argparse
import json
import os
import re
import shutil
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.dirname(HERE))
import kit_models  # noqa: E402
from bench_mutants import (ROOT, WORK, MutantError, build, check_edits, copy_rtl, read,  # noqa: E402
                           run, simulate)
from gate_mutants import MUTANTS  # noqa: E402

MONITOR = os.path.join(HERE, "gate_monitor.sv")
TEST    = "workload"
TESTS   = ["workload", "profile", "tbasewr"]

CLASSES = {
    "u_slot_gate":  "slot",
    "u_load_gate":  "load",
    "u_cg_partial": "partial",
    "u_cg_out":     "out",
    "u_cg_edge":    "edge",
    "u_cg_code":    "code",
    "u_cg_port1":   "port1",
}

RAMS = ["a_even", "a_odd", "b_even", "b_odd"]

# Case records, as the bench reads them
ST_OFFER  = 1
OP_WR     = 0x01
OP_RD     = 0x02
OP_RD2    = 0x03
OP_POLL   = 0x05
REG_CTRL  = 0x000
REG_TBASE = 0x010


class ActivityError(Exception):
    pass


def expected_gates():
    gates = []
    for channel in range(4):
        gates.append((f"u_channel_{channel}.u_input.u_slot_gate", -1))
        gates.append((f"u_channel_{channel}.u_input.u_load_gate", -1))
        for pin in range(4):
            for name in ("u_mult.u_cg_partial", "u_mult.u_cg_out", "u_add.u_cg_edge", "u_out.u_cg_code"):
                gates.append((f"u_channel_{channel}.{name}", pin))
    for ram in RAMS:
        gates.append((f"u_ram_{ram}.u_cg_port1", -1))
    return gates


def records(path):
    return [int(line, 16) for line in read(path).splitlines()
            if line.strip() and not line.lstrip().startswith("//")]


# ----------------------------------------------------------------------------
# Bounds from the workload's case files
# ----------------------------------------------------------------------------
# A tester cycle selects four slots, and a pin takes at most one edge in
# each, so each pin stage loads at most 4 times per cycle offered. The code
# registers load with a fire and again in the clock after it. Each APB
# command makes at most one access to one profile SRAM, whose port clock
# passes that edge and the one after it. Profile reads start only after
# CTRL.PROFILE_EN is written high, which the workload never does. Each
# TBASE write loads every partition's counter once, a clock late if the
# top defers it.
def workload_bounds(cases):
    cycles = sum(1 for word in records(os.path.join(cases, f"{TEST}.vec")) if word >> 124 == ST_OFFER)
    script = records(os.path.join(cases, f"{TEST}.cmd"))
    apb = sum(1 for word in script if word & 0xFF in (OP_WR, OP_RD, OP_RD2, OP_POLL))
    loads = sum(1 for word in script if word & 0xFF == OP_WR and (word >> 8) & 0xFFFC == REG_TBASE)
    profile = any(word & 0xFF == OP_WR and (word >> 8) & 0xFFFF == REG_CTRL and (word >> 24) & 1
                  for word in script)
    if cycles == 0:
        raise ActivityError(f"{TEST}.vec offers no cycle")
    if profile:
        raise ActivityError(f"{TEST}.cmd enables the profile, for whose reads no bound is derived")
    bounds = {"slot": 4 * cycles, "load": loads, "partial": 4 * cycles, "out": 4 * cycles, "edge": 4 * cycles,
              "code": 8 * cycles, "port1": 0}
    return cycles, apb, bounds


# ----------------------------------------------------------------------------
# Clocks of the gated registers
# ----------------------------------------------------------------------------
# The code registers reload zero between fires, so a bypass of their gate
# changes no value that a run can see. Each gated group is therefore also
# traced in the elaborated RTL to the clock pin of every one of its flops.
GROUPS = [
    ("tg_chan_input",  "slot_clk",    ["slot_type", "slot_fraction"]),
    ("tg_chan_input",  "load_clk",    ["load_count"]),
    ("tg_edge_mult",   "partial_clk", ["partial_sum", "partial_carry", "partial_type"]),
    ("tg_edge_mult",   "out_clk",     ["out_offset", "out_type"]),
    ("tg_edge_add",    "edge_clk",    ["edge_time", "edge_type", "edge_tag"]),
    ("tg_edge_out",    "code_clk",    ["edge_fine", "edge_type"]),
]
PORTS = [("tg_profile_ram", "port1_clk", "clk1")]
LIBERTY = os.path.join(kit_models.KIT, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib")


def module_named(modules, name):
    found = [module for key, module in modules.items() if key == name or key.startswith(f"$paramod\\{name}\\")]
    if len(found) != 1:
        raise ActivityError(f"{len(found)} elaborated modules named {name}")
    return found[0]


def trace_clocks(rtl, folder):
    design = json.loads(read(os.path.join(ROOT, "design.json")))
    files  = [os.path.join(rtl, os.path.relpath(name, "rtl")) for name in design["files"]]
    netlist = os.path.join(folder, "elaborated.json")
    script = "; ".join([f"read_liberty -lib {LIBERTY}", f"read_verilog -lib {kit_models.SRAM_MODEL}",
                        *(f"read_verilog -defer {path}" for path in files),
                        f"hierarchy -check -top {design['top']}", "proc", f"write_json {netlist}"])
    log = os.path.join(folder, "elaborate.log")
    if run(["yosys", "-q", "-p", script], log) != 0 or not os.path.isfile(netlist):
        raise ActivityError(f"the RTL did not elaborate, see {log}")
    modules = json.loads(read(netlist))["modules"]

    faults = []
    for name, clock, registers in GROUPS:
        module = module_named(modules, name)
        nets = module["netnames"]
        if clock not in nets:
            raise ActivityError(f"{name} has no net {clock}")
        wanted = nets[clock]["bits"]
        for register in registers:
            if register not in nets:
                raise ActivityError(f"{name} has no register {register}")
            bits = set(nets[register]["bits"])
            flops = [cell for cell in module["cells"].values()
                     if "CLK" in cell["connections"] and bits & set(cell["connections"].get("Q", []))]
            covered = set(bit for cell in flops for bit in cell["connections"]["Q"]) & bits
            if covered != bits:
                raise ActivityError(f"{name}.{register} has {len(bits - covered)} bits without a flop")
            if any(cell["connections"]["CLK"] != wanted for cell in flops):
                faults.append(f"{name}.{register} is not clocked by {clock}")
    for name, clock, pin in PORTS:
        module = module_named(modules, name)
        macro = module["cells"].get("u_sram")
        if macro is None:
            raise ActivityError(f"{name} has no u_sram")
        if macro["connections"].get(pin) != module["netnames"][clock]["bits"]:
            faults.append(f"{name}.u_sram.{pin} is not clocked by {clock}")
    return faults


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
LINE = re.compile(r"^GATE_ACTIVITY gate (\S+) pin (-?\d+) edges (\d+) opens (\d+) leaks (\d+) loads (\d+) "
                  r"misses (\d+) clocks (\d+) first (-?[\d.]+) opened (-?[\d.]+)$", re.M)


def judge(log, bounds):
    text = read(log)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)\b", text, re.M)
    if not verdicts:
        raise ActivityError(f"the bench printed no verdict, see {log}")
    faults = []
    if "FAIL" in verdicts or verdicts[-1] != "PASS":
        faults.append("the bench failed under the monitor")

    deposits = re.search(r"^GATE_ACTIVITY deposits (\d+)$", text, re.M)
    if not deposits or int(deposits.group(1)) == 0:
        raise ActivityError(f"no data was deposited behind a closed gate, see {log}")

    seen = {}
    for match in LINE.finditer(text):
        key = (match.group(1), int(match.group(2)))
        if key in seen:
            raise ActivityError(f"{key[0]} pin {key[1]} is reported twice, see {log}")
        seen[key] = match
    expected = expected_gates()
    missing = [f"{name}" + (f" pin {pin}" if pin >= 0 else "") for name, pin in expected if (name, pin) not in seen]
    if missing:
        raise ActivityError(f"{len(missing)} gate counts not found ({', '.join(missing[:4])}), see {log}")
    extra = [f"{name}" + (f" pin {pin}" if pin >= 0 else "") for name, pin in seen if (name, pin) not in expected]
    if extra:
        raise ActivityError(f"{len(extra)} gate counts not expected ({', '.join(extra[:4])}), see {log}")

    totals, passed = {}, {}
    for (name, pin), match in seen.items():
        edges, opens, leaks, loads, misses, clocks = (int(match.group(index)) for index in range(3, 9))
        first = float(match.group(9))
        kind = CLASSES[name.split(".")[-1]]
        label = name.replace(".u_", f".g_pin[{pin}].u_", 1) if pin >= 0 else name
        if clocks == 0:
            raise ActivityError(f"{label} counted no clock, see {log}")
        if leaks:
            faults.append(f"{label} passed {leaks} edges with its enable low, first at {first:.0f} ns")
        if loads:
            faults.append(f"{label} data changed at {loads} closed edges, first at {first:.0f} ns")
        if misses:
            faults.append(f"{label} test pin differs from scan_en | scan_mode in {misses} clocks")
        if edges != opens:
            faults.append(f"{label} passed {edges} edges in {opens} enabled clocks")
        if bounds and edges > bounds[kind]:
            faults.append(f"{label} passed {edges} edges, over the workload's bound of {bounds[kind]}")
        total = totals.setdefault(kind, [0, 0, 0])
        total[0] += 1
        total[1] += edges
        total[2] = max(total[2], clocks)
        passed[label] = edges
    return faults, totals, int(deposits.group(1)), passed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def fail(message):
    print(f"FAIL gate_activity: {message}")
    sys.exit(1)


# Bounds hold for the workload alone. The profile run is there for the
# SRAM ports, which the workload never accesses, and tbasewr for the load
# gates, which open only at TBASE writes. A gate that no run opens is a
# fault, since its count would then prove nothing.
def check(source, folder, cases, cores, bounds, tests, mutant=None):
    os.makedirs(folder, exist_ok=True)
    rtl = copy_rtl(source, folder, mutant)
    faults = [f"elaborated: {fault}" for fault in trace_clocks(rtl, folder)]
    image, period = build(rtl, folder, cores, MONITOR)
    totals, deposits, opened = {}, 0, {}
    for test in tests:
        found, counts, placed, passed = judge(simulate(image, period, folder, cases, test),
                                              bounds if test == TEST else None)
        faults += [f"{test}: {fault}" for fault in found]
        totals[test] = counts
        if test == TEST:
            deposits = placed
        for label, edges in passed.items():
            opened[label] = opened.get(label, 0) + edges
    idle = [label for label, edges in opened.items() if edges == 0]
    if idle:
        faults.append(f"{len(idle)} gates never opened in {', '.join(tests)} ({', '.join(idle[:4])})")
    return faults, totals, deposits


def main():
    parser = argparse.ArgumentParser(description="Clock-gate activity of the workload run")
    parser.add_argument("--source", default=ROOT, help="tree whose rtl/ is simulated")
    parser.add_argument("--cases", help="case folder, tests/cases of the project by default")
    parser.add_argument("--out", default=os.path.join(WORK, "activity"))
    parser.add_argument("--mutant", action="append", default=[], metavar="NAME",
                        help="a mutant of gate_mutants.py, which must be caught")
    parser.add_argument("--equivalents", action="store_true",
                        help="every mutant of gate_mutants.py that changes only the clocking, each of which "
                             "must be caught")
    parser.add_argument("--tests", nargs="+", default=TESTS, metavar="TEST",
                        help=f"bench runs, of which {TEST} is held to the bounds")
    parser.add_argument("--log", help="judge this workload log again, and run nothing")
    parser.add_argument("-j", type=int, default=3, dest="cores")
    args = parser.parse_args()

    start = time.time()
    source = os.path.abspath(args.source)
    cases = os.path.abspath(args.cases or os.path.join(ROOT, "tests", "cases"))
    names = {mutant.name: mutant for mutant in MUTANTS}
    unknown = [name for name in args.mutant if name not in names]
    if unknown:
        fail(f"no mutant named {', '.join(unknown)}")
    mutants = [names[name] for name in args.mutant]
    if args.equivalents:
        mutants += [mutant for mutant in MUTANTS if mutant.equivalent and mutant not in mutants]

    try:
        cycles, apb, bounds = workload_bounds(cases)
        if args.log:
            faults, totals, deposits, passed = judge(os.path.abspath(args.log), bounds)
            if faults:
                fail(f"{len(faults)} faults ({'; '.join(faults[:3])})")
            print(f"PASS gate_activity: {sum(total[0] for total in totals.values())} gates in {args.log}")
            return
        for tool in ("verilator", "yosys"):
            if shutil.which(tool) is None:
                raise ActivityError(f"{tool} is not on PATH")
        check_edits(source, mutants)

        # the design as it stands
        if TEST not in args.tests:
            raise ActivityError(f"the runs must include {TEST}, which the bounds are derived from")
        faults, totals, base_deposits = check(source, os.path.join(args.out, "none"), cases, args.cores, bounds,
                                              args.tests)
        if faults:
            fail(f"{len(faults)} faults on the source without a mutant ({'; '.join(faults[:3])})")
        for kind, (gates, edges, clocks) in sorted(totals[TEST].items()):
            print(f"{'passed':9s}{kind:9s}{gates:3d} gates {edges:7d} edges of {gates * clocks:8d} clocks, "
                  f"bound {bounds[kind]} each")
        for test in args.tests:
            if test != TEST:
                print(f"{'passed':9s}{test:9s}" +
                      ", ".join(f"{kind} {edges}" for kind, (gates, edges, clocks) in sorted(totals[test].items())))

        survivors = []
        for mutant in mutants:
            faults, totals, deposits = check(source, os.path.join(args.out, mutant.name), cases, args.cores,
                                             bounds, args.tests, mutant)
            traced = sum(1 for fault in faults if fault.startswith("elaborated: "))
            simulated = [fault for fault in faults if not fault.startswith("elaborated: ")]
            print(f"{'killed' if faults else 'survived':9s}{mutant.name:20s}"
                  f"{traced} traced, {len(simulated)} simulated faults"
                  f"{', first simulated: ' + simulated[0] if simulated else ''}")
            if not faults:
                survivors.append(mutant.name)
    except (ActivityError, MutantError) as error:
        fail(str(error))

    seconds = time.time() - start
    if survivors:
        fail(f"{len(survivors)} of {len(mutants)} mutants survived ({', '.join(survivors)}), {seconds:.0f} s")
    print(f"PASS gate_activity: {len(expected_gates())} gates quiet while closed in {cycles} cycles and "
          f"{apb} APB commands of +test={TEST} and in {len(args.tests) - 1} more runs, "
          f"{base_deposits} deposits, "
          f"{len(mutants)} of {len(mutants)} mutants killed, {seconds:.0f} s")


if __name__ == "__main__":
    main()
