# ----------------------------------------------------------------------------
# port_reference_missing.sdc  Bad case: a reference register that is absent
# ----------------------------------------------------------------------------
# The table of references with pclk at ss on apb_prdata[32]_reg, one bit
# past the read data register. port_reference.py must find no such register.
# Seen to fail on release 1.3's changed top:
#   flow/scripts/port_reference.py --top build/sika_tg-eco2 --mode func \
#       --corner ss_100C_1v60 --check tests/cases/port_reference_missing.sdc
#   FAIL port_reference: tests/cases/port_reference_missing.sdc:
#   apb_prdata[32]_reg/CLK is no register of pclk in every session (spares aside)
set references {
    clk {
        ss_100C_1v60  u_dist_1/cfg_wdata[5]_reg/CLK
        tt_025C_1v80  u_dist_1/cfg_wdata[5]_reg/CLK
        ff_n40C_1v95  u_dist_1/cfg_wdata[5]_reg/CLK
    }
    pclk {
        ss_100C_1v60  apb_prdata[32]_reg/CLK
        tt_025C_1v80  u_cdc.landed_seen_reg/CLK
        ff_n40C_1v95  u_cdc.u_sync_clk_alive.meta_reg/CLK
    }
}
