# ----------------------------------------------------------------------------
# pin_order_swapped.def  Bad case: fail_in[1] and fail_in[2] swapped
# ----------------------------------------------------------------------------
# A small top whose south edge breaks the bit order from west to east.
# pin_order.py must report it and exit non-zero:
#   flow/scripts/pin_order.py tests/cases/pin_order_swapped.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sika_tg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 12 ;
    - edge_fire[0] + NET edge_fire[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 99500 20000 ) N ;
    - edge_type[0] + NET edge_type[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 99500 30000 ) N ;
    - edge_fine[0] + NET edge_fine[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 99500 40000 ) N ;
    - fail_in[0] + NET fail_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + FIXED ( 40000 500 ) N ;
    - fail_in[1] + NET fail_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + FIXED ( 43680 500 ) N ;
    - fail_in[2] + NET fail_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + FIXED ( 41840 500 ) N ;
    - fail_out[0] + NET fail_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + FIXED ( 40000 99500 ) N ;
    - fail_out[1] + NET fail_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + FIXED ( 41840 99500 ) N ;
    - fail_out[2] + NET fail_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -500 ) ( 140 500 )
        + FIXED ( 43680 99500 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 50000 ) N ;
    - vec_valid + NET vec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 45000 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 55000 ) N ;
END PINS
END DESIGN
