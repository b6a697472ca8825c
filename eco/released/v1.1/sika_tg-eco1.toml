# ----------------------------------------------------------------------------
# sika_tg-eco1.toml  Sign-off configuration of the top with ECO 1
# ----------------------------------------------------------------------------
include = "signoff/sika_tg.limits.toml"
design  = "eco/sika_tg-eco1.json"
patience = 4

[files]
synth = "build/sika_tg-eco1/1_synth.v"
odb   = "build/sika_tg-eco1/7_final.odb"
gds   = "build/sika_tg-eco1/7_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Each mode reads the base SDC, then the variant's additions for the new
# synchronizer
[[mode]]
name = "func"
sdc  = ["flow/sika_tg.func.sdc", "eco/sika_tg-eco1.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sika_tg.shift.sdc", "eco/sika_tg-eco1.shift.sdc"]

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
from   = ["u_cdc.acknowledge_reg", "u_cdc.ready_reg", "u_cdc.request_reg"]
reason = "the handshake's request and acknowledge levels and each side's ready level enter a two-flop synchronizer on the other clock"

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
# Crossing added by ECO 1
# ----------------------------------------------------------------------------
# The record and both stages of its synchronizer stand on spare flops,
# which keep their spare names: spare_13_clk_dfxtp_1 is landed, and
# spare_10_pclk_dfrtp_1 the first stage u_sync_landed.meta.
[[crossing]]
scheme = "synchroniser"
from   = ["spare_13_clk_dfxtp_1"]
to     = ["spare_10_pclk_dfrtp_1"]
reason = "the record of a performed write is a clk level that enters a two-flop synchronizer on pclk, and the pclk side reads it only with the request high, after two cycles of the loss"

# ----------------------------------------------------------------------------
# Change on the released layout
# ----------------------------------------------------------------------------
# The ECO starts from the released final layout of 1.0.1 and rewires its
# spare cells. The spares alone missed the 0.5 ns slew limit on 193 pins
# at ss, so the change also places buffers and antenna diodes in free sites
# (Sika-TG integration notes, section 10). No released cell is moved,
# removed or resized, and fill is set again around the new cells.
[frozen]
start  = "build/sika_tg/7_final.odb"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.1 is a functional change on the released top's spare cells, with buffers and diodes added in free sites and no released cell moved"

# At most one buffer for each net that the change drives or extends: its
# 53 new nets and the 30 released signal nets that gain a spare's input.
# Antenna diodes are not counted as cells.
[[goal]]
figure = "cells_added"
max = 83

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The edits touch 111 nets (53 new, 34 released nets that gain a spare's
# input, 24 that the moved pins leave) and the buffers add at most 83, so
# the change owns at most 194 nets. The bound allows as many again for
# neighbours that the detailed router moves while it clears the markers of
# the new wires and diodes.
[[goal]]
figure = "nets_rerouted"
max = 388
