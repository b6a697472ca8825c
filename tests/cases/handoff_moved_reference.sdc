# ----------------------------------------------------------------------------
# handoff_moved_reference.sdc  Bad case: cfg_rdata counted from another register
# ----------------------------------------------------------------------------
# The partition's plain functional SDC at ss as handoff_sdc.tcl wrote it on
# run 40's build, with the reference of the cfg_rdata output delays moved
# from the register nearest the mean clock arrival to cycle_time[0]_reg,
# the latest clock pin of the final stage's latency report at ss.
# handoff_timing.tcl must then find the out:cfg figures apart from the
# final stage's:
#   LEVEL=tg_channel CORNERS=ss_100C_1v60 HANDOFF_MODE=func \
#       HANDOFF_NETLIST=build/handoff/tg_channel/tg_channel.v \
#       HANDOFF_SPEF=build/handoff/tg_channel/tg_channel_ss_100C_1v60.spef \
#       HANDOFF_SDC=tests/cases/handoff_moved_reference.sdc \
#       HANDOFF_FLOW_REPORT=build/tg_channel/reports/final_ports_func_ss_100C_1v60.txt \
#       HANDOFF_RESULT=DIR/result.log \
#       HANDOFF_LIBS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
#       sta -no_init -no_splash -threads 4 -exit flow/scripts/handoff_timing.tcl

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: scan shift is off and the reset synchronizer is in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# clk
# ----------------------------------------------------------------------------
create_clock -name clk -period 12.0 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_propagated_clock [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
# The timing views are written without drivers, which would otherwise be
# counted into every arc of the view.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {clk rst_n cyc_load cyc_valid \
    cyc_period[19] cyc_period[18] cyc_period[17] cyc_period[16] cyc_period[15] cyc_period[14] \
    cyc_period[13] cyc_period[12] cyc_period[11] cyc_period[10] cyc_period[9] cyc_period[8] \
    cyc_period[7] cyc_period[6] cyc_period[5] cyc_period[4] cyc_period[3] cyc_period[2] \
    cyc_period[1] cyc_period[0] cyc_pins[19] cyc_pins[18] cyc_pins[17] cyc_pins[16] cyc_pins[15] \
    cyc_pins[14] cyc_pins[13] cyc_pins[12] cyc_pins[11] cyc_pins[10] cyc_pins[9] cyc_pins[8] \
    cyc_pins[7] cyc_pins[6] cyc_pins[5] cyc_pins[4] cyc_pins[3] cyc_pins[2] cyc_pins[1] \
    cyc_pins[0] cyc_time[31] cyc_time[30] cyc_time[29] cyc_time[28] cyc_time[27] cyc_time[26] \
    cyc_time[25] cyc_time[24] cyc_time[23] cyc_time[22] cyc_time[21] cyc_time[20] cyc_time[19] \
    cyc_time[18] cyc_time[17] cyc_time[16] cyc_time[15] cyc_time[14] cyc_time[13] cyc_time[12] \
    cyc_time[11] cyc_time[10] cyc_time[9] cyc_time[8] cyc_time[7] cyc_time[6] cyc_time[5] \
    cyc_time[4] cyc_time[3] cyc_time[2] cyc_time[1] cyc_time[0] cfg_valid cfg_write cfg_addr[7] \
    cfg_addr[6] cfg_addr[5] cfg_addr[4] cfg_addr[3] cfg_addr[2] cfg_addr[1] cfg_addr[0] \
    cfg_wdata[13] cfg_wdata[12] cfg_wdata[11] cfg_wdata[10] cfg_wdata[9] cfg_wdata[8] cfg_wdata[7] \
    cfg_wdata[6] cfg_wdata[5] cfg_wdata[4] cfg_wdata[3] cfg_wdata[2] cfg_wdata[1] cfg_wdata[0] \
    scan_in[3] scan_in[2] scan_in[1] scan_in[0]}]
