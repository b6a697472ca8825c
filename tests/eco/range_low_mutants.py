#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# range_low_mutants.py  Hand mutants of the STATUS.RANGE_LOW change
# ----------------------------------------------------------------------------
# Seen to fail once on a copy of release 1.2's rtl/, tb/, model/ and
# tests/cases/, which lacks the change:
#   tests/eco/range_low_mutants.py build/mock/src
#   FAIL range_low_mutants: mutant set_dropped: its text occurs 0 times in
#   rtl/tg_regs.v, not once
# With the substitutions left out, the same copy failed its run without a
# mutant:
#   FAIL range_low_mutants: the bench fails on the patched copy without a
#   mutant (4 failed, first run/test=reorder,cases=cases: BENCH FAIL, after:
#   [132984000] clk 11082 (model 1128): APB read 0004: 00000023, expected
#   00000063 (mask 00000042)
import argparse
import json
import os
import shutil
import subprocess
import sys
import time

ROOT   = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DESIGN = os.path.join(ROOT, "design.json")
LIMITS = "signoff/sika_tg.limits.toml"
RUNS   = ["reorder", "apb", "resets", "scan"]

MACROS = """
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "tg_channel"
lef  = "build/tg_channel/views/tg_channel.lef"
"""

NEXT_STATE = ("status_range_low <= range_low_event\n"
              "                              | (status_range_low & ~(status_write & cmd_wdata[6]));")
READ_BIT   = "{25'd0, status_read & status_range_low, 6'd0}"

# name, file, text of the patched RTL, its replacement
MUTANTS = [
    ("set_dropped",       "rtl/tg_regs.v",   "status_range_low <= range_low_event", "status_range_low <= 1'b0"),
    ("set_inverted",      "rtl/tg_period.v", "range_event & ~period_scaled[19]", "range_event & period_scaled[19]"),
    ("set_any_bound",     "rtl/tg_period.v", "range_event & ~period_scaled[19]", "range_event"),
    ("bound_bit_12",      "rtl/tg_period.v", "~period_scaled[19]", "~period_scaled[12]"),
    ("clear_dropped",     "rtl/tg_regs.v",   "(status_range_low & ~(status_write & cmd_wdata[6]))", "status_range_low"),
    ("clear_bit_1",       "rtl/tg_regs.v",   "cmd_wdata[6]", "cmd_wdata[1]"),
    ("clear_bit_7",       "rtl/tg_regs.v",   "cmd_wdata[6]", "cmd_wdata[7]"),
    ("clear_any_write",   "rtl/tg_regs.v",   "~(status_write & cmd_wdata[6])", "~status_write"),
    ("set_gated",         "rtl/tg_regs.v",   NEXT_STATE,
     "status_range_low <= (range_low_event | status_range_low) & ~(status_write & cmd_wdata[6]);"),
    ("read_bit_5",        "rtl/tg_regs.v",   READ_BIT, "{26'd0, status_read & status_range_low, 5'd0}"),
    ("read_bit_7",        "rtl/tg_regs.v",   READ_BIT, "{24'd0, status_read & status_range_low, 7'd0}"),
    ("read_stuck_0",      "rtl/tg_regs.v",   READ_BIT, "32'd0"),
    ("read_stuck_1",      "rtl/tg_regs.v",   READ_BIT, "{25'd0, status_read, 6'd0}"),
    ("read_every_word",   "rtl/tg_regs.v",   READ_BIT, "{25'd0, status_range_low, 6'd0}"),
    ("read_of_ctrl",      "rtl/tg_regs.v",   "is_control & (select == REG_STATUS)", "is_control & (select == REG_CTRL)"),
    ("read_after_edge",   "rtl/tg_regs.v",   READ_BIT, "{25'd0, status_read & (status_range_low | range_low_event), 6'd0}"),
    ("reset_lost",        "rtl/tg_regs.v",   "            status_range_low <= 1'b0;\n", ""),
]


def fail(message):
    print(f"FAIL range_low_mutants: {message}")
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


# Paths in a signoff configuration are read from the project's root
def local(path):
    path = os.path.abspath(path)
    inside = os.path.relpath(path, ROOT)
    return path if inside.startswith("..") else inside


# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
def check_substitutions(source):
    for name, file, old, new in MUTANTS:
        count = read(os.path.join(source, file)).count(old)
        if count != 1:
            fail(f"mutant {name}: its text occurs {count} times in {file}, not once")


def prepare(source, folder, runs, mutant=None):
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(source, "rtl"), os.path.join(folder, "rtl"))
    if mutant is not None:
        _, file, old, new = mutant
        path = os.path.join(folder, file)
        write(path, read(path).replace(old, new))

    design = json.loads(read(DESIGN))
    design["files"] = [local(os.path.join(folder, name)) for name in design["files"]]
    cases = local(os.path.join(source, "tests", "cases"))
    bench = design["bench"]
    bench["files"] = [local(os.path.join(source, name)) for name in bench["files"]]
    bench["data"] = [cases]
    bench["plusargs"] = [f"+test={run} +cases={cases}" for run in runs]
    design["model"] = local(os.path.join(source, "model", "tg_model.py"))
    write(os.path.join(folder, "design.json"), json.dumps(design, indent=2) + "\n")

    config = os.path.join(folder, "bench.toml")
    write(config, f'include = "{LIMITS}"\ndesign  = "{local(os.path.join(folder, "design.json"))}"\n' + MACROS)
    return config


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def judge(config, folder, cores):
    out = os.path.join(folder, "signoff")
    log = os.path.join(folder, "signoff.log")
    with open(log, "w") as handle:
        subprocess.run(["signoff", "run", local(config), "--only", "bench", "-j", str(cores), "--out", local(out)],
                       cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    report = os.path.join(out, "report.json")
    if not os.path.isfile(report):
        fail(f"signoff wrote no report, see {log}")
    bench = json.loads(read(report))["checks"].get("bench")
    if bench is None:
        fail(f"the report holds no bench check, see {log}")
    failed = [item for item in bench["items"] if item["status"] != "pass"]
    if bench["status"] == "pass":
        return True, ""
    if not failed:
        return False, f"bench {bench['status']}, see {log}"
    first = failed[0]
    text = first["text"].splitlines()[0].split("; see ")[0]
    return False, f"{len(failed)} failed, first {first['name']}: {text}"


def main():
    parser = argparse.ArgumentParser(description="Hand mutants of the RANGE_LOW change against the bench")
    parser.add_argument("source", help="patched copy with rtl/, tb/, model/ and tests/cases/")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "range_low_mutants"))
    parser.add_argument("--runs", nargs="+", default=RUNS, metavar="RUN")
    parser.add_argument("-j", type=int, default=6, dest="cores")
    args = parser.parse_args()

    start = time.time()
    if shutil.which("signoff") is None:
        fail("signoff is not on PATH")
    for part in ("rtl", "tb", "model", os.path.join("tests", "cases")):
        if not os.path.isdir(os.path.join(args.source, part)):
            fail(f"{args.source} has no {part}/")
    check_substitutions(args.source)

    # the patched copy as it stands
    folder = os.path.join(args.out, "none")
    passed, detail = judge(prepare(args.source, folder, args.runs), folder, args.cores)
    if not passed:
        fail(f"the bench fails on the patched copy without a mutant ({detail})")
    print(f"{'passed':9s}{'none':26s}{len(args.runs)} runs")

    survivors = []
    for mutant in MUTANTS:
        folder = os.path.join(args.out, mutant[0])
        passed, detail = judge(prepare(args.source, folder, args.runs, mutant), folder, args.cores)
        print(f"{'survived' if passed else 'killed':9s}{mutant[0]:26s}{detail}")
        if passed:
            survivors.append(mutant[0])

    seconds = time.time() - start
    if survivors:
        fail(f"{len(survivors)} of {len(MUTANTS)} mutants survived ({', '.join(survivors)}), {seconds:.0f} s")
    print(f"PASS range_low_mutants: {len(MUTANTS)} of {len(MUTANTS)} mutants killed by {len(args.runs)} runs, "
          f"{seconds:.0f} s")


if __name__ == "__main__":
    main()
