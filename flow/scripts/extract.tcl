# ----------------------------------------------------------------------------
# extract.tcl  Parasitics and misses of a routed database
# ----------------------------------------------------------------------------
# Run in a session of its own: extraction drops the router's patches from
# the database it works on, which must then not be written. The misses go
# to EXTRACT_SPEF.misses as setup, hold, electrical and shift hold.
source flow/scripts/common.tcl
load_design $::env(EXTRACT_DB)

set rules [dict create \
    ss_100C_1v60  $::env(RCX_SLOW) \
    ff_n40C_1v95  $::env(RCX_FAST) \
    tt_025C_1v80  $::env(RCX_TYP)]
foreach corner $corners {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file [dict get $rules $corner]
    write_spef $::env(EXTRACT_SPEF)_$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $::env(EXTRACT_SPEF)_$corner.spef
}

# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------
# The functional mode first, then the shift mode's hold, since a mode's
# output delays stay once another mode's constraints are read
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

set electrical [regexp -all -line {\(VIOLATED\)} [drv_violators]]

unset_case_analysis [all_inputs]
read_sdc $::env(SDC_SHIFT)
set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

set channel [open $::env(EXTRACT_SPEF).misses w]
puts $channel [list setup $setup hold $hold electrical $electrical shift_hold $shift_hold]
close $channel
