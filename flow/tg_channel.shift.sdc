# ----------------------------------------------------------------------------
# tg_channel.shift.sdc  Channel partition constraints, scan shift mode
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: every flop shifts and the reset comes straight from its port
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# clk
# ----------------------------------------------------------------------------
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set inputs  [get_ports {clk rst_n cyc_* cfg_valid cfg_write cfg_addr* cfg_wdata* scan_in*}]
set outputs [get_ports {cfg_rdata* chan_busy edge_* scan_out*}]

if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $inputs
}
set_load 0.010 $outputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The scan ports are wired straight to the top's scan pins: the top's 20 ns
# budget plus up to 5 ns for the top's wire. The minimum allows the 0.5 ns
# flat skew limit.
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 25.0 [get_ports scan_in*]
set_input_delay  {*}$outside -min -0.5 [get_ports scan_in*]
set_output_delay {*}$outside -max 25.0 [get_ports scan_out*]
set_output_delay {*}$outside -min  0.0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Functional ports, at their functional budgets
# ----------------------------------------------------------------------------
set bank [get_ports {cyc_* cfg_valid cfg_write cfg_addr* cfg_wdata*}]

set_input_delay  {*}$outside -max  4.0 $bank
set_input_delay  {*}$outside -min -0.3 $bank
set_input_delay  {*}$outside -max  8.0 [get_ports rst_n]
set_input_delay  {*}$outside -min -0.3 [get_ports rst_n]
set_output_delay {*}$outside -max 6.0 [get_ports cfg_rdata*]
set_output_delay {*}$outside -min -0.4 [get_ports cfg_rdata*]
set_output_delay {*}$outside -max 8.0 [get_ports chan_busy]
set_output_delay {*}$outside -min 0.0 [get_ports chan_busy]
set_output_delay {*}$outside -max 5.5 [get_ports edge_*]
set_output_delay {*}$outside -min 0.0 [get_ports edge_*]
