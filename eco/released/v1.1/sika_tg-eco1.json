{
  "top": "sika_tg",
  "files": [
    "build/sika_tg-eco1/src/rtl/tg_clock_gate.v",
    "build/sika_tg-eco1/src/rtl/tg_sync.v",
    "build/sika_tg-eco1/src/rtl/tg_reset_sync.v",
    "build/sika_tg-eco1/src/rtl/tg_chan_input.v",
    "build/sika_tg-eco1/src/rtl/tg_timeset_store.v",
    "build/sika_tg-eco1/src/rtl/tg_edge_mult.v",
    "build/sika_tg-eco1/src/rtl/tg_edge_add.v",
    "build/sika_tg-eco1/src/rtl/tg_reorder.v",
    "build/sika_tg-eco1/src/rtl/tg_edge_out.v",
    "build/sika_tg-eco1/src/rtl/tg_channel.v",
    "build/sika_tg-eco1/src/rtl/tg_apb.v",
    "build/sika_tg-eco1/src/rtl/tg_cdc_handshake.v",
    "build/sika_tg-eco1/src/rtl/tg_regs.v",
    "build/sika_tg-eco1/src/rtl/tg_vector_fifo.v",
    "build/sika_tg-eco1/src/rtl/tg_issue.v",
    "build/sika_tg-eco1/src/rtl/tg_period.v",
    "build/sika_tg-eco1/src/rtl/tg_accumulator.v",
    "build/sika_tg-eco1/src/rtl/tg_profile_ram.v",
    "build/sika_tg-eco1/src/rtl/tg_profile_seq.v",
    "build/sika_tg-eco1/src/rtl/tg_distribute.v",
    "build/sika_tg-eco1/src/rtl/tg_fail_pipe.v",
    "build/sika_tg-eco1/src/rtl/sika_tg.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "sika_tg_tb",
    "files": ["build/sika_tg-eco1/src/tb/sika_tg_tb.sv"],
    "inc": [],
    "data": ["build/sika_tg-eco1/src/tests/cases"],
    "seconds": 20,
    "plusargs": ["+test=workload +cases=build/sika_tg-eco1/src/tests/cases", "+test=latency +cases=build/sika_tg-eco1/src/tests/cases", "+test=timebase +cases=build/sika_tg-eco1/src/tests/cases", "+test=reorder +cases=build/sika_tg-eco1/src/tests/cases", "+test=profile +cases=build/sika_tg-eco1/src/tests/cases", "+test=longper +cases=build/sika_tg-eco1/src/tests/cases", "+test=tsetwr +cases=build/sika_tg-eco1/src/tests/cases", "+test=slots +cases=build/sika_tg-eco1/src/tests/cases", "+test=apb +cases=build/sika_tg-eco1/src/tests/cases", "+test=resets +cases=build/sika_tg-eco1/src/tests/cases", "+test=random +cases=build/sika_tg-eco1/src/tests/cases", "+test=scan +cases=build/sika_tg-eco1/src/tests/cases"]
  },
  "spec": "doc/specification.rst",
  "model": "model/tg_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "tg_channel"],
  "platform": "sky130hd",
  "flow": {"config": "flow/sika_tg.mk", "sdc": ["flow/sika_tg.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
