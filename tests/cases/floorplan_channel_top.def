# ----------------------------------------------------------------------------
# floorplan_channel_top.def  Bad top case: wide channel with a flop in it
# ----------------------------------------------------------------------------
# Read over a placed or final top by check_floorplan.tcl, which must then
# fail its channel_width check and exit non-zero. The coordinates are those
# of the frozen 1741 x 2826 um die. u_channel_1 is moved two rows south,
# which widens the channel above it to 27.2 um, and a fail-bus flop is put
# into the channel between u_channel_2 and u_channel_3:
#   flow/scripts/check_floorplan.tcl sika_tg build/sika_tg/7_final.odb tests/cases/floorplan_channel_top.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sika_tg ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u_channel_1 tg_channel + FIXED ( 920460 712640 ) N ;
    - fail_out\[96\]_reg sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1000000 2118880 ) N ;
END COMPONENTS
END DESIGN
