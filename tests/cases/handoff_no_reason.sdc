# ----------------------------------------------------------------------------
# handoff_no_reason.sdc  Bad case: case analysis without a written reason
# ----------------------------------------------------------------------------
# The top's functional SDC without the comment above its scan_in case
# analysis, which handoff_sdc.tcl must refuse to write out:
#   CORNERS=ss_100C_1v60 HANDOFF_MODE=func HANDOFF_DIR=DIR make LEVEL=sika_tg session \
#       SCRIPT=flow/scripts/handoff_sdc.tcl SDC_FUNC=tests/cases/handoff_no_reason.sdc
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds both scan controls low
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 12.0 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.36 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk pclk}]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own delays get 10% each way
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
# The timing views are written without drivers, which would otherwise be
# counted into every arc of the view.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# The flow reads a copy of the SRAM view without its 0.04 ns limit on the
# address pins, which no driver meets at ss. The whole design is held to
# 0.5 ns instead, the view's default for its other inputs.
set_max_transition 0.5 [current_design]

# ----------------------------------------------------------------------------
# clk: vectors, edges and the fail bus
# ----------------------------------------------------------------------------
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 5.4 [get_ports {vec_valid vec_data*}]
set_input_delay  {*}$outside -min 0.0 [get_ports {vec_valid vec_data*}]
set_output_delay {*}$outside -max 5.4 [get_ports vec_ready]
set_output_delay {*}$outside -min 0.0 [get_ports vec_ready]

set_output_delay {*}$outside -max 4.2 [get_ports edge_*]
set_output_delay {*}$outside -min 0.0 [get_ports edge_*]

set_input_delay  {*}$outside -max 6.6 [get_ports fail_in*]
set_input_delay  {*}$outside -min 0.0 [get_ports fail_in*]
set_output_delay {*}$outside -max 4.8 [get_ports fail_out*]
set_output_delay {*}$outside -min 0.0 [get_ports fail_out*]

# ----------------------------------------------------------------------------
# pclk: APB
# ----------------------------------------------------------------------------
set outside [at_mean_arrival pclk]

set_input_delay  {*}$outside -max 9.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$outside -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$outside -max 9.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# Each level that crosses (request, acknowledge and each side's reset state)
# enters the first stage of a two-flop synchronizer. The bound of one clk
# period keeps the wire short next to the two stages that absorb it.
set sync_first [get_pins *.meta_reg/D]
set_max_delay 12.0 -ignore_clock_latency -to $sync_first
set_false_path -hold -to $sync_first

# Address, data and direction are held in pclk registers from before the
# request rises until the acknowledge has come back, and the clk side
# captures them only after its synchronizer has passed the request.
set held [get_cells {*hold_addr*_reg *hold_wdata*_reg *hold_write*_reg}]
set_max_delay 12.0 -ignore_clock_latency -from $held -to [get_clocks clk]
set_false_path -hold -from $held -to [get_clocks clk]

# The response is held in clk registers while the acknowledge is high, and
# the APB registers take it only after the acknowledge has been synchronized.
set response [get_cells {apb_prdata*_reg apb_pslverr_reg}]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to $response
set_false_path -hold -from [get_clocks clk] -to $response

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and presetn assert without a clock and are released through a reset
# synchronizer on their own clock. Each is bounded to one period of it.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set_case_analysis 0 [get_ports scan_in*]

# The chain outputs follow the last flop of each chain but carry no data
# while scan_en is low. They are bounded to one clk period.
set_max_delay 12.0 -to [get_ports scan_out*]
