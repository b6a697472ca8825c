# ----------------------------------------------------------------------------
# sika_tg-eco1.shift.sdc  ECO 1 additions to the shift-mode constraints
# ----------------------------------------------------------------------------
# Read after flow/sika_tg.shift.sdc.

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# The record landed enters the first stage of its pclk synchronizer, a
# spare flop outside the base pattern *.meta_reg. The bound stays at the
# functional clk period, as for the other first stages.
set landed_first [get_pins spare_10_pclk_dfrtp_1/D]
set_max_delay 12.0 -ignore_clock_latency -to $landed_first
set_false_path -hold -to $landed_first
