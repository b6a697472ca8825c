# ----------------------------------------------------------------------------
# floorplan_spare_gap.def  Bad partition case: two spare groups moved away
# ----------------------------------------------------------------------------
# Read over a placed partition by check_floorplan.tcl, which must then fail
# its spare_reach check and exit non-zero: groups 00 and 01 leave the
# south of the west edge for the middle of the core, and the registers
# there are left beyond 150 um of every group:
#   flow/scripts/check_floorplan.tcl tg_channel build/tg_channel/4_place.odb tests/cases/floorplan_spare_gap.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tg_channel ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 24 ;
    - spare_00_00_nand2_1 sky130_fd_sc_hd__nand2_1 + PLACED ( 390080 342720 ) N ;
    - spare_00_01_nor2_1 sky130_fd_sc_hd__nor2_1 + PLACED ( 401120 342720 ) N ;
    - spare_00_02_and2_1 sky130_fd_sc_hd__and2_1 + PLACED ( 412160 342720 ) N ;
    - spare_00_03_or2_1 sky130_fd_sc_hd__or2_1 + PLACED ( 423200 342720 ) N ;
    - spare_00_04_inv_1 sky130_fd_sc_hd__inv_1 + PLACED ( 434240 342720 ) N ;
    - spare_00_05_inv_1 sky130_fd_sc_hd__inv_1 + PLACED ( 445280 342720 ) N ;
    - spare_00_06_mux2_1 sky130_fd_sc_hd__mux2_1 + PLACED ( 456320 342720 ) N ;
    - spare_00_07_a21o_1 sky130_fd_sc_hd__a21o_1 + PLACED ( 467360 342720 ) N ;
    - spare_00_08_buf_2 sky130_fd_sc_hd__buf_2 + PLACED ( 478400 342720 ) N ;
    - spare_00_tie sky130_fd_sc_hd__conb_1 + PLACED ( 489440 342720 ) N ;
    - spare_00_clk_dfxtp_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 500480 342720 ) N ;
    - spare_00_clk_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 511520 342720 ) N ;
    - spare_01_00_nand2_1 sky130_fd_sc_hd__nand2_1 + PLACED ( 390080 345440 ) N ;
    - spare_01_01_nor2_1 sky130_fd_sc_hd__nor2_1 + PLACED ( 401120 345440 ) N ;
    - spare_01_02_and2_1 sky130_fd_sc_hd__and2_1 + PLACED ( 412160 345440 ) N ;
    - spare_01_03_or2_1 sky130_fd_sc_hd__or2_1 + PLACED ( 423200 345440 ) N ;
    - spare_01_04_inv_1 sky130_fd_sc_hd__inv_1 + PLACED ( 434240 345440 ) N ;
    - spare_01_05_inv_1 sky130_fd_sc_hd__inv_1 + PLACED ( 445280 345440 ) N ;
    - spare_01_06_mux2_1 sky130_fd_sc_hd__mux2_1 + PLACED ( 456320 345440 ) N ;
    - spare_01_07_a21o_1 sky130_fd_sc_hd__a21o_1 + PLACED ( 467360 345440 ) N ;
    - spare_01_08_buf_2 sky130_fd_sc_hd__buf_2 + PLACED ( 478400 345440 ) N ;
    - spare_01_tie sky130_fd_sc_hd__conb_1 + PLACED ( 489440 345440 ) N ;
    - spare_01_clk_dfxtp_1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 500480 345440 ) N ;
    - spare_01_clk_dfrtp_1 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 511520 345440 ) N ;
END COMPONENTS
END DESIGN
