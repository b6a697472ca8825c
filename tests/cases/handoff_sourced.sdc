# ----------------------------------------------------------------------------
# handoff_sourced.sdc  Bad case: hand-off SDC that sources the sign-off library
# ----------------------------------------------------------------------------
# The partition's functional SDC in the form that release 1.0 handed off, a
# copy of flow/tg_channel.func.sdc that sources /opt/signoff/sdc.tcl and
# counts its port delays from at_mean_arrival. handoff_timing.tcl must
# refuse it before timing, although this machine has the library. Run as
# for handoff_moved_reference.sdc, with HANDOFF_SDC=tests/cases/handoff_sourced.sdc.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: scan shift is off and the reset synchronizer is in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# clk
# ----------------------------------------------------------------------------
create_clock -name clk -period 12.0 [get_ports clk]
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

# The timing views are written without drivers, which would otherwise be
# counted into every arc of the view.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $inputs
}
set_load 0.010 $outputs

# ----------------------------------------------------------------------------
# Distribution bank and reset from the top
# ----------------------------------------------------------------------------
# Minimum: a bank register may take the clock up to 0.5 ns (the flat skew
# limit) before this partition's registers, less its clock-to-output of
# 0.2 ns at ff. Reset maximum: the reset leaves the top's synchronizer in
# the central band and crosses half the stack through the reset tree.
set outside [at_mean_arrival clk]
set bank    [get_ports {cyc_* cfg_valid cfg_write cfg_addr* cfg_wdata*}]

set_input_delay {*}$outside -max  4.0 $bank
set_input_delay {*}$outside -min -0.3 $bank
set_input_delay {*}$outside -max  8.0 [get_ports rst_n]
set_input_delay {*}$outside -min -0.3 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Outputs to the top
# ----------------------------------------------------------------------------
# chan_busy is taken by the idle logic in the central band, up to half the
# stack away. The banks' read-back registers take the clock up to 0.28 ns
# after the mean arrival at ss (flat run 32), so the partition holds
# cfg_rdata 0.4 ns past it.
set_output_delay {*}$outside -max 6.0 [get_ports cfg_rdata*]
set_output_delay {*}$outside -min -0.4 [get_ports cfg_rdata*]
set_output_delay {*}$outside -max 8.0 [get_ports chan_busy]
set_output_delay {*}$outside -min 0.0 [get_ports chan_busy]
set_output_delay {*}$outside -max 5.5 [get_ports edge_*]
set_output_delay {*}$outside -min 0.0 [get_ports edge_*]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains carry no function here, but their ends stay timed so that no
# endpoint is left untimed: the inputs at the bank's budgets, the outputs
# within the top's 12.0 ns bound from its clock pin, which holds the
# partition's clock latency as well.
set_input_delay  {*}$outside -max  4.0 [get_ports scan_in*]
set_input_delay  {*}$outside -min -0.3 [get_ports scan_in*]
set_output_delay {*}$outside -max  9.0 [get_ports scan_out*]
set_output_delay {*}$outside -min  0.0 [get_ports scan_out*]