set_load 0.010 [get_ports {cfg_rdata[13] cfg_rdata[12] cfg_rdata[11] cfg_rdata[10] cfg_rdata[9] \
    cfg_rdata[8] cfg_rdata[7] cfg_rdata[6] cfg_rdata[5] cfg_rdata[4] cfg_rdata[3] cfg_rdata[2] \
    cfg_rdata[1] cfg_rdata[0] chan_busy edge_fine[39] edge_fine[38] edge_fine[37] edge_fine[36] \
    edge_fine[35] edge_fine[34] edge_fine[33] edge_fine[32] edge_fine[31] edge_fine[30] \
    edge_fine[29] edge_fine[28] edge_fine[27] edge_fine[26] edge_fine[25] edge_fine[24] \
    edge_fine[23] edge_fine[22] edge_fine[21] edge_fine[20] edge_fine[19] edge_fine[18] \
    edge_fine[17] edge_fine[16] edge_fine[15] edge_fine[14] edge_fine[13] edge_fine[12] \
    edge_fine[11] edge_fine[10] edge_fine[9] edge_fine[8] edge_fine[7] edge_fine[6] edge_fine[5] \
    edge_fine[4] edge_fine[3] edge_fine[2] edge_fine[1] edge_fine[0] edge_fire[3] edge_fire[2] \
    edge_fire[1] edge_fire[0] edge_type[7] edge_type[6] edge_type[5] edge_type[4] edge_type[3] \
    edge_type[2] edge_type[1] edge_type[0] scan_out[3] scan_out[2] scan_out[1] scan_out[0]}]

# ----------------------------------------------------------------------------
# Distribution bank and reset from the top
# ----------------------------------------------------------------------------
# Minimum: a bank register may take the clock up to 0.5 ns (the flat skew
# limit) before this partition's registers, less its clock-to-output of
# 0.2 ns at ff. Reset maximum: the reset leaves the top's synchronizer in
# the central band and crosses half the stack through the reset tree.
set_input_delay -clock clk -reference_pin \
    [get_pins {g_pin[3].u_store.g_set[0].g_present.g_type[0].word[0]_reg/CLK}] -max 4.0 [get_ports \
    {cyc_load cyc_valid cyc_period[19] cyc_period[18] cyc_period[17] cyc_period[16] cyc_period[15] \
    cyc_period[14] cyc_period[13] cyc_period[12] cyc_period[11] cyc_period[10] cyc_period[9] \
    cyc_period[8] cyc_period[7] cyc_period[6] cyc_period[5] cyc_period[4] cyc_period[3] \
    cyc_period[2] cyc_period[1] cyc_period[0] cyc_pins[19] cyc_pins[18] cyc_pins[17] cyc_pins[16] \
    cyc_pins[15] cyc_pins[14] cyc_pins[13] cyc_pins[12] cyc_pins[11] cyc_pins[10] cyc_pins[9] \
    cyc_pins[8] cyc_pins[7] cyc_pins[6] cyc_pins[5] cyc_pins[4] cyc_pins[3] cyc_pins[2] \
    cyc_pins[1] cyc_pins[0] cyc_time[31] cyc_time[30] cyc_time[29] cyc_time[28] cyc_time[27] \
    cyc_time[26] cyc_time[25] cyc_time[24] cyc_time[23] cyc_time[22] cyc_time[21] cyc_time[20] \
    cyc_time[19] cyc_time[18] cyc_time[17] cyc_time[16] cyc_time[15] cyc_time[14] cyc_time[13] \
    cyc_time[12] cyc_time[11] cyc_time[10] cyc_time[9] cyc_time[8] cyc_time[7] cyc_time[6] \
    cyc_time[5] cyc_time[4] cyc_time[3] cyc_time[2] cyc_time[1] cyc_time[0] cfg_valid cfg_write \
    cfg_addr[7] cfg_addr[6] cfg_addr[5] cfg_addr[4] cfg_addr[3] cfg_addr[2] cfg_addr[1] \
    cfg_addr[0] cfg_wdata[13] cfg_wdata[12] cfg_wdata[11] cfg_wdata[10] cfg_wdata[9] cfg_wdata[8] \
    cfg_wdata[7] cfg_wdata[6] cfg_wdata[5] cfg_wdata[4] cfg_wdata[3] cfg_wdata[2] cfg_wdata[1] \
    cfg_wdata[0]}]
