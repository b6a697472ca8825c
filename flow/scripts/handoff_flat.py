#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_flat.py  Flat timing reports into the hand-off set
# ----------------------------------------------------------------------------
# Usage: handoff_flat.py FLAT OUT --top BUILD --build FILE... --files NAME...
#
# OUT is emptied first, so that a failure leaves no older copy behind.
#
# Seen to fail on the build of run 52 with FLAT as each of these:
#   the four sessions of tests/flat/flat_run.py --case tests/cases/flat_late_channel_clock.tcl,
#   "handoff.txt lists func ss_100C_1v60 as FAIL" and "func_ss_100C_1v60/summary.txt:
#   verdict FAIL, not passed: setup hold skew budgets"
#   run 52's flat run of the ECO 1 top, "handoff.txt is titled 'Flat timing hand-off
#   summary: sika_tg from build/sika_tg-eco1 with eco/sika_tg-eco1.{mode}.sdc'"
#   a copy of run 52's flat run dated before the top's netlist, "57 files predate the build"
# and on the build of run 97 with FLAT as the base top's flat run and --top
# build/sika_tg-eco2, "handoff.txt is titled 'Flat timing hand-off summary:
# sika_tg', not 'Flat timing hand-off summary: sika_tg from build/sika_tg-eco2'"
import argparse
import os
import re
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests", "flat"))
from flat_run import CORNERS, ITEMS, MODES, read_summary  # noqa: E402

TITLE = "Flat timing hand-off summary: sika_tg"
BASE = os.path.join("build", "sika_tg")


def expected_title(top):
    # tests/flat/flat_run.py names a top other than build/sika_tg in the title
    top = os.path.normpath(top)
    return TITLE if top == BASE else f"{TITLE} from {top}"


def main():
    parser = argparse.ArgumentParser(description="Flat timing reports into the hand-off set")
    parser.add_argument("flat", help="folder of the flat timing run")
    parser.add_argument("out", help="hand-off folder of the reports")
    parser.add_argument("--top", default=BASE, help="top build folder that the run timed, relative to the project")
    parser.add_argument("--build", nargs="+", required=True, metavar="FILE",
                        help="netlists and parasitics that the run must postdate")
    parser.add_argument("--files", nargs="+", required=True, metavar="NAME", help="files to copy, relative to FLAT")
    args = parser.parse_args()

    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    faults = []

    missing = [name for name in args.files if not os.path.isfile(os.path.join(args.flat, name))]
    if missing:
        faults.append(f"{len(missing)} of {len(args.files)} files missing in {args.flat}, first {missing[0]}")

    # Whole run
    summary = os.path.join(args.flat, "handoff.txt")
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    if os.path.isfile(summary):
        with open(summary) as handle:
            lines = handle.read().splitlines()
        title = expected_title(args.top)
        if not lines or lines[0] != title:
            faults.append(f"{summary} is titled '{lines[0] if lines else ''}', not '{title}'")
        for mode, corner in sessions:
            found = [line.split()[0] for line in lines if re.match(rf"\s*(PASS|FAIL) flat {mode} {corner}:", line)]
            if found != ["PASS"]:
                faults.append(f"{summary} lists {mode} {corner} as {' and '.join(found) or 'absent'}")

    # Sessions
    for mode, corner in sessions:
        path = os.path.join(args.flat, f"{mode}_{corner}", "summary.txt")
        if not os.path.isfile(path):
            faults.append(f"no summary {path}")
            continue
        items, verdict = read_summary(path)
        failed = [item for item in ITEMS if items.get(item, ("FAIL",))[0] != "PASS"]
        if failed or verdict != "PASS":
            faults.append(f"{path}: verdict {verdict}, not passed: {' '.join(failed) or '-'}")

    # A run older than the build timed another layout
    for name in args.build:
        if not os.path.isfile(name):
            faults.append(f"no build file {name}")
    built = max((os.path.getmtime(name) for name in args.build if os.path.isfile(name)), default=0)
    older = [name for name in args.files
             if os.path.isfile(os.path.join(args.flat, name)) and os.path.getmtime(os.path.join(args.flat, name)) < built]
    if older:
        faults.append(f"{len(older)} files predate the build, first {os.path.join(args.flat, older[0])}")

    for fault in faults:
        print(f"handoff_flat: FAIL {fault}")
    if faults:
        sys.exit(f"handoff_flat: {args.flat} is not a passing flat timing run of this build")

    for name in args.files:
        target = os.path.join(args.out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy(os.path.join(args.flat, name), target)
    print(f"handoff_flat: {len(sessions)} sessions passed, {len(args.files)} files from {args.flat} to {args.out}")


if __name__ == "__main__":
    main()
