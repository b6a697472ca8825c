# ----------------------------------------------------------------------------
# route.tcl  Global and detailed routing of one level
# ----------------------------------------------------------------------------
source flow/scripts/common.tcl
load_design $build/5_cts.odb

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

set top_layer $::env(TOP_LAYER)
set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Without -allow_congestion the router stops on any overflow, which then
# has to be cured in placement, not by more layer capacity.
foreach entry $::env(ROUTE_ADJUSTMENTS) {
    lassign [split $entry :] layer adjustment
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_summary $reports/route_global_summary.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
    > $reports/route_global_setup.txt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# Routed wires load the drivers well beyond the placement estimate. As in
# the clock tree stage, the mode ports are left free while repairing.
set mode_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $mode_ports

# On a large die each repair reroutes the grid to update its wires, which
# takes hours, so a level may repair on the placement estimate instead and
# route again once repair is done. ROUTE_REPAIR_PARASITICS is
# global_routing or placement. At the top, incremental routing also
# stopped on a null net after the repair on the placement estimate.
set repair_parasitics global_routing
if {[info exists ::env(ROUTE_REPAIR_PARASITICS)]} {
    set repair_parasitics $::env(ROUTE_REPAIR_PARASITICS)
}
estimate_parasitics -$repair_parasitics

proc legalize {report} {
    if {$::repair_parasitics eq "global_routing"} {
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental -congestion_report_file $report
        estimate_parasitics -global_routing
    } else {
        detailed_placement
        estimate_parasitics -placement
    }
}

# With margin for extraction and for the diodes that antenna repair adds.
# A level without ROUTE_DRV_MARGIN keeps the repair of its clock tree stage.
if {[info exists ::env(ROUTE_DRV_MARGIN)] && $::env(ROUTE_DRV_MARGIN) ne ""} {
    repair_design -slew_margin $::env(ROUTE_DRV_MARGIN) -cap_margin $::env(ROUTE_DRV_MARGIN)
    legalize $reports/route_congestion_design.rpt
}

# The nets that legalization moves are rerouted around the repaired cells,
# often on a detour, so repair goes on for a few rounds until setup holds.
for {set round 1} {$round <= 3} {incr round} {
    repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    legalize $reports/route_congestion_timing.rpt
    puts "route: setup slack [sta::format_time [sta::worst_slack_cmd max] 3] ns after repair round $round"
    if {[sta::worst_slack_cmd max] >= 0.0} {
        break
    }
}

# Shift mode takes the scan inputs from 0 ns, 0.2 ns earlier than the
# functional budget, so their hold is repaired again under its own
# constraints
# Constraints add up, so the case analysis of the other mode is cleared
# first. The shift constraints are read without the flow's check: at the
# top, check_setup reads 336 scan inputs behind clock gates as unconstrained
# once the tree is built. Shift-mode timing is judged at sign-off.
unset_case_analysis [all_inputs]
read_sdc $::env(SDC_SHIFT)
estimate_parasitics -$repair_parasitics
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
legalize $reports/route_congestion_shift.rpt

if {$repair_parasitics ne "global_routing"} {
    global_route -congestion_report_file $reports/route_congestion_repaired.rpt
}
unset_case_analysis [all_inputs]
read_constraints $::env(SDC_FUNC)
estimate_parasitics -global_routing
report_summary $reports/route_repaired_summary.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
    > $reports/route_repaired_setup.txt
report_wire_length -global_route -summary > $reports/route_global_wire.txt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin 30
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set drc_report $reports/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Diodes for what the routed wires still break, then a further route
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin 30
    detailed_route -output_drc $drc_report -verbose 1
}

# ----------------------------------------------------------------------------
# Filler and supplies
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $reports/route_antennas.txt]
set markers  0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
set faults {}
if {![design_is_routed]} {
    lappend faults "nets are left unrouted"
}
if {$markers} {
    lappend faults "$markers routing rule markers, see $drc_report"
}
if {$antennas} {
    lappend faults "$antennas nets break the antenna rules"
}
if {[llength $faults]} {
    write_db $build/6_route.failed.odb
    error "route: [join $faults {, }]"
}

write_db $build/6_route.odb
