#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_clock_run.py  Partition view clock transition against the top's trunk
# ----------------------------------------------------------------------------
# Seen to fail once on run 40's build with the views' transition at ss set
# to 0.30 ns, where the same build with 0.22 ns passes:
#   make view-clock VIEW_CLOCK_TRANSITION="ss_100C_1v60=0.30 tt_025C_1v80=0.13 ff_n40C_1v95=0.09"
#   FAIL view_clock: 4 of 12 pins off the views' transition, worst u_channel_0/clk
#   at ss_100C_1v60, 0.2141 ns against 0.30 ns (-85.9 ps, tolerance 22 ps)
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT     = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SETTINGS = os.path.join(ROOT, "flow", "tg_channel.mk")
TOP      = "tests/clock/view_clock.tcl"
BLOCK    = "tests/clock/view_insertion.tcl"
CORNERS  = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
PINS     = [f"u_channel_{index}/clk" for index in range(4)]

# Transitions either side of the set value for --slopes, and the movement
# of the partition's mean insertion delay that the tolerance allows
SLOPE_STEP      = 0.05
INSERTION_BOUND = 0.010

NUMBER = r"[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?"


def fail(message):
    print(f"FAIL view_clock: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# CORNER=ns pairs from the command line, else from the partition's settings
def corner_values(name, given):
    text = given
    if text is None:
        if not os.path.isfile(SETTINGS):
            fail(f"{SETTINGS} is missing")
        with open(SETTINGS) as handle:
            lines = [line.rstrip("\n") for line in handle if re.match(rf"^{name}\s*[:?]?=", line)]
        if len(lines) != 1:
            fail(f"{len(lines)} definitions of {name} in {SETTINGS}, one expected")
        found = re.match(rf"^{name}\s*[:?]?=\s*(.*?)\s*$", lines[0])
        text = found.group(1)
        if text.endswith("\\"):
            fail(f"{name} in {SETTINGS} continues on the next line, which is not read")
    values = {}
    for pair in text.split():
        found = re.fullmatch(rf"([^=]+)=({NUMBER})", pair)
        if not found:
            fail(f"{name}: unparsed entry '{pair}'")
        values[found.group(1)] = float(found.group(2))
    absent = [corner for corner in CORNERS if corner not in values]
    if absent:
        fail(f"{name} names no value for {' '.join(absent)}")
    return values


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One corner a session, in the level's own settings, on one thread. The
# caller's MAKEFLAGS stay out, so that its command-line settings do not
# reach the level.
def session(level, script, corner, out, extra, timeout):
    result = os.path.join(out, f"{level}_{corner}.txt")
    log = os.path.join(out, f"{level}_{corner}.log")
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    environment.update(CORNERS=corner, VIEW_CLOCK_OUT=result, **extra)
    command = ["make", "--no-print-directory", f"LEVEL={level}", "session", f"SCRIPT={script}", "THREADS=1"]
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return None, f"{level} {corner}: no result after {timeout} s, see {log}"
    if code != 0:
        return None, f"{level} {corner}: session ended with code {code}, see {log}"
    if not os.path.isfile(result):
        return None, f"{level} {corner}: no result file, see {log}"
    rows = []
    with open(result) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] != corner:
                return None, f"{level} {corner}: result line for another corner: {line.strip()}"
            rows.append(words[1:])
    return rows, f"{level} {corner}: {len(rows)} rows ({time.time() - start:.0f} s)"


def run_all(jobs):
    with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        results = list(pool.map(lambda job: session(*job), jobs))
    for rows, message in results:
        if rows is None:
            fail(message)
        print(message)
    return [rows for rows, _ in results]


