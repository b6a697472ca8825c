# ----------------------------------------------------------------------------
# port_reference_far.sdc  Bad case: clk counted from a late register
# ----------------------------------------------------------------------------
# The table of references with clk at ss moved to ram_rdata_a_even[10]_reg,
# which at_mean_arrival took in the flow's own sessions of release 1.3.
# port_reference.py must find it too far from the mean clock arrival. Seen
# to fail on release 1.3's changed top:
#   flow/scripts/port_reference.py --top build/sika_tg-eco2 --mode func \
#       --corner ss_100C_1v60 --check tests/cases/port_reference_far.sdc
#   FAIL port_reference: tests/cases/port_reference_far.sdc:
#   ram_rdata_a_even[10]_reg/CLK lies 4.96 of sign-off's tolerance from the
#   mean of clk at ss_100C_1v60, over the bound of 0.75
set references {
    clk {
        ss_100C_1v60  ram_rdata_a_even[10]_reg/CLK
        tt_025C_1v80  u_dist_1/cfg_wdata[5]_reg/CLK
        ff_n40C_1v95  u_dist_1/cfg_wdata[5]_reg/CLK
    }
    pclk {
        ss_100C_1v60  apb_prdata[22]_reg/CLK
        tt_025C_1v80  u_cdc.landed_seen_reg/CLK
        ff_n40C_1v95  u_cdc.u_sync_clk_alive.meta_reg/CLK
    }
}
