# ----------------------------------------------------------------------------
# sika_tg.shift.sdc  Top-level constraints, scan shift mode
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode holds both scan controls high
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# With scan_mode high both resets bypass their synchronizers. The tester
# holds them released while the chains shift.
set_case_analysis 1 [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 50.0 [get_ports clk]
create_clock -name pclk -period 50.0 [get_ports pclk]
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
# Port delay references
# ----------------------------------------------------------------------------
# Port delays count from the clock pin of a fixed register for each clock
# and corner, a register near the mean clock arrival at the top's
# registers (Sika-TG integration notes, section 4.1): for clk the one
# nearest it on run 116's top, for pclk on run 107's. The name of a
# reference acts only once the tree is built, so the clock tree stage
# builds the same tree whichever register the table names. A session
# that holds several corners counts from the slow corner's registers.
# Before the tree the delays count from the clock edge.
set references {
    clk {
        ss_100C_1v60  u_dist_1/cyc_period[8]_reg/CLK
        tt_025C_1v80  u_dist_1/cyc_period[8]_reg/CLK
        ff_n40C_1v95  u_dist_1/cyc_period[8]_reg/CLK
    }
    pclk {
        ss_100C_1v60  apb_prdata[22]_reg/CLK
        tt_025C_1v80  u_cdc.landed_seen_reg/CLK
        ff_n40C_1v95  u_cdc.u_sync_clk_alive.meta_reg/CLK
    }
}
# A build's tree leaves each reference some way from the mean. Each port
# delay carries the bound before the mean on the side that an early
# reference shortens (input maximum, output minimum) and the bound after it
# on the other, so that it covers the specification's budget against the
# mean while the reference lies within those bounds. pclk's registers
# leave a gap at the mean, and its references lay 0.06 to 0.25 ns before
# it (runs 105 to 107). clk's lay within 20 ps of it at every corner (run
# 116), and its bounds stay small, because the partitions' edge outputs
# take their budget from the same reference (Sika-TG integration notes,
# section 4.1).
set reference_early {clk 0.06 pclk 0.30}
set reference_late  {clk 0.06 pclk 0.05}

set clk_outside  {-clock clk}
set pclk_outside {-clock pclk}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set corner ss_100C_1v60
    set cell_libs [get_libs -quiet sky130_fd_sc_hd__*]
    if {[llength $cell_libs] == 1} {
        regsub {^sky130_fd_sc_hd__} [get_name $cell_libs] {} corner
    }
    lappend clk_outside  -reference_pin [get_pins [dict get $references clk $corner]]
    lappend pclk_outside -reference_pin [get_pins [dict get $references pclk $corner]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains 0 to 18 shift on clk and chain 19 on pclk
set scan_in_clk  {}
set scan_out_clk {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend scan_in_clk  "scan_in\[$chain\]"
    lappend scan_out_clk "scan_out\[$chain\]"
}

set_input_delay  {*}$clk_outside -max [expr {20.0 + [dict get $reference_early clk]}] [get_ports $scan_in_clk]
set_input_delay  {*}$clk_outside -min [expr {0.0 - [dict get $reference_late clk]}] [get_ports $scan_in_clk]
set_output_delay {*}$clk_outside -max [expr {20.0 + [dict get $reference_late clk]}] [get_ports $scan_out_clk]
set_output_delay {*}$clk_outside -min [expr {0.0 - [dict get $reference_early clk]}] [get_ports $scan_out_clk]

set_input_delay  {*}$pclk_outside -max [expr {20.0 + [dict get $reference_early pclk]}] [get_ports {scan_in[19]}]
set_input_delay  {*}$pclk_outside -min [expr {0.0 - [dict get $reference_late pclk]}] [get_ports {scan_in[19]}]
set_output_delay {*}$pclk_outside -max [expr {20.0 + [dict get $reference_late pclk]}] [get_ports {scan_out[19]}]
set_output_delay {*}$pclk_outside -min [expr {0.0 - [dict get $reference_early pclk]}] [get_ports {scan_out[19]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# While the chains shift no flop samples a functional input, so those
# inputs get the scan inputs' loose budget. Held low by case analysis
# instead, they reached the clock gates' enables, and the timer took the
# gated clocks as stopped, so the chains behind them went untimed.
set_input_delay  {*}$clk_outside -max [expr {20.0 + [dict get $reference_early clk]}] [get_ports {vec_valid vec_data* fail_in*}]
set_input_delay  {*}$clk_outside -min [expr {0.0 - [dict get $reference_late clk]}] [get_ports {vec_valid vec_data* fail_in*}]

set_input_delay  {*}$pclk_outside -max [expr {20.0 + [dict get $reference_early pclk]}] [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$pclk_outside -min [expr {0.0 - [dict get $reference_late pclk]}] [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]

# The functional outputs follow their registers while the chains shift but
# carry no data. They are bounded to one shift period, but for the
# partitions' edge outputs, which keep the functional mode's delays so
# that the partition's edge budget holds in both modes (Sika-TG channel
# partition: port budgets, section 4.6). Bounded by the 50 ns alone, the
# budget read the partitions' 5.1 ns of clock latency against them (run
# 107).
set_max_delay 50.0 -to [get_ports {vec_ready fail_out* apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$clk_outside -max [expr {4.2 + [dict get $reference_late clk]}] [get_ports edge_*]
set_output_delay {*}$clk_outside -min [expr {0.0 - [dict get $reference_early clk]}] [get_ports edge_*]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# Each level that crosses (request, acknowledge and each side's reset state)
# enters the first stage of a two-flop synchronizer. The bound stays at the
# functional clk period, as in the functional mode.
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
