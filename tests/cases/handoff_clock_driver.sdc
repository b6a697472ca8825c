# ----------------------------------------------------------------------------
# handoff_clock_driver.sdc  Bad case: driving cell on the clock port
# ----------------------------------------------------------------------------
# Read after the partition's own SDC by handoff_liberty.tcl, which must stop
# before writing the view:
#   CORNERS=ss_100C_1v60 HANDOFF_DIR=DIR make LEVEL=tg_channel session \
#       SCRIPT=flow/scripts/handoff_liberty.tcl \
#       SDC_FUNC="flow/tg_channel.func.sdc tests/cases/handoff_clock_driver.sdc"
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {clk rst_n}]
