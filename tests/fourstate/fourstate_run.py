#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fourstate_run.py  Four-state reset simulation of sika_tg in Icarus
# ----------------------------------------------------------------------------
# Seen to fail once on a planted fault, with apb_pslverr left out of the
# reset of a copy of the APB slave:
#   tests/fourstate/fourstate_run.py --fault
#   FAIL fourstate: 1 control output unknown (apb_pslverr at 360 of 360
#   samples, first at 60.0 ns), 0 data misses
# and on the same fault in the ECO 1 copy of the RTL:
#   tests/fourstate/fourstate_run.py --design eco/sika_tg-eco1.json --fault
#   FAIL fourstate: 1 control output unknown (apb_pslverr at 360 of 360
#   samples, first at 60.0 ns), 0 data misses
#
# The RTL ties scan_out low, but in a netlist each scan_out is the last
# flop of its chain, and 18 of the 20 chains end at a data register that
# has no reset in the RTL either (cfg_rdata[5], in_time[4] and
# partial_sum[7] of each partition, for example). Those bits stay unknown
# until the register is first loaded, in the 1.0.1 and the ECO 1 netlists
# alike, so a netlist run counts scan_out among the data outputs:
#   tests/fourstate/fourstate_run.py --netlist build/sika_tg-eco1/7_final.v
#   FAIL fourstate: 1 control output unknown (scan_out at 360 of 360
#   samples, first at 60.0 ns), 0 data misses
# That was the result with scan_out among the control outputs. The fault
# in a netlist copy, the RESET_B of apb_pslverr_reg tied high, fails:
#   tests/fourstate/fourstate_run.py --netlist build/sika_tg-eco1/7_final.v --fault
#   FAIL fourstate: 1 control output unknown (apb_pslverr at 360 of 360
#   samples, first at 60.0 ns), 360 data misses
#
# The RTL's clock-gate enables of release 1.4 are probed too. The gate
# fault, the slot registers' gate enabled by the unreset time-set data,
# fails:
#   tests/fourstate/fourstate_run.py --gate-fault
#   FAIL fourstate: 4 clock-gate enables unknown after reset (u_channel_0
#   u_slot_gate at 214 samples, first at 192.0 ns; ...)
# and so does the load registers' gate enabled by the bank's count, which
# holds no value until the first cycle or load:
#   tests/fourstate/fourstate_run.py --gate-fault load
#   FAIL fourstate: 4 clock-gate enables unknown after reset (u_channel_0
#   u_load_gate at 214 samples, first at 192.0 ns; ...)
# The clean RTL passes with all 76 enables known.
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT  = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tests", "fourstate", "fourstate_tb.v")

sys.path.insert(0, os.path.join(ROOT, "tests"))
import kit_models  # noqa: E402

FAULT_FILE = "rtl/tg_apb.v"
FAULT_FROM = "            apb_pready  <= 1'b0;\n            apb_pslverr <= 1'b0;\n            apb_prdata  <= 32'd0;\n"
FAULT_TO   = "            apb_pready  <= 1'b0;\n            apb_prdata  <= 32'd0;\n"
FAULT_FLOP = "apb_pslverr_reg"

# Gate faults: the slot registers' gate enabled by time-set data, and the
# load register's gate by the bank's count, neither of which reset clears
GATE_FAULT_FILE = "rtl/tg_chan_input.v"
GATE_FAULTS     = {
    "slot": (".enable    (|reading),", ".enable    (|read_fraction),"),
    "load": (".enable    (cyc_load),", ".enable    (cyc_time[10]),"),
}

PORTS = ["vec_ready", "apb_pready", "apb_pslverr", "edge_fire", "scan_out", "fail_out"]


