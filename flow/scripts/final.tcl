# ----------------------------------------------------------------------------
# final.tcl  Final layout, netlist, parasitics and timing of one level
# ----------------------------------------------------------------------------
source flow/scripts/common.tcl
load_design $build/6_eco.odb

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
check_supplies
check_macros
if {![design_is_routed]} {
    error "final: nets are left unrouted"
}
set antennas [check_antennas -report_file $reports/final_antennas.txt]
if {$antennas} {
    error "final: $antennas nets break the antenna rules"
}

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches. Fill and
# tap cells have no function and stay out of the netlist.
write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) sky130_fd_sc_hd__tapvpwrvgnd_1] $build/7_final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# One extraction a corner, each with its own rules. The typical one serves
# only the level's views.
set rules [dict create \
    ss_100C_1v60  $::env(RCX_SLOW) \
    ff_n40C_1v95  $::env(RCX_FAST) \
    tt_025C_1v80  $::env(RCX_TYP)]
dict for {corner file} $rules {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $file
    write_spef $build/7_final_$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $build/7_final_$corner.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_summary $reports/final_summary.txt
file delete $reports/final_skew.txt $reports/final_latency.txt
foreach corner $corners {
    report_clock_skew -scenes $corner -digits 3 >> $reports/final_skew.txt
    report_clock_latency -scenes $corner -digits 3 >> $reports/final_latency.txt
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
    > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/final_hold.txt
set channel [open $reports/final_drv.txt w]
puts $channel [drv_violators -max_fanout]
close $channel
report_wire_length -detailed_route -summary > $reports/final_wire.txt
