# ----------------------------------------------------------------------------
# sika_tg.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/sika_tg.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/sika_tg/1_synth.v"
odb   = "build/sika_tg/7_final.odb"
gds   = "build/sika_tg/7_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sika_tg.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sika_tg.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The flow's run-time copy of the SRAM's LEF, with gate area on its inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "tg_channel"
lef  = "build/tg_channel/views/tg_channel.lef"
gds  = "build/tg_channel/7_final.gds"
lib  = { slow = "build/tg_channel/views/tg_channel_ss_100C_1v60.lib", typical = "build/tg_channel/views/tg_channel_tt_025C_1v80.lib", fast = "build/tg_channel/views/tg_channel_ff_n40C_1v95.lib" }

[[timing.macro_pin]]
name   = ["u_ram_*.u_sram/addr0*", "u_ram_*.u_sram/addr1*", "u_ram_*.u_sram/wmask0*"]
reason = "the SRAM view limits its address and mask pins to 0.04 ns, which no kit cell meets at ss; the SDC holds them to 0.5 ns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are replaced and the top's chains stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Functional ports while the chains shift
# ----------------------------------------------------------------------------
# No flop samples the inputs in shift mode, so they take the scan inputs' budget
[[timing.port]]
name     = "vec_*"
modes    = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name     = "fail_in*"
modes    = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name     = "apb_*"
modes    = ["shift"]
input_ns = [0.0, 20.0]

# The partitions' edge outputs keep their functional budget while the
# chains shift (Sika-TG channel partition: port budgets, section 4.6)
[[timing.port]]
name      = "edge_*"
modes     = ["shift"]
output_ns = [0.0, 4.2]

# ----------------------------------------------------------------------------
# Drive and load of every other port
# ----------------------------------------------------------------------------
# Clocks, resets, scan controls, and the functional ports in shift mode,
# where they carry no budget, take the same driver and load as the rest.
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are word-aligned, so the byte address bits are not decoded"

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.acknowledge_reg", "u_cdc.ready_reg", "u_cdc.request_reg", "u_cdc.landed_reg"]
reason = "the handshake's request and acknowledge levels, each side's ready level and the clk side's record of a performed write enter a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "reset"
from   = ["u_reset_clk.stage[1]_reg", "u_reset_pclk.stage[1]_reg"]
reason = "each domain's reset state reaches the other domain through a two-flop synchronizer of its own (clk_alive and pclk_alive in the handshake), not through the ready level's synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.hold_write_reg", "u_cdc.hold_wdata[*]_reg", "u_cdc.hold_addr[*]_reg"]
to     = ["chan_write_reg", "chan_wdata[*]_reg", "cmd_wdata[*]_reg", "ctrl_enable_reg", "ctrl_swap_reg", "chan_addr[*]_reg", "cmd_addr[*]_reg"]
reason = "address, data and direction are held from before the request rises until the acknowledge returns, and the clk side takes them only after its synchronizer has passed the request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.resp_error_reg", "hs_rdata[*]_reg"]
to     = ["apb_prdata[*]_reg", "apb_pslverr_reg"]
reason = "the response is held while the acknowledge is high, and the APB registers take it only after the acknowledge has been synchronized"

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# In scan mode the synchronizers are bypassed, which the test modes cover
[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_reset_pclk.stage[*]_reg"]
modes  = ["func"]
reason = "presetn asserts without a clock and is released through the two-flop reset synchronizer of pclk"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_clk.stage[*]_reg"]
modes  = ["func"]
reason = "rst_n asserts without a clock and is released through the two-flop reset synchronizer of clk"

# ----------------------------------------------------------------------------
# Goals of the implementation
# ----------------------------------------------------------------------------
# Setup slack at ss of at least 0.20 ns. Two outcomes of the top's placement
# from one grid database (runs 51 and 52) ended 0.12 ns apart, and a later
# metal-only change needs room for the wires it adds to released paths.
[[goal]]
figure = "setup_slack_ns"
min = 0.20

# Power on the workload at tt of at most 86.56 mW with the four partitions
# and the SRAMs' 4 mW each, 10% under release 1.3's 96.18 mW (runs 99 and
# 100), an estimate on the SRAMs' typical-only view.
[[goal]]
figure = "power_mw"
max = 86.56

# ----------------------------------------------------------------------------
# Further bench runs
# ----------------------------------------------------------------------------
# The design's twelve runs are signoff's most. TBASE writes landing one to
# three clocks after cycles enter the partitions run as a further bench
# for the mutant and coverage checks, on exact landings that
# tests/mutants/tbase_landings.py records and checks.
[[extra_bench]]
top      = "sika_tg_tb"
files    = ["tb/sika_tg_tb.sv"]
plusargs = ["+test=tbasewr"]