set_input_delay -clock clk -reference_pin \
    [get_pins {g_pin[3].u_store.g_set[0].g_present.g_type[0].word[0]_reg/CLK}] -min -0.3 \
    [get_ports {cyc_load cyc_valid cyc_period[19] cyc_period[18] cyc_period[17] cyc_period[16] \
    cyc_period[15] cyc_period[14] cyc_period[13] cyc_period[12] cyc_period[11] cyc_period[10] \
    cyc_period[9] cyc_period[8] cyc_period[7] cyc_period[6] cyc_period[5] cyc_period[4] \
    cyc_period[3] cyc_period[2] cyc_period[1] cyc_period[0] cyc_pins[19] cyc_pins[18] cyc_pins[17] \
    cyc_pins[16] cyc_pins[15] cyc_pins[14] cyc_pins[13] cyc_pins[12] cyc_pins[11] cyc_pins[10] \
    cyc_pins[9] cyc_pins[8] cyc_pins[7] cyc_pins[6] cyc_pins[5] cyc_pins[4] cyc_pins[3] \
    cyc_pins[2] cyc_pins[1] cyc_pins[0] cyc_time[31] cyc_time[30] cyc_time[29] cyc_time[28] \
    cyc_time[27] cyc_time[26] cyc_time[25] cyc_time[24] cyc_time[23] cyc_time[22] cyc_time[21] \
    cyc_time[20] cyc_time[19] cyc_time[18] cyc_time[17] cyc_time[16] cyc_time[15] cyc_time[14] \
    cyc_time[13] cyc_time[12] cyc_time[11] cyc_time[10] cyc_time[9] cyc_time[8] cyc_time[7] \
    cyc_time[6] cyc_time[5] cyc_time[4] cyc_time[3] cyc_time[2] cyc_time[1] cyc_time[0] cfg_valid \
    cfg_write cfg_addr[7] cfg_addr[6] cfg_addr[5] cfg_addr[4] cfg_addr[3] cfg_addr[2] cfg_addr[1] \
    cfg_addr[0] cfg_wdata[13] cfg_wdata[12] cfg_wdata[11] cfg_wdata[10] cfg_wdata[9] cfg_wdata[8] \
    cfg_wdata[7] cfg_wdata[6] cfg_wdata[5] cfg_wdata[4] cfg_wdata[3] cfg_wdata[2] cfg_wdata[1] \
    cfg_wdata[0]}]
set_input_delay -clock clk -reference_pin \
    [get_pins {g_pin[3].u_store.g_set[0].g_present.g_type[0].word[0]_reg/CLK}] -max 8.0 \
    [get_ports rst_n]
set_input_delay -clock clk -reference_pin \
    [get_pins {g_pin[3].u_store.g_set[0].g_present.g_type[0].word[0]_reg/CLK}] -min -0.3 \
    [get_ports rst_n]

# ----------------------------------------------------------------------------
# Outputs to the top
# ----------------------------------------------------------------------------
# chan_busy is taken by the idle logic in the central band, up to half the
# stack away. The banks' read-back registers take the clock up to 0.28 ns
# after the mean arrival at ss (flat run 32), so the partition holds
# cfg_rdata 0.4 ns past it.
set_output_delay -clock clk -reference_pin \
    [get_pins {cycle_time[0]_reg/CLK}] -max 6.0 [get_ports \
    {cfg_rdata[13] cfg_rdata[12] cfg_rdata[11] cfg_rdata[10] cfg_rdata[9] cfg_rdata[8] \
    cfg_rdata[7] cfg_rdata[6] cfg_rdata[5] cfg_rdata[4] cfg_rdata[3] cfg_rdata[2] cfg_rdata[1] \
    cfg_rdata[0]}]
set_output_delay -clock clk -reference_pin \
    [get_pins {cycle_time[0]_reg/CLK}] -min -0.4 \
    [get_ports {cfg_rdata[13] cfg_rdata[12] cfg_rdata[11] cfg_rdata[10] cfg_rdata[9] cfg_rdata[8] \
    cfg_rdata[7] cfg_rdata[6] cfg_rdata[5] cfg_rdata[4] cfg_rdata[3] cfg_rdata[2] cfg_rdata[1] \
    cfg_rdata[0]}]
set_output_delay -clock clk -reference_pin \
    [get_pins {g_pin[3].u_store.g_set[0].g_present.g_type[0].word[0]_reg/CLK}] -max 8.0 \
    [get_ports chan_busy]
