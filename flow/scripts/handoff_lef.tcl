# ----------------------------------------------------------------------------
# handoff_lef.tcl  Hand-off layout abstract of a final level
# ----------------------------------------------------------------------------
source flow/scripts/common.tcl
load_design $build/7_final.odb

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$level.lef
