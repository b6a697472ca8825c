# ----------------------------------------------------------------------------
# sika_tg-eco2.toml  Sign-off configuration of the top with ECO 2
# ----------------------------------------------------------------------------
include = "signoff/sika_tg.limits.toml"
design  = "eco/sika_tg-eco2.json"
patience = 4

[files]
synth = "build/sika_tg-eco2/1_synth.v"
odb   = "build/sika_tg-eco2/7_final.odb"
gds   = "build/sika_tg-eco2/7_final.gds"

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
# Functional inputs while the chains shift
# ----------------------------------------------------------------------------
# No flop samples them in shift mode, so they take the scan inputs' budget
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
reason = "each domain's reset state reaches the other domain only through its ready level's synchronizer"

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
# Change on the released layout
# ----------------------------------------------------------------------------
# ECO 2 starts from the released final layout of 1.2 and rewires its spare
# cells in the metal layers alone: no cell is added, removed, moved or
# resized, and fill stays as it is.
[frozen]
start  = "build/sika_tg/7_final.odb"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.3 is a metal-only change on the released top's spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change owns 33 nets: 8 new nets of its gates and register, 7 nets of
# the spare drivers that split its long nets, 9 released nets that gain a
# spare's pin (the register's reset among them) and the tie nets of the 9
# groups whose spares and diodes it takes. The bound allows as many again
# for neighbours that the detailed router moves while it clears them.
[[goal]]
figure = "nets_rerouted"
max = 66

# ----------------------------------------------------------------------------
# Goals of the implementation
# ----------------------------------------------------------------------------
# Setup slack at ss of at least 0.20 ns. Two outcomes of the top's placement
# from one grid database (runs 51 and 52) ended 0.12 ns apart, and a later
# metal-only change needs room for the wires it adds to released paths.
[[goal]]
figure = "setup_slack_ns"
min = 0.20