def fail(message):
    print(f"FAIL fourstate: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def rtl_files(out, fault, design_path, gate_fault=None):
    design = json.loads(read(design_path))
    if design.get("top") != "sika_tg":
        fail(f"{design_path} does not describe sika_tg")
    files  = [os.path.join(ROOT, name) for name in design["files"]]
    for path in files:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if gate_fault:
        files = plant(out, files, design_path, GATE_FAULT_FILE, *GATE_FAULTS[gate_fault])
    if not fault:
        return files

    # The planted fault leaves apb_pslverr out of the reset of the APB slave
    return plant(out, files, design_path, FAULT_FILE, FAULT_FROM, FAULT_TO)


def plant(out, files, design_path, name, before, after):
    original = [path for path in files if path.endswith(name)]
    if len(original) != 1:
        fail(f"{design_path} lists no single {name}")
    text = read(original[0])
    if text.count(before) != 1:
        fail(f"the fault could not be planted in {original[0]}")
    path = os.path.join(out, "rtl", os.path.basename(name))
    write(path, text.replace(before, after))
    return [path if entry == original[0] else entry for entry in files]


# The planted fault ties the reset pin of the apb_pslverr flop high, in a
# copy of the netlist
def netlist_files(out, fault, netlist, blocks):
    for path in [netlist] + blocks:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if not fault:
        return [netlist] + blocks

    text = read(netlist)
    found = list(re.finditer(rf"^ sky130_fd_sc_hd__\w+ {FAULT_FLOP} \(.*?\);$", text, re.M | re.S))
    if len(found) != 1:
        fail(f"{netlist} holds no single flop {FAULT_FLOP}")
    statement = found[0].group(0)
    changed, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", statement)
    if count != 1:
        fail(f"{FAULT_FLOP} in {netlist} has no reset pin")
    path = os.path.join(out, "netlist", os.path.basename(netlist))
    write(path, text[:found[0].start()] + changed + text[found[0].end():])
    return [path] + blocks


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of sika_tg")
    parser.add_argument("--fault", action="store_true",
                        help="leave apb_pslverr without reset in a copy of the APB slave or of the netlist")
    parser.add_argument("--gate-fault", nargs="?", const="slot", choices=sorted(GATE_FAULTS),
                        help="enable the slot (default) or load register's clock gate from unreset data, "
                             "in a copy of the RTL")
    parser.add_argument("--design", help="design description whose RTL files are read, design.json by default")
    parser.add_argument("--netlist", help="gate-level netlist of the top, simulated instead of the RTL")
    parser.add_argument("--block", action="append", metavar="NETLIST",
                        help="netlist of a hardened block of the top, build/tg_channel/7_final.v by default")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "own", "fourstate"))
    args = parser.parse_args()
    if args.block and not args.netlist:
        fail("--block is read only with --netlist")
    if args.design and args.netlist:
        fail("--design and --netlist exclude each other")
    if args.gate_fault and args.netlist:
        fail("--gate-fault is planted in the RTL only")
    blocks = args.block or [os.path.join(ROOT, "build", "tg_channel", "7_final.v")]

    start = time.time()
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    if not os.path.isfile(BENCH):
        fail(f"{BENCH} is missing")

    out = os.path.join(args.out, "fault" if args.fault else f"gate_fault_{args.gate_fault}" if args.gate_fault
                       else "clean")
    os.makedirs(out, exist_ok=True)
    if args.netlist:
        files = netlist_files(out, args.fault, args.netlist, blocks)
    else:
        files = rtl_files(out, args.fault, args.design or os.path.join(ROOT, "design.json"), args.gate_fault)
    try:
        cells = kit_models.cell_files()
        sram  = kit_models.sram_model(os.path.join(out, "kit"))
    except kit_models.KitError as error:
        fail(str(error))

    # The bench comes first, so that its time scale reaches the SRAM model
    image   = os.path.join(out, "fourstate.vvp")
    compile_log = os.path.join(out, "compile.log")
    # The RTL's clock-gate enables are probed by hierarchical name
    gates   = [] if args.netlist else ["-DRTL_GATES"]
    command = ["iverilog", "-g2005", *kit_models.CELL_DEFINES, *gates, "-s", "fourstate_tb",
               "-o", image, BENCH, *files, sram, *cells]
    if run(command, compile_log) != 0:
        fail(f"compilation failed, see {compile_log}")

    simulate_log = os.path.join(out, "simulate.log")
    if run(["vvp", "-n", image], simulate_log) != 0:
        fail(f"simulation failed, see {simulate_log}")

    text    = read(simulate_log)
    summary = re.search(r"^fourstate: samples (\d+) control_misses (\d+) data_misses (\d+)$", text, re.M)
    if not summary:
        fail(f"no summary line in {simulate_log}")
    samples, control, data = (int(value) for value in summary.groups())
    seconds = time.time() - start

    misses = re.findall(r"^fourstate: (\w+) unknown at (\d+) samples, first at ([\d.]+) ns$", text, re.M)
    if sum(int(count) for name, count, at in misses if name in PORTS) != control:
        fail(f"the port lines of {simulate_log} do not add up to its {control} control misses")

    # In a netlist scan_out is the last flop of each chain, a data register
    # in 18 of the 20 chains, and it is read in shift mode alone, so it is
    # judged as a data output there
    controls = [name for name in PORTS if not (args.netlist and name == "scan_out")]
    missed = [f"{name} at {count} of {samples} samples, first at {at} ns"
              for name, count, at in misses if name in controls]
    test_misses = sum(int(count) for name, count, at in misses if name in PORTS and name not in controls)
    if samples == 0:
        fail("no samples were taken")

    gate_text = ""
    if not args.netlist:
        gate_summary = re.search(r"^fourstate: gates (\d+) gate_misses (\d+)$", text, re.M)
        if not gate_summary:
            fail(f"no clock-gate line in {simulate_log}")
        gates, gate_misses = (int(value) for value in gate_summary.groups())
        unknown = re.findall(r"^fourstate: gate (.+?) unknown at (\d+) samples, first at ([\d.]+) ns$", text, re.M)
        if sum(int(count) for name, count, at in unknown) != gate_misses:
            fail(f"the gate lines of {simulate_log} do not add up to its {gate_misses} gate misses")
        if unknown:
            fail(f"{len(unknown)} clock-gate enable{'s' if len(unknown) != 1 else ''} unknown after reset "
                 f"({'; '.join(f'{name} at {count} samples, first at {at} ns' for name, count, at in unknown[:4])})")
        gate_text = f", {gates} clock-gate enables known"
    if missed:
        fail(f"{len(missed)} control output{'s' if len(missed) != 1 else ''} unknown "
             f"({'; '.join(missed)}), {data + test_misses} data misses")
    data += test_misses

    source = ""
    if args.netlist:
        source = f", netlist {os.path.relpath(args.netlist, ROOT)}"
    elif args.design:
        source = f", RTL of {os.path.relpath(args.design, ROOT)}"
    print(f"PASS fourstate: {len(controls)} control outputs known at all {samples} samples "
          f"through both resets{gate_text}, {data} data misses{source}, {seconds:.0f} s")


if __name__ == "__main__":
    main()
