# ----------------------------------------------------------------------------
# drv_near_limits.sdc  Loads just past the inv_1 limit at tt
# ----------------------------------------------------------------------------
# inv_1 allows 0.181284 pF at tt, where its output slew stays under the
# 1.5 ns limit. Two outputs are over it by 0.4 and 0.8 fF, a third is
# 0.5 fF under it.
set_load 0.181684 [get_ports y_near]
set_load 0.182084 [get_ports y_nearer]
set_load 0.180784 [get_ports y_under]

# A slew limit on one port, and a fanout limit that a and u_fan exceed
set_load 0.050 [get_ports {y_slow y_fan}]
set_max_transition 0.2 [get_ports y_slow]
set_max_fanout 3 [current_design]
