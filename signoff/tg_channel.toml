# ----------------------------------------------------------------------------
# tg_channel.toml  Sign-off configuration of the channel partition
# ----------------------------------------------------------------------------
include = "signoff/tg_channel.limits.toml"
design  = "designs/tg_channel.json"

[files]
synth = "build/tg_channel/1_synth.v"
odb   = "build/tg_channel/7_final.odb"
gds   = "build/tg_channel/7_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/tg_channel.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/tg_channel.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The bench is the top's, whose profile store holds the kit's SRAM
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are replaced and the chains stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Port budgets (specification, section 13.2)
# ----------------------------------------------------------------------------
[[timing.port]]
name     = "clk"
driver   = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [-0.5, 25.0]
driver   = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 25.0]
load_ff   = 10

# In functional mode the chain ends keep the configuration bus's budgets
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [-0.3, 4.0]
driver   = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 9.0]
load_ff   = 10

[[timing.port]]
name     = "rst_n"
input_ns = [-0.3, 8.0]
driver   = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name     = "cyc_*"
input_ns = [-0.3, 4.0]
driver   = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name     = "cfg_valid"
input_ns = [-0.3, 4.0]
driver   = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name     = "cfg_write"
input_ns = [-0.3, 4.0]
driver   = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name     = "cfg_addr*"
input_ns = [-0.3, 4.0]
driver   = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name     = "cfg_wdata*"
input_ns = [-0.3, 4.0]
driver   = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = "cfg_rdata*"
output_ns = [0.0, 6.0]
load_ff   = 10

[[timing.port]]
name      = "chan_busy"
output_ns = [0.0, 8.0]
load_ff   = 10

[[timing.port]]
name      = "edge_*"
output_ns = [0.0, 5.5]
load_ff   = 10

# ----------------------------------------------------------------------------
# Goals of the implementation
# ----------------------------------------------------------------------------
# Power on the workload at tt of at most 10.70 mW, 10% under release 1.3's
# 11.89 mW (runs 99 and 100), with setup slack at ss of at least 0.10 ns
# kept, so that the saving gives away no margin.
[[goal]]
figure = "power_mw"
max = 10.70

[[goal]]
figure = "setup_slack_ns"
min = 0.10

# ----------------------------------------------------------------------------
# Further bench runs
# ----------------------------------------------------------------------------
# As at the top: the run of TBASE writes that land one to three clocks
# after cycles enter the partitions, for the mutant and coverage checks.
[[extra_bench]]
top      = "sika_tg_tb"
files    = ["rtl/tg_sync.v",
            "rtl/tg_apb.v",
            "rtl/tg_cdc_handshake.v",
            "rtl/tg_regs.v",
            "rtl/tg_vector_fifo.v",
            "rtl/tg_issue.v",
            "rtl/tg_period.v",
            "rtl/tg_accumulator.v",
            "rtl/tg_profile_ram.v",
            "rtl/tg_profile_seq.v",
            "rtl/tg_distribute.v",
            "rtl/tg_fail_pipe.v",
            "rtl/sika_tg.v",
            "tb/sika_tg_tb.sv"]
plusargs = ["+test=tbasewr"]
