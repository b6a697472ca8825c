# ----------------------------------------------------------------------------
# sika_tg-eco1.func.sdc  ECO 1 additions to the functional constraints
# ----------------------------------------------------------------------------
# Read after flow/sika_tg.func.sdc.

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# The record landed enters the first stage of its pclk synchronizer, a
# spare flop, which the base pattern *.meta_reg does not match. It takes
# the same bound as the other first stages, one clk period, which the
# two-cycle wait of the pclk decision relies on.
set landed_first [get_pins spare_10_pclk_dfrtp_1/D]
set_max_delay 12.0 -ignore_clock_latency -to $landed_first
set_false_path -hold -to $landed_first
