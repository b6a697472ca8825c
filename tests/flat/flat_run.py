#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_run.py  Flat timing across both levels, by mode and corner
# ----------------------------------------------------------------------------
# Seen to fail once on the extracted levels with the clock root of
# u_channel_1 made 1 ns slower, where the same session without the case
# passes its skew and in_hold items:
#   tests/flat/flat_run.py --mode func --corner ff_n40C_1v95 --case tests/cases/flat_late_channel_clock.tcl
#   FAIL flat func ff_n40C_1v95: hold in_hold skew failed. setup wns 3.347 ns,
#   tns 0.000 ns, 0 failing endpoints; hold wns -1.277 ns, tns -1941.702 ns,
#   2207 failing endpoints; skew 1.340 ns worst of 906 paths (limit 0.5), ...
#
# The budget check was seen to fail on the development databases with the
# partition's edge outputs budgeted at 4.0 ns instead of 5.5 ns. Every edge
# group, met with 1.244 ns to spare without the case, went over budget in
# all four placements, and the over-budget count rose from 27 to 235:
#   tests/flat/flat_run.py --mode func --corner ss_100C_1v60 --budget-case tests/cases/flat_tight_edge_budget.sdc
#   FAIL  budgets  worst margin -2.410 ns at u_channel_3/scan_out[3] (max), 1392 port sides in 4 placements,
#   235 over budget, 32 constant, 16 unbounded
#   edge_fine  output  max  mean  4.000  -0.224  -0.226  -0.175  -0.256  4.256  -0.256  over
#
# The ECO 1 top was seen to fail without its own SDC, which bounds the
# record landed into its spare first stage as the other first stages are.
# Unbounded, that crossing is timed as a full clk to pclk path, and it is
# the one failing endpoint (spare_13_clk_dfxtp_1/Q to spare_10_pclk_dfrtp_1/D).
# With --sdc 'eco/sika_tg-eco1.{mode}.sdc' all four sessions pass:
#   tests/flat/flat_run.py --top build/sika_tg-eco1 --jobs 4
#   FAIL flat func ss_100C_1v60: setup failed. setup wns -1.479 ns, tns
#   -1.479 ns, 1 failing endpoints; hold wns 0.352 ns, tns 0.000 ns, ...
import argparse
import csv
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT   = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "tests", "flat", "flat.tcl")
MODES   = ["func", "shift"]
CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
SRAM    = "sky130_sram_2kbyte_1rw1r_32x512_8"
ITEMS   = ["inputs", "netlist", "parasitics", "constraints", "setup", "hold",
           "in_setup", "in_hold", "out_setup", "out_hold", "skew", "budgets"]


# ----------------------------------------------------------------------------
# One session
# ----------------------------------------------------------------------------
# Only the level's own extracted parasitics are read, never an estimate.
# Added top SDC files follow the mode's own, with {mode} filled in.
def inputs(mode, corner, top, added):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib")
    build = os.path.join(ROOT, "build")
    return {
        "FLAT_LIBS":            [os.path.join(kit, f"sky130_fd_sc_hd__{corner}.lib"),
                                 os.path.join(build, "kit", f"{SRAM}_TT_1p8V_25C.lib")],
        "FLAT_TOP_NETLIST":     [os.path.join(top, "7_final.v")],
        "FLAT_TOP_SPEF":        [os.path.join(top, f"7_final_{corner}.spef")],
        "FLAT_CHANNEL_NETLIST": [os.path.join(build, "tg_channel", "7_final.v")],
        "FLAT_CHANNEL_SPEF":    [os.path.join(build, "tg_channel", f"7_final_{corner}.spef")],
        "FLAT_SDC":             [os.path.join(ROOT, "flow", f"sika_tg.{mode}.sdc")]
                                + [os.path.abspath(name.replace("{mode}", mode)) for name in added],
        "FLAT_CHANNEL_SDC":     [os.path.join(ROOT, "flow", f"tg_channel.{mode}.sdc")],
    }


