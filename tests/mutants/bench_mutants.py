# ----------------------------------------------------------------------------
# bench_mutants.py  Hand mutants of RTL copies judged by the bench
# ----------------------------------------------------------------------------
import argparse
import json
import os
import shutil
import subprocess
import sys
import time

ROOT    = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DESIGN  = os.path.join(ROOT, "design.json")
LIMITS  = "signoff/sika_tg.limits.toml"
WORK    = os.path.join(ROOT, "build", "own", "mutants_work")
SECONDS = 300

sys.path.insert(0, os.path.join(ROOT, "tests"))
import kit_models  # noqa: E402

MACROS = """
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "tg_channel"
lef  = "build/tg_channel/views/tg_channel.lef"
"""


class MutantError(Exception):
    pass


class Mutant:
    def __init__(self, name, edits, equivalent=False):
        self.name       = name
        self.edits      = edits
        self.equivalent = equivalent


def read(path):
    if not os.path.isfile(path):
        raise MutantError(f"{path} is missing")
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
def check_source(source):
    for part in ("rtl", "tb", "model", os.path.join("tests", "cases")):
        if not os.path.isdir(os.path.join(source, part)):
            raise MutantError(f"{source} has no {part}/")


# Every edit must match exactly once, so that a mutant never lands on a
# changed line by accident or silently drops out
def check_edits(source, mutants):
    for mutant in mutants:
        for file, old, new in mutant.edits:
            count = read(os.path.join(source, file)).count(old)
            if count != 1:
                raise MutantError(f"mutant {mutant.name}: its text occurs {count} times in {file}, not once")


# The work tree can change between the check and the copy, so the copy is
# checked again
def mutate(folder, mutant):
    for file, old, new in mutant.edits:
        path = os.path.join(folder, file)
        text = read(path)
        if text.count(old) != 1:
            raise MutantError(f"mutant {mutant.name}: its text occurs {text.count(old)} times in the copy of {file}")
        write(path, text.replace(old, new))


def copy_rtl(source, folder, mutant=None):
    shutil.rmtree(os.path.join(folder, "rtl"), ignore_errors=True)
    shutil.copytree(os.path.join(source, "rtl"), os.path.join(folder, "rtl"))
    if mutant is not None:
        mutate(folder, mutant)
    return os.path.join(folder, "rtl")


def prepare(source, folder, runs, mutant=None):
    shutil.rmtree(folder, ignore_errors=True)
    copy_rtl(source, folder, mutant)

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
        raise MutantError(f"signoff wrote no report, see {log}")
    bench = json.loads(read(report))["checks"].get("bench")
    if bench is None:
        raise MutantError(f"the report holds no bench check, see {log}")
    failed = [item for item in bench["items"] if item["status"] != "pass"]
    if bench["status"] == "pass":
        return True, ""
    if not failed:
        return False, f"bench {bench['status']}, see {log}"
    first = failed[0]
    text = first["text"].splitlines()[0].split("; see ")[0]
    return False, f"{len(failed)} failed, first {first['name']}: {text}"


def run_set(source, out, runs, cores, mutants, report):
    if shutil.which("signoff") is None:
        raise MutantError("signoff is not on PATH")
    check_source(source)
    check_edits(source, mutants)

    folder = os.path.join(out, "none")
    passed, detail = judge(prepare(source, folder, runs), folder, cores)
    if not passed:
        raise MutantError(f"the bench fails on the source without a mutant ({detail})")
    report(f"{'passed':9s}{'none':26s}{len(runs)} runs")

    results = []
    for mutant in mutants:
        folder = os.path.join(out, mutant.name)
        passed, detail = judge(prepare(source, folder, runs, mutant), folder, cores)
        verdict = "survived" if passed else "killed"
        if passed and mutant.equivalent:
            detail = "equivalent"
        report(f"{verdict:9s}{mutant.name:26s}{detail}")
        results.append((mutant, passed, detail))
    return results


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def fail(script, message):
    print(f"FAIL {script}: {message}")
    sys.exit(1)


# Equivalent mutants pass the bench by design, so they are counted apart and
# handed over to the named check
def main(script, description, mutants, runs, out, handover=None):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("source", nargs="?", default=ROOT, help="tree with rtl/, tb/, model/ and tests/cases/")
    parser.add_argument("--out", default=os.path.join(WORK, out))
    parser.add_argument("--runs", nargs="+", default=runs, metavar="RUN")
    parser.add_argument("--only", nargs="+", metavar="MUTANT", help="run these mutants alone")
    parser.add_argument("-j", type=int, default=3, dest="cores")
    args = parser.parse_args()

    if args.only:
        unknown = sorted(set(args.only) - {mutant.name for mutant in mutants})
        if unknown:
            fail(script, f"no mutant named {', '.join(unknown)}")
        mutants = [mutant for mutant in mutants if mutant.name in args.only]

    start = time.time()
    try:
        results = run_set(os.path.abspath(args.source), args.out, args.runs, args.cores, mutants, print)
    except MutantError as error:
        fail(script, str(error))

    seconds    = time.time() - start
    survivors  = [mutant.name for mutant, passed, detail in results if passed and not mutant.equivalent]
    equivalent = [mutant for mutant in mutants if mutant.equivalent]
    killed     = sum(1 for mutant, passed, detail in results if not passed)
    judged     = len(mutants) - len(equivalent)
    if survivors:
        fail(script, f"{len(survivors)} of {judged} mutants survived ({', '.join(survivors)}), {seconds:.0f} s")
    left = f", {len(equivalent)} equivalent left to {handover}" if handover else ""
    print(f"PASS {script}: {killed} of {judged} mutants killed by {len(args.runs)} runs{left}, {seconds:.0f} s")


# ----------------------------------------------------------------------------
# Verilator bench with a monitor
# ----------------------------------------------------------------------------
# The bench's own Verilator options, with the monitor as a second top
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
             "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-MULTITOP",
             "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique"]


def run(command, log, seconds=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def build(rtl, folder, cores, monitor):
    design = json.loads(read(DESIGN))
    files  = [os.path.join(rtl, os.path.relpath(name, "rtl")) for name in design["files"]]
    bench  = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    for path in files + bench + [monitor, kit_models.SRAM_MODEL, kit_models.PRIMITIVES, kit_models.CELLS]:
        if not os.path.isfile(path):
            raise MutantError(f"{path} is missing")

    objects = os.path.join(folder, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = VERILATOR + ["--Mdir", objects, "-o", "bench", "-j", str(cores),
                           *bench, monitor, *files, kit_models.SRAM_MODEL,
                           "-v", kit_models.PRIMITIVES, "-v", kit_models.CELLS]
    log = os.path.join(folder, "build.log")
    if run(command, log) != 0:
        raise MutantError(f"the bench and monitor did not build, see {log}")
    return os.path.join(objects, "bench"), design["clocks"][0]["period_ns"]


def simulate(image, period, folder, cases, test):
    log = os.path.join(folder, f"run.{test}.log")
    status = run([image, "+verilator+seed+1", f"+test={test}", f"+cases={os.path.relpath(cases, ROOT)}",
                  f"+period_ns={period:g}"], log, SECONDS)
    if status is None:
        raise MutantError(f"the run took over {SECONDS} s, see {log}")
    if status != 0:
        raise MutantError(f"the run ended with status {status}, see {log}")
    return log
