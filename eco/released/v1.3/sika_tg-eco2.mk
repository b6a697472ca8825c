# ----------------------------------------------------------------------------
# sika_tg-eco2.mk  Settings of ECO 2, metal only
# ----------------------------------------------------------------------------
ECO_METAL_ONLY := 1
ECO_REPEATERS  := 0
ECO_DIODES     := 0

# Nets are judged on their global routes, which leave 0.1 ns of the
# 0.5 ns limit for the detailed route
ECO_SLEW_TARGET := 0.40
