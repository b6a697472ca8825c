#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_proofs.py  Proof behind the surviving start-offset mutant
# ----------------------------------------------------------------------------
# Seen to fail once with the assertion widened to bit 3, which the cover
# shows set at an accumulation:
#   tb/formal/mutant_proofs.py --wide
#   FAIL start_offset_wide: FAIL in prove mode, expected PASS, failed assertion at step 5 (build/formal/start_offset_wide)
#   mutant proofs: FAIL
# The cover of the proof reaches bit 3 set at an accumulation, so its
# assertion on bits 4 to 10 is not vacuous.
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RTL  = os.path.join(ROOT, "rtl")

# ----------------------------------------------------------------------------
# Harness sources
# ----------------------------------------------------------------------------

# No register that the start-offset proof reads sits behind a clock gate, so
# the gate is left open there.
OPEN_GATE = """module tg_clock_gate (input wire clk, input wire enable, input wire scan_en, output wire gated_clk);
    assign gated_clk = clk;
endmodule
"""

START_OFFSET_CHECK = """`ifdef FORMAL
    always @* if (accumulate) assert (start_offset[10:4] == 7'd0);
    always @* cover (accumulate && start_offset[3]);
`endif
"""

START_OFFSET_TOP = """module proof_top (
    input wire        clk,
    input wire        rst_n,
    input wire [83:0] head,
    input wire        empty,
    input wire [19:0] period_scaled,
    input wire        tbase_write,
    input wire [21:0] load_count
);
    wire        issue;
    wire        lead_ok;
    wire        distribute;
    wire        underrun_event;
    wire [3:0]  period_index;
    wire [3:0]  history;
    wire [79:0] pins;
    wire [21:0] count;
    wire [21:0] count_base;
    wire [31:0] start_time;

    tg_issue u_issue (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .head (head), .empty (empty), .issue (issue),
        .lead_ok (lead_ok), .period_index (period_index), .pins (pins), .distribute (distribute),
        .history (history), .tbase_write (tbase_write), .load_count (load_count), .count (count),
        .count_base (count_base));

    tg_accumulator u_accumulator (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .accumulate (history[3]),
        .period_scaled (period_scaled), .count_base (count_base), .lead_ok (lead_ok),
        .start_time (start_time), .distribute (distribute), .underrun_event (underrun_event));

    initial assume (!rst_n);
endmodule
"""

# ----------------------------------------------------------------------------
# Source edits
# ----------------------------------------------------------------------------

def read(name):
    with open(os.path.join(RTL, name)) as handle:
        return handle.read()


def before_end(text, addition):
    place = text.rindex("endmodule")
    return text[:place] + addition + text[place:]


# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

def sby_file(mode, depth, files):
    reads = "\n".join(f"read -formal {name}" for name in files)
    listed = "\n".join(files)
    return (f"[options]\nmode {mode}\ndepth {depth}\n\n[engines]\nsmtbmc yices\n\n"
            f"[script]\n{reads}\nhierarchy -top proof_top\nflatten\nprep -top proof_top\n\n[files]\n{listed}\n")


def prove(folder, name, sources, mode, depth, expect):
    """Runs one task and compares its verdict with the expected one."""
    work = os.path.join(folder, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for file_name, text in sources.items():
        with open(os.path.join(work, file_name), "w") as handle:
            handle.write(text)
    with open(os.path.join(work, f"{name}.sby"), "w") as handle:
        handle.write(sby_file(mode, depth, list(sources)))
    result = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=work, capture_output=True, text=True, timeout=1800)
    log = result.stdout + result.stderr
    with open(os.path.join(work, "run.log"), "w") as handle:
        handle.write(log)
    verdict = re.findall(r"DONE \((\w+), rc=\d+\)", log)
    verdict = verdict[-1] if verdict else "ERROR"
    step = re.search(r"failed assertion .*? step (\d+)", log)
    detail = f", failed assertion at step {step.group(1)}" if step else ""
    passed = verdict == expect
    print(f"{'PASS' if passed else 'FAIL'} {name}: {verdict} in {mode} mode, expected {expect}{detail} ({work})")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Prove that the surviving start-offset mutant changes no output.")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "formal"))
    parser.add_argument("--wide", action="store_true",
                        help="assert bit 3 as well, which the proof must fail")
    args = parser.parse_args()
    if not shutil.which("sby"):
        print("FAIL mutant proofs: sby is not installed")
        return 1

    # start_offset[6] stuck at 0: bits 4 to 10 are zero at every accumulation
    check = START_OFFSET_CHECK.replace("[10:4] == 7'd0", "[10:3] == 8'd0") if args.wide else START_OFFSET_CHECK
    sources = {
        "tg_clock_gate.v":  OPEN_GATE,
        "tg_issue.v":       read("tg_issue.v"),
        "tg_accumulator.v": before_end(read("tg_accumulator.v"), check),
        "proof_top.v":      START_OFFSET_TOP,
    }
    name = "start_offset_wide" if args.wide else "start_offset"
    results = [prove(args.out, name, sources, "prove", 24, "PASS")]
    if not args.wide:
        results.append(prove(args.out, "start_offset_reach", sources, "cover", 24, "PASS"))

    print("mutant proofs: " + ("PASS" if all(results) else "FAIL"))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
