#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_mutants.py  Hand mutants of the release 1.4 clock gates
# ----------------------------------------------------------------------------
# Seen to fail once on a copy of release 1.3's committed RTL, which has none
# of the gates:
#   tests/mutants/gate_mutants.py COPY
#   FAIL gate_mutants: mutant slot_stuck_0: its text occurs 0 times in
#   rtl/tg_chan_input.v, not once
# once with a run that never reads the profile:
#   tests/mutants/gate_mutants.py --runs timebase --only port1_wrong_stage
#   FAIL gate_mutants: 1 of 1 mutants survived (port1_wrong_stage), 40 s
# once on a copy of the RTL whose load count is clocked by clk, which the
# bench passes:
#   tests/mutants/gate_mutants.py COPY --only load_stuck_0 load_wrong_stage load_inverted
#   FAIL gate_mutants: 3 of 3 mutants survived (load_stuck_0,
#   load_wrong_stage, load_inverted), 74 s
# and once with a run that makes no TBASE write:
#   tests/mutants/gate_mutants.py --runs workload --only load_stuck_0
#   FAIL gate_mutants: 1 of 1 mutants survived (load_stuck_0), 39 s
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bench_mutants import Mutant, main  # noqa: E402

RUNS = ["workload", "latency", "reorder", "profile", "apb", "scan"]


class Gate:
    def __init__(self, name, file, enable, wrong_stage, clocked, bypassed):
        self.name        = name
        self.file        = file
        self.enable      = enable
        self.wrong_stage = wrong_stage
        self.clocked     = clocked
        self.bypassed    = bypassed


# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
# The bypass moves the data registers (or the macro port) from the gated
# clock to clk and leaves the gate driving nothing.
GATES = [
    Gate("slot",    "rtl/tg_chan_input.v",  "|reading",                "|slot_valid",
         "always @(posedge slot_clk) begin",            "always @(posedge clk) begin"),
    Gate("load",    "rtl/tg_chan_input.v",  "cyc_load",                "in_load",
         "always @(posedge load_clk)",                  "always @(posedge clk)"),
    Gate("partial", "rtl/tg_edge_mult.v",   "in_valid",                "partial_valid",
         "always @(posedge partial_clk) begin",         "always @(posedge clk) begin"),
    Gate("out",     "rtl/tg_edge_mult.v",   "partial_valid",           "out_valid",
         "always @(posedge out_clk) begin",             "always @(posedge clk) begin"),
    Gate("edge",    "rtl/tg_edge_add.v",    "in_valid",                "edge_valid",
         "always @(posedge edge_clk) begin",            "always @(posedge clk) begin"),
    Gate("code",    "rtl/tg_edge_out.v",    "fire | edge_fire",        "edge_fire",
         "always @(posedge code_clk or negedge rst_n)", "always @(posedge clk or negedge rst_n)"),
    Gate("port1",   "rtl/tg_profile_ram.v", "~read_n | read_done",     "read_done",
         ".clk1   (port1_clk),",                        ".clk1   (clk),"),
]


def enable_edit(name, text):
    gate = next(gate for gate in GATES if gate.name == name)
    return [(gate.file, f".enable    ({gate.enable}),", f".enable    ({text}),")]


def gate_mutants(gate):
    return [
        Mutant(f"{gate.name}_stuck_0",     enable_edit(gate.name, "1'b0")),
        Mutant(f"{gate.name}_wrong_stage", enable_edit(gate.name, gate.wrong_stage)),
        Mutant(f"{gate.name}_inverted",    enable_edit(gate.name, f"~({gate.enable})")),
        Mutant(f"{gate.name}_bypass",      [(gate.file, gate.clocked, gate.bypassed)], equivalent=True),
        Mutant(f"{gate.name}_stuck_1",     enable_edit(gate.name, "1'b1"), equivalent=True),
    ]


MUTANTS = [mutant for gate in GATES for mutant in gate_mutants(gate)]

# Enable terms of the clock after an event, left out. The SRAM ports pass
# the bench without theirs, so only gate_activity.py can see them go.
MUTANTS += [
    Mutant("code_clear_dropped",  enable_edit("code", "fire")),
    Mutant("port1_after_dropped", enable_edit("port1", "~read_n"), equivalent=True),
]

# Test pins held high, which pass every clock outside scan as well
MUTANTS += [
    Mutant("mult_test_stuck_1", [("rtl/tg_edge_mult.v", "wire test_clock = scan_en | scan_mode;",
                                  "wire test_clock = 1'b1;")], equivalent=True),
    Mutant("edge_test_stuck_1", [("rtl/tg_edge_add.v", ".scan_en   (scan_en | scan_mode),",
                                  ".scan_en   (1'b1),")], equivalent=True),
    Mutant("load_test_stuck_1", [("rtl/tg_chan_input.v",
                                  ".enable    (cyc_load),\n        .scan_en   (scan_en | scan_mode),",
                                  ".enable    (cyc_load),\n        .scan_en   (1'b1),")], equivalent=True),
]

# The load gate opened for cycles as well, as the shared gate of a37b126
# was. The load count is read only at the edge after a load, and that load
# has written it first, so a start time let in at any other edge is never
# read.
MUTANTS += [
    Mutant("load_cycle_enable", enable_edit("load", "cyc_valid | cyc_load"), equivalent=True),
]


# Stuck-1 and bypass mutants change no output, and gate_activity.py
# answers for them
if __name__ == "__main__":
    main("gate_mutants", "Hand mutants of the clock gates against the bench", MUTANTS, RUNS, "gates",
         handover="gate_activity.py")