def number(text, where):
    if not re.fullmatch(NUMBER, text):
        fail(f"unparsed number '{text}' in {where}")
    return float(text)


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# The rising transition is judged: the views' arcs and the mean insertion
# delay are taken from the rising clock edge. The falling one is listed.
def check(args, transitions, tolerances):
    build = os.path.join(ROOT, "build")
    inputs = [os.path.join(build, "sika_tg", "7_final.odb"), os.path.join(ROOT, "flow", "sika_tg.func.sdc")]
    for corner in CORNERS:
        inputs += [os.path.join(build, "sika_tg", f"7_final_{corner}.spef"),
                   os.path.join(build, "tg_channel", "views", f"tg_channel_{corner}.lib")]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail(f"{len(missing)} inputs missing, first {missing[0]}")

    jobs = [("sika_tg", TOP, corner, args.out, {}, args.timeout) for corner in CORNERS]
    measured = run_all(jobs)

    lines = [f"{'corner':<14}  {'pin':<16}  {'rise':>7}  {'fall':>7}  {'view':>6}  {'difference':>10}  {'tolerance':>9}  status"]
    worst = None
    missed = 0
    summary = []
    for corner, rows in zip(CORNERS, measured):
        names = [row[0] if row else "" for row in rows]
        if sorted(names) != PINS or any(len(row) != 3 for row in rows):
            fail(f"{corner}: result rows for {' '.join(names) or 'no pin'}, {' '.join(PINS)} expected")
        rises = []
        for name, rise, fall in rows:
            rise = number(rise, f"{corner} {name}")
            fall = number(fall, f"{corner} {name}")
            difference = rise - transitions[corner]
            status = "met" if abs(difference) <= tolerances[corner] else "off"
            if status == "off":
                missed += 1
            margin = tolerances[corner] - abs(difference)
            if worst is None or margin < worst[0]:
                worst = (margin, name, corner, rise, difference)
            rises.append(rise)
            lines.append(f"{corner:<14}  {name:<16}  {rise:7.4f}  {fall:7.4f}  {transitions[corner]:6.3f}  "
                         f"{difference * 1000:7.1f} ps  {tolerances[corner] * 1000:6.1f} ps  {status}")
        summary.append(f"{min(rises):.4f} to {max(rises):.4f} ns at {corner} (view {transitions[corner]:.2f})")

    report = os.path.join(args.out, "view_clock.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    margin, name, corner, rise, difference = worst
    if missed:
        fail(f"{missed} of {len(PINS) * len(CORNERS)} pins off the views' transition, worst {name} at {corner}, "
             f"{rise:.4f} ns against {transitions[corner]:.2f} ns ({difference * 1000:.1f} ps, "
             f"tolerance {tolerances[corner] * 1000:.0f} ps)")
    print(f"PASS view_clock: rising transition {'; '.join(summary)}; least margin "
          f"{margin * 1000:.1f} ps at {name} {corner}")


# ----------------------------------------------------------------------------
# Slopes
# ----------------------------------------------------------------------------
# The partition's mean insertion delay at the set transition and either
# side of it, on its final layout, as the abstract stage measures it. The
# delay at the set transition must be the one written beside the view.
def view_insertion(corner):
    path = os.path.join(ROOT, "build", "tg_channel", "views", f"tg_channel_{corner}.insertion")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        rows = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    if len(rows) != 1 or len(rows[0]) != 3 or rows[0][1] != corner:
        fail(f"{path}: one line 'tg_channel {corner} ns' expected")
    return number(rows[0][2], path)


def slopes(args, transitions):
    build = os.path.join(ROOT, "build", "tg_channel")
    inputs = [os.path.join(build, "7_final.odb")] + [os.path.join(build, f"7_final_{corner}.spef") for corner in CORNERS]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail(f"{len(missing)} inputs missing, first {missing[0]}")

    steps = {corner: [transitions[corner] + offset * SLOPE_STEP for offset in (-1, 0, 1)] for corner in CORNERS}
    jobs = [("tg_channel", BLOCK, corner, args.out,
             {"VIEW_CLOCK_STEPS": " ".join(f"{value:.3f}" for value in steps[corner])}, args.timeout)
            for corner in CORNERS]
    measured = run_all(jobs)

    lines = [f"{'corner':<14}  {'transition':>10}  {'insertion':>9}  {'slope':>6}  {'tolerance':>9}"]
    proposed = []
    for corner, rows in zip(CORNERS, measured):
        if len(rows) != 3 or any(len(row) != 2 for row in rows):
            fail(f"{corner}: {len(rows)} insertion rows, 3 expected")
        points = [(number(step, corner), number(value, corner)) for step, value in rows]
        written = view_insertion(corner)
        if abs(points[1][1] - written) > 0.0005:
            fail(f"{corner}: {points[1][1]:.4f} ns at the set transition against {written:.4f} ns beside the view")

        # The steeper half, since the delay bends with the transition
        slope = max((points[index + 1][1] - points[index][1]) / (points[index + 1][0] - points[index][0])
                    for index in (0, 1))
        if slope <= 0:
            fail(f"{corner}: insertion delay does not grow with the transition (slope {slope:.3f})")
        tolerance = INSERTION_BOUND / slope
        for step, value in points:
            lines.append(f"{corner:<14}  {step:7.3f} ns  {value:.4f} ns")
        lines.append(f"{corner:<14}  {'':>10}  {'':>9}  {slope:6.3f}  {tolerance * 1000:6.1f} ps")
        proposed.append(f"{corner}={int(tolerance * 1000) / 1000:.3f}")

    report = os.path.join(args.out, "view_insertion.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"PASS view_insertion: VIEW_CLOCK_TOLERANCE := {' '.join(proposed)}")


def main():
    parser = argparse.ArgumentParser(description="Clock transition at the partition pins against the views'")
    parser.add_argument("--transition", help="the views' transition as CORNER=ns pairs, instead of flow/tg_channel.mk")
    parser.add_argument("--tolerance", help="the tolerance as CORNER=ns pairs, instead of flow/tg_channel.mk")
    parser.add_argument("--slopes", action="store_true", help="measure the partition's insertion slope instead")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "own", "view_clock"), help="result folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    args = parser.parse_args()

    if shutil.which("make") is None or shutil.which("openroad") is None:
        fail("make or openroad is not on PATH")
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)

    transitions = corner_values("VIEW_CLOCK_TRANSITION", args.transition)
    if args.slopes:
        slopes(args, transitions)
    else:
        check(args, transitions, corner_values("VIEW_CLOCK_TOLERANCE", args.tolerance))


if __name__ == "__main__":
    main()
