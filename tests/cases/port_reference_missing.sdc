# ----------------------------------------------------------------------------
# port_reference_missing.sdc  Bad case: a reference register that is absent
# ----------------------------------------------------------------------------
# The table of references with pclk at ss on apb_prdata[32]_reg, one bit
# past the read data register. port_reference.py must find no such register.
# Seen to fail on run 107's top:
#   flow/scripts/port_reference.py --mode func --corner ss_100C_1v60 \
#       --check tests/cases/port_reference_missing.sdc
#   FAIL port_reference: tests/cases/port_reference_missing.sdc:
#   apb_prdata[32]_reg/CLK is no register of pclk in every session (spares aside)
set reference_early {clk 0.06 pclk 0.30}
set reference_late  {clk 0.06 pclk 0.05}

set references {
    clk {
        ss_100C_1v60  ram_rdata_a_odd[12]_reg/CLK
        tt_025C_1v80  ram_rdata_a_odd[12]_reg/CLK
        ff_n40C_1v95  ram_rdata_a_odd[12]_reg/CLK
    }
    pclk {
        ss_100C_1v60  apb_prdata[32]_reg/CLK
        tt_025C_1v80  u_cdc.landed_seen_reg/CLK
        ff_n40C_1v95  u_cdc.u_sync_clk_alive.meta_reg/CLK
    }
}
