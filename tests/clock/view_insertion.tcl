# ----------------------------------------------------------------------------
# view_insertion.tcl  Partition mean insertion delay against clock transition
# ----------------------------------------------------------------------------
# Run by tests/clock/view_clock_run.py --slopes in a tg_channel session
source flow/scripts/common.tcl
load_design $build/7_final.odb

if {[llength $corners] != 1} {
    error "view_insertion: give exactly one corner in CORNERS"
}
set corner [lindex $corners 0]

# The abstract stage's own setup for the views and the .insertion file
set ::timing_view      1
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
read_spef $build/7_final_$corner.spef
set_clock_latency -source 0 [all_clocks]

set channel [open $::env(VIEW_CLOCK_OUT) w]
puts $channel "# mean clock insertion delay of tg_channel against the transition at clk, in ns"
foreach transition $::env(VIEW_CLOCK_STEPS) {
    set ::env(VIEW_CLOCK_TRANSITION) $corner=$transition
    view_clock_transition $corner
    puts $channel [format "%s  %.4f  %.5f" $corner $transition [mean_clock_arrival clk]]
    flush $channel
}
close $channel