def read_summary(path):
    items = {}
    verdict = None
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 2)
            if len(words) >= 2 and words[0] in ("PASS", "FAIL"):
                items[words[1]] = (words[0], words[2].strip() if len(words) > 2 else "")
            elif len(words) == 2 and words[0] == "verdict":
                verdict = words[1]
    return items, verdict


def session(mode, corner, out, top, added, case, budget_case, timeout):
    folder = os.path.join(out, f"{mode}_{corner}")
    name = f"{mode} {corner}"
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)

    files = inputs(mode, corner, top, added)
    missing = [path for paths in files.values() for path in paths if not os.path.isfile(path)]
    for extra in (case, budget_case):
        if extra and not os.path.isfile(extra):
            missing.append(extra)
    if missing:
        return False, f"FAIL flat {name}: {len(missing)} inputs missing, first {missing[0]}"

    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=folder,
                       **{key: " ".join(paths) for key, paths in files.items()})
    if case:
        environment["FLAT_CASE"] = os.path.abspath(case)
    if budget_case:
        environment["FLAT_BUDGET_CASE"] = os.path.abspath(budget_case)
    log = os.path.join(folder, "session.log")
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT],
                                    cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, f"FAIL flat {name}: no result after {timeout} s, see {log}"
    seconds = time.time() - start

    summary = os.path.join(folder, "summary.txt")
    if not os.path.isfile(summary):
        return False, f"FAIL flat {name}: no summary, see {log}"
    items, verdict = read_summary(summary)
    failed = [item for item in ITEMS if items.get(item, ("FAIL",))[0] != "PASS"]
    absent = [item for item in ITEMS if item not in items]
    if absent:
        return False, f"FAIL flat {name}: summary lacks {' '.join(absent)}, see {log}"
    if verdict not in ("PASS", "FAIL") or (verdict == "PASS") != (not failed) or (result.returncode == 0) != (not failed):
        return False, f"FAIL flat {name}: session ended with code {result.returncode} and verdict {verdict}, see {log}"

    figures = "; ".join(f"{item} {items[item][1]}" for item in ("setup", "hold", "skew", "budgets"))
    if failed:
        return False, f"FAIL flat {name}: {' '.join(failed)} failed. {figures}"
    return True, f"PASS flat {name}: {figures} ({seconds:.0f} s)"


# ----------------------------------------------------------------------------
# Summary over sessions
# ----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header, ["-" * width for width in widths]] + rows:
        cells = []
        for cell, width in zip(row, widths):
            cell = str(cell)
            numeric = cell == "-" or cell.lstrip("-").replace(".", "", 1).isdigit()
            cells.append(cell.rjust(width) if numeric else cell.ljust(width))
        lines.append("  " + "  ".join(cells).rstrip())
    return lines + [""]


def title(text):
    return [text, "=" * len(text), ""]


def worst(rows):
    timed = [row for row in rows if row["status"] in ("met", "over")]
    return min(timed, key=lambda row: float(row["margin_ns"])) if timed else None


def status(rows):
    found = {row["status"] for row in rows}
    for name in ("over", "untimed", "undriven", "met"):
        if name in found:
            return name
    return "/".join(sorted(found))


