# ----------------------------------------------------------------------------
# handoff_two_corners.tcl  Bad case: fast view from a two-corner session
# ----------------------------------------------------------------------------
# Writes the partition's ff view with the ss corner loaded beside it, which
# handoff_views.py must then reject:
#   CORNERS="ss_100C_1v60 ff_n40C_1v95" HANDOFF_DIR=DIR make LEVEL=tg_channel session \
#       SCRIPT=tests/cases/handoff_two_corners.tcl
source flow/scripts/common.tcl
load_design $build/7_final.odb

set ::timing_view      1
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
foreach corner $corners {
    read_spef -corner $corner $build/7_final_$corner.spef
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene ff_n40C_1v95 -library_name ${level}_ff_n40C_1v95 -cell_name $level \
    $::env(HANDOFF_DIR)/${level}_ff_n40C_1v95.lib