set_output_delay -clock clk -reference_pin \
    [get_pins {g_pin[3].u_store.g_set[0].g_present.g_type[0].word[0]_reg/CLK}] -min 0.0 \
    [get_ports chan_busy]
set_output_delay -clock clk -reference_pin \
    [get_pins {g_pin[3].u_store.g_set[0].g_present.g_type[0].word[0]_reg/CLK}] -max 5.5 [get_ports \
    {edge_fine[39] edge_fine[38] edge_fine[37] edge_fine[36] edge_fine[35] edge_fine[34] \
    edge_fine[33] edge_fine[32] edge_fine[31] edge_fine[30] edge_fine[29] edge_fine[28] \
    edge_fine[27] edge_fine[26] edge_fine[25] edge_fine[24] edge_fine[23] edge_fine[22] \
    edge_fine[21] edge_fine[20] edge_fine[19] edge_fine[18] edge_fine[17] edge_fine[16] \
    edge_fine[15] edge_fine[14] edge_fine[13] edge_fine[12] edge_fine[11] edge_fine[10] \
    edge_fine[9] edge_fine[8] edge_fine[7] edge_fine[6] edge_fine[5] edge_fine[4] edge_fine[3] \
    edge_fine[2] edge_fine[1] edge_fine[0] edge_fire[3] edge_fire[2] edge_fire[1] edge_fire[0] \
    edge_type[7] edge_type[6] edge_type[5] edge_type[4] edge_type[3] edge_type[2] edge_type[1] \
    edge_type[0]}]
set_output_delay -clock clk -reference_pin \
    [get_pins {g_pin[3].u_store.g_set[0].g_present.g_type[0].word[0]_reg/CLK}] -min 0.0 [get_ports \
    {edge_fine[39] edge_fine[38] edge_fine[37] edge_fine[36] edge_fine[35] edge_fine[34] \
    edge_fine[33] edge_fine[32] edge_fine[31] edge_fine[30] edge_fine[29] edge_fine[28] \
    edge_fine[27] edge_fine[26] edge_fine[25] edge_fine[24] edge_fine[23] edge_fine[22] \
    edge_fine[21] edge_fine[20] edge_fine[19] edge_fine[18] edge_fine[17] edge_fine[16] \
    edge_fine[15] edge_fine[14] edge_fine[13] edge_fine[12] edge_fine[11] edge_fine[10] \
    edge_fine[9] edge_fine[8] edge_fine[7] edge_fine[6] edge_fine[5] edge_fine[4] edge_fine[3] \
    edge_fine[2] edge_fine[1] edge_fine[0] edge_fire[3] edge_fire[2] edge_fire[1] edge_fire[0] \
    edge_type[7] edge_type[6] edge_type[5] edge_type[4] edge_type[3] edge_type[2] edge_type[1] \
    edge_type[0]}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains carry no function here, but their ends stay timed so that no
# endpoint is left untimed: the inputs at the bank's budgets, the outputs
# within the top's 12.0 ns bound from its clock pin, which holds the
# partition's clock latency as well.
set_input_delay -clock clk -reference_pin \
    [get_pins {g_pin[3].u_store.g_set[0].g_present.g_type[0].word[0]_reg/CLK}] -max 4.0 [get_ports \
    {scan_in[3] scan_in[2] scan_in[1] scan_in[0]}]
set_input_delay -clock clk -reference_pin \
    [get_pins {g_pin[3].u_store.g_set[0].g_present.g_type[0].word[0]_reg/CLK}] -min -0.3 \
    [get_ports {scan_in[3] scan_in[2] scan_in[1] scan_in[0]}]
set_output_delay -clock clk -reference_pin \
    [get_pins {g_pin[3].u_store.g_set[0].g_present.g_type[0].word[0]_reg/CLK}] -max 9.0 [get_ports \
    {scan_out[3] scan_out[2] scan_out[1] scan_out[0]}]
set_output_delay -clock clk -reference_pin \
    [get_pins {g_pin[3].u_store.g_set[0].g_present.g_type[0].word[0]_reg/CLK}] -min 0.0 [get_ports \
    {scan_out[3] scan_out[2] scan_out[1] scan_out[0]}]
