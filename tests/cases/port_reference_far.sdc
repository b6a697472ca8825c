# ----------------------------------------------------------------------------
# port_reference_far.sdc  Bad case: clk counted from a late register
# ----------------------------------------------------------------------------
# The table of references with clk at ss moved to ram_rdata_a_even[10]_reg,
# which at_mean_arrival took in the flow's own sessions of release 1.3.
# port_reference.py must find it outside the SDC's bounds of the mean.
# Seen to fail on run 107's top:
#   flow/scripts/port_reference.py --mode func --corner ss_100C_1v60 \
#       --check tests/cases/port_reference_far.sdc
#   FAIL port_reference: tests/cases/port_reference_far.sdc:
#   ram_rdata_a_even[10]_reg/CLK lies +0.4599 ns from the mean of clk at
#   ss_100C_1v60 in func, outside the SDC's bounds of -0.06 and +0.06 ns
set reference_early {clk 0.06 pclk 0.30}
set reference_late  {clk 0.06 pclk 0.05}

set references {
    clk {
        ss_100C_1v60  ram_rdata_a_even[10]_reg/CLK
        tt_025C_1v80  ram_rdata_a_odd[12]_reg/CLK
        ff_n40C_1v95  ram_rdata_a_odd[12]_reg/CLK
    }
    pclk {
        ss_100C_1v60  apb_prdata[22]_reg/CLK
        tt_025C_1v80  u_cdc.landed_seen_reg/CLK
        ff_n40C_1v95  u_cdc.u_sync_clk_alive.meta_reg/CLK
    }
}
