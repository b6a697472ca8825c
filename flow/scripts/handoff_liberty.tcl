# ----------------------------------------------------------------------------
# handoff_liberty.tcl  Hand-off timing view of a final level
# ----------------------------------------------------------------------------
# Seen to stop with "sets a driving cell on clock port(s) clk" when the
# partition's SDC is read with tests/cases/handoff_clock_driver.sdc after it.
source flow/scripts/common.tcl

# One corner a session, or every view gets the slow clock-to-output
if {[llength $corners] != 1} {
    error "handoff_liberty: give exactly one corner in CORNERS"
}
set corner [lindex $corners 0]
set output $::env(HANDOFF_DIR)

load_design $build/7_final.odb

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
set ::timing_view      1
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
read_spef $build/7_final_$corner.spef
set_clock_latency -source 0 [all_clocks]
view_clock_transition $corner

# A driving cell on a clock port is counted into every arc of the view, so
# the SDC must leave it out while ::timing_view is set. The constraints are
# read back as the timer holds them to find one.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set written $output/${level}_$corner.sdc
write_sdc $written
set handle [open $written]
set driven {}
while {[gets $handle line] >= 0} {
    if {[regexp {^set_driving_cell .*\[get_ports (?:\{([^\}]*)\}|(\S+))\]} $line -> listed single]} {
        set ports [concat $listed $single]
        foreach port $ports {
            if {$port in $clock_ports} {
                lappend driven $port
            }
        }
    }
}
close $handle
file delete $written
if {[llength $driven]} {
    error "handoff_liberty: $::env(SDC_FUNC) sets a driving cell on clock port(s) [lsort -unique $driven] with ::timing_view set"
}

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
# Timing is updated in full first: without that, the partition's view of
# run 33 gave chan_busy a clock-to-output 0.07 ns shorter at ss than a
# plain STA session on the same netlist and parasitics.
report_worst_slack -max -digits 3
write_timing_model -library_name ${level}_$corner -cell_name $level $output/${level}_$corner.lib
