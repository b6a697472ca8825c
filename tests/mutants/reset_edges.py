#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_edges.py  Edge outputs cleared by each partition reset
# ----------------------------------------------------------------------------
# Seen to fail once on a copy of the RTL whose edge_fire register has no
# reset (the bench itself passes it):
#   tests/mutants/reset_edges.py --mutant
#   FAIL reset_edges: 4 faults in +test=reset_fire with edge_fire_no_reset
#   (partition 0 kept an edge output after 10 of 10 reset falls, first at
#   67645 ns; ...)
# once on tests/cases/reset_fire_idle, whose resets all fall in clocks
# without a fire:
#   FAIL reset_edges: 4 faults in +test=reset_fire_idle (no reset of
#   partition 0 fell while one of its edges fired; ...)
# once on a log with one partition's count line removed:
#   FAIL reset_edges: no count line for partition 2, see LOG
# and once on a monitor that did not compile:
#   FAIL reset_edges: the bench and monitor did not build, see build.log
import argparse
import os
import re
import shutil
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from bench_mutants import (ROOT, WORK, Mutant, MutantError, build, check_edits, copy_rtl,  # noqa: E402
                           read, simulate)

MONITOR    = os.path.join(HERE, "reset_monitor.sv")
TEST       = "reset_fire"
PARTITIONS = 4

# The register then follows fire at each clock, which is 0 in reset. The
# bench compares the edge outputs at the falling clk edge and moves rst_n
# just after, so it never sees the half clock in which this copy differs.
MUTANT = Mutant("edge_fire_no_reset", [(
    "rtl/tg_edge_out.v",
    "    always @(posedge clk or negedge rst_n)\n"
    "        if (!rst_n)\n"
    "            edge_fire <= 1'b0;\n"
    "        else\n"
    "            edge_fire <= fire;\n",
    "    always @(posedge clk)\n"
    "        edge_fire <= fire;\n",
)])


class ResetError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def check_case(cases, test):
    for suffix in ("cmd", "vec", "edg", "rdy"):
        path = os.path.join(cases, f"{test}.{suffix}")
        if not os.path.isfile(path):
            raise ResetError(f"{path} is missing")


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
LINE = re.compile(r"^RESET_EDGES partition (\d+) falls (\d+) firing (\d+) faults (\d+) late (\d+) "
                  r"first (-?[\d.]+)$", re.M)
TOTAL = re.compile(r"^RESET_EDGES rst_n falls (\d+)$", re.M)


def judge(log):
    text = read(log)
    verdicts = re.findall(r"^BENCH (PASS|FAIL)\b", text, re.M)
    if not verdicts:
        raise ResetError(f"the bench printed no verdict, see {log}")
    faults = []
    if verdicts[-1] != "PASS" or "FAIL" in verdicts:
        faults.append("the bench failed under the monitor")

    named = re.findall(r"^test (\S+): \d+ clocks", text, re.M)
    if len(named) != 1:
        raise ResetError(f"the bench printed {len(named)} run summaries, see {log}")

    total = TOTAL.findall(text)
    if len(total) != 1:
        raise ResetError(f"{len(total)} rst_n count lines, see {log}")
    seen = {}
    for match in LINE.finditer(text):
        number = int(match.group(1))
        if number in seen:
            raise ResetError(f"partition {number} is reported twice, see {log}")
        seen[number] = [int(match.group(index)) for index in range(2, 6)] + [float(match.group(6))]
    missing = [str(number) for number in range(PARTITIONS) if number not in seen]
    if missing or len(seen) != PARTITIONS:
        raise ResetError(f"no count line for partition {', '.join(missing)}, see {log}")

    for number in range(PARTITIONS):
        falls, firing, wrong, late, first = seen[number]
        if falls == 0:
            faults.append(f"the reset of partition {number} never fell")
        elif firing == 0:
            faults.append(f"no reset of partition {number} fell while one of its edges fired")
        if wrong:
            faults.append(f"partition {number} kept an edge output after {wrong} of {falls} reset falls, "
                          f"first at {first:.0f} ns")
        if late:
            faults.append(f"partition {number} was read after a clk edge at {late} reset falls")
    return faults, seen, int(total[0]), named[0]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def fail(message):
    print(f"FAIL reset_edges: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Edge outputs at each partition reset fall")
    parser.add_argument("--source", default=ROOT, help="tree whose rtl/ is simulated")
    parser.add_argument("--cases", help="case folder, tests/cases of the project by default")
    parser.add_argument("--test", default=TEST, help="case name the bench runs")
    parser.add_argument("--mutant", action="store_true",
                        help=f"simulate a copy with {MUTANT.name}, on which the check must fail")
    parser.add_argument("--out", default=os.path.join(WORK, "reset_edges"))
    parser.add_argument("--log", help="judge this log again, and run nothing")
    parser.add_argument("-j", type=int, default=3, dest="cores")
    args = parser.parse_args()

    start = time.time()
    source = os.path.abspath(args.source)
    cases = os.path.abspath(args.cases or os.path.join(ROOT, "tests", "cases"))
    name = MUTANT.name if args.mutant else "none"
    folder = os.path.join(os.path.abspath(args.out), f"{name}.{args.test}")
    copy = f" with {MUTANT.name}" if args.mutant else ""

    try:
        if args.log:
            log = os.path.abspath(args.log)
        else:
            if shutil.which("verilator") is None:
                raise ResetError("verilator is not on PATH")
            mutants = [MUTANT] if args.mutant else []
            check_edits(source, mutants)
            check_case(cases, args.test)
            os.makedirs(folder, exist_ok=True)
            rtl = copy_rtl(source, folder, MUTANT if args.mutant else None)
            image, period = build(rtl, folder, args.cores, MONITOR)
            built = time.time() - start
            log = simulate(image, period, folder, cases, args.test)
            print(f"{'built':9s}{built:5.0f} s, run {time.time() - start - built:.0f} s, {log}")
        faults, seen, total, test = judge(log)
    except (ResetError, MutantError) as error:
        fail(str(error))

    for number in range(PARTITIONS):
        falls, firing, wrong, _, _ = seen[number]
        print(f"{'partition':10s}{number}  {falls:4d} reset falls, {firing:4d} after a fire, {wrong:4d} with outputs set")
    seconds = time.time() - start
    if faults:
        fail(f"{len(faults)} faults in +test={test}{copy} ({'; '.join(faults[:3])}), {seconds:.0f} s")
    print(f"PASS reset_edges: edge outputs clear at {sum(item[0] for item in seen.values())} partition reset "
          f"falls from {total} rst_n falls, {sum(item[1] for item in seen.values())} of them after a fire, "
          f"in +test={test}{copy}, {seconds:.0f} s")


if __name__ == "__main__":
    main()
