# ----------------------------------------------------------------------------
# view_clock.tcl  Clock transition at the partition pins of the top
# ----------------------------------------------------------------------------
# Run by tests/clock/view_clock_run.py in a sika_tg session
source flow/scripts/common.tcl
load_design $build/7_final.odb

if {[llength $corners] != 1} {
    error "view_clock: give exactly one corner in CORNERS"
}
set corner [lindex $corners 0]

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
read_spef -corner $corner $build/7_final_$corner.spef

set pins [lsort [lmap pin [get_pins -quiet u_channel_*/clk] {get_full_name $pin}]]
if {$pins ne {u_channel_0/clk u_channel_1/clk u_channel_2/clk u_channel_3/clk}} {
    error "view_clock: partition clock pins are '$pins', u_channel_0/clk to u_channel_3/clk expected"
}

set channel [open $::env(VIEW_CLOCK_OUT) w]
puts $channel "# late transition at the partition clock pins of sika_tg, rise and fall, in ns"
foreach name $pins {
    set pin [get_pins $name]
    puts $channel [format "%s  %s  %.4f  %.4f" $corner $name \
        [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}
close $channel
