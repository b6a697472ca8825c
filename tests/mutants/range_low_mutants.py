#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# range_low_mutants.py  Hand mutants of STATUS[6] RANGE_LOW
# ----------------------------------------------------------------------------
# Seen to fail once on a copy of release 1.3's committed rtl/, tb/, model/
# and tests/cases/ (git archive v1.3), which carried the bit as a patch and
# lacks it:
#   tests/mutants/range_low_mutants.py COPY
#   FAIL range_low_mutants: mutant set_dropped: its text occurs 0 times in
#   rtl/tg_regs.v, not once
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bench_mutants import Mutant, main  # noqa: E402

RUNS = ["reorder", "apb", "resets", "scan"]

REGS   = "rtl/tg_regs.v"
PERIOD = "rtl/tg_period.v"

NEXT_STATE = ("status_range_low <= range_low_event\n"
              "                              | (status_range_low & ~(status_write & cmd_wdata[6]));")
EVENT      = "range_event & ~period_scaled[19]"
CTRL_WORD  = "REG_CTRL:     local_rdata = {30'd0, swap_pending, profile_en};"
STATUS_BIT = "local_rdata = {25'd0, status_range_low, idle,"
READ_MUX   = ("assign cmd_rdata = done_now ? local_rdata :\n"
              "                       ram_busy ? ram_rdata   : {18'd0, chan_rdata};")


def status_bit(text):
    return [(REGS, STATUS_BIT, f"local_rdata = {text}")]


# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
MUTANTS = [
    Mutant("set_dropped",     [(REGS, "status_range_low <= range_low_event", "status_range_low <= 1'b0")]),
    Mutant("set_inverted",    [(PERIOD, EVENT, "range_event & period_scaled[19]")]),
    Mutant("set_any_bound",   [(PERIOD, EVENT, "range_event")]),
    Mutant("bound_bit_12",    [(PERIOD, EVENT, "range_event & ~period_scaled[12]")]),
    Mutant("clear_dropped",   [(REGS, "(status_range_low & ~(status_write & cmd_wdata[6]))", "status_range_low")]),
    Mutant("clear_bit_1",     [(REGS, "(status_range_low & ~(status_write & cmd_wdata[6]))",
                                "(status_range_low & ~(status_write & cmd_wdata[1]))")]),
    Mutant("clear_bit_7",     [(REGS, "(status_range_low & ~(status_write & cmd_wdata[6]))",
                                "(status_range_low & ~(status_write & cmd_wdata[7]))")]),
    Mutant("clear_any_write", [(REGS, "(status_range_low & ~(status_write & cmd_wdata[6]))",
                                "(status_range_low & ~status_write)")]),
    Mutant("set_gated",       [(REGS, NEXT_STATE,
                                "status_range_low <= (range_low_event | status_range_low)"
                                " & ~(status_write & cmd_wdata[6]);")]),

    # read path, folded into the STATUS word of local_rdata
    Mutant("read_bit_5",      status_bit("{25'd0, 1'b0, idle | status_range_low,")),
    Mutant("read_bit_7",      status_bit("{24'd0, status_range_low, 1'b0, idle,")),
    Mutant("read_stuck_0",    status_bit("{25'd0, 1'b0, idle,")),
    Mutant("read_stuck_1",    status_bit("{25'd0, 1'b1, idle,")),
    Mutant("read_every_word", [(REGS, READ_MUX,
                                "assign cmd_rdata = {25'd0, status_range_low, 6'd0} | (done_now ? local_rdata :\n"
                                "                       ram_busy ? ram_rdata   : {18'd0, chan_rdata});")]),
    Mutant("read_of_ctrl",    [(REGS, CTRL_WORD,
                                "REG_CTRL:     local_rdata = {25'd0, status_range_low, 4'd0, swap_pending, profile_en};"),
                               *status_bit("{25'd0, 1'b0, idle,")]),
    Mutant("read_after_edge", status_bit("{25'd0, status_range_low | range_low_event, idle,")),
    Mutant("reset_lost",      [(REGS, "            status_range_low <= 1'b0;\n", "")]),
]


if __name__ == "__main__":
    main("range_low_mutants", "Hand mutants of STATUS[6] RANGE_LOW against the bench", MUTANTS, RUNS, "range_low")