def write_handoff(out, runs, results, source):
    os.makedirs(out, exist_ok=True)
    lines = [f"Flat timing hand-off summary: sika_tg{source}",
             "Generated by tests/flat/flat_run.py from the budgets.csv of each session.",
             "Times in ns. Each session's own handoff.txt holds its paths, latencies and skew.",
             ""]
    lines += title("1 Sessions")
    lines += ["  " + line for _, line in results] + [""]

    rows = []
    absent = []
    for mode, corner in runs:
        path = os.path.join(out, f"{mode}_{corner}", "budgets.csv")
        if os.path.isfile(path):
            with open(path) as handle:
                rows += list(csv.DictReader(handle))
        else:
            absent.append(f"{mode} {corner}")

    lines += title("2 Partition port budgets")
    if absent:
        lines += [f"No budget figures from {', '.join(absent)}.", ""]
    instances = sorted({row["instance"] for row in rows})
    for mode in sorted({row["mode"] for row in rows}, key=MODES.index):
        members = [row for row in rows if row["mode"] == mode]
        corners = sorted({row["corner"] for row in members})
        lines += [f"Worst margin of each port group in {mode} mode, over {' and '.join(corners)}:", ""]
        groups = []
        for row in members:
            key = (row["group"], row["direction"], row["side"])
            if key not in groups:
                groups.append(key)
        groups.sort(key=lambda key: key[1] != "input")
        body = []
        for group, direction, side in groups:
            selected = [row for row in members if (row["group"], row["direction"], row["side"]) == (group, direction, side)]
            cells = [group, direction, side, selected[0]["budget_ns"]]
            for instance in instances:
                found = worst([row for row in selected if row["instance"] == instance])
                cells.append(found["margin_ns"] if found else "-")
            found = worst(selected)
            cells += [found["margin_ns"] if found else "-",
                      f"{found['instance']} {found['corner']}" if found else "-", status(selected)]
            body.append(cells)
        lines += table(["group", "direction", "side", "budget"] + instances + ["worst margin", "at", "status"], body)

    lines += title("3 Worst margin by placement")
    lines += ["Worst margin of each placement over every mode and corner:", ""]
    body = []
    for instance in instances:
        cells = [instance]
        for side in ("max", "min"):
            found = worst([row for row in rows if row["instance"] == instance and row["side"] == side])
            cells += [found["margin_ns"], f"{found['port']} {found['mode']} {found['corner']}"] if found else ["-", "-"]
        cells.append(sum(1 for row in rows if row["instance"] == instance and row["status"] == "over"))
        body.append(cells)
    lines += table(["instance", "max margin", "at", "min margin", "at", "over budget"], body)

    with open(os.path.join(out, "handoff.txt"), "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Flat timing of sika_tg with its partitions")
    parser.add_argument("--mode", action="append", choices=MODES, help="mode, both by default")
    parser.add_argument("--corner", action="append", choices=CORNERS, help="corner, both by default")
    parser.add_argument("--top", default=os.path.join(ROOT, "build", "sika_tg"), metavar="FOLDER",
                        help="build folder of the top's final netlist and parasitics, build/sika_tg by default")
    parser.add_argument("--sdc", action="append", default=[], metavar="FILE",
                        help="top SDC read after the mode's own, {mode} standing for the mode")
    parser.add_argument("--case", help="Tcl file read after the constraints, to show the check failing")
    parser.add_argument("--budget-case", help="SDC lines read after the partition SDC, to show the budget check failing")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "own", "flat"), help="result folder")
    parser.add_argument("--jobs", type=int, default=4, help="sessions run at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session may take")
    args = parser.parse_args()

    if shutil.which("sta") is None:
        print("FAIL flat_timing: sta is not on PATH")
        sys.exit(1)
    if not os.path.isfile(SCRIPT):
        print(f"FAIL flat_timing: {SCRIPT} is missing")
        sys.exit(1)

    top = os.path.abspath(args.top)
    runs = [(mode, corner) for mode in args.mode or MODES for corner in args.corner or CORNERS]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda run: session(*run, args.out, top, args.sdc, args.case, args.budget_case,
                                                    args.timeout), runs))
    for _, line in results:
        print(line)

    # A variant of the top names its folder and SDC in the summary title
    source = ""
    if top != os.path.join(ROOT, "build", "sika_tg") or args.sdc:
        source = f" from {os.path.relpath(top, ROOT)}" + "".join(f" with {name}" for name in args.sdc)
    write_handoff(args.out, runs, results, source)

    failed = sum(1 for passed, _ in results if not passed)
    if failed:
        print(f"FAIL flat_timing: {failed} of {len(runs)} sessions failed, see {args.out}")
        sys.exit(1)
    print(f"PASS flat_timing: {len(runs)} sessions, summaries in {args.out}")


if __name__ == "__main__":
    main()
