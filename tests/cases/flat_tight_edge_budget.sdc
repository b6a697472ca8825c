# ----------------------------------------------------------------------------
# flat_tight_edge_budget.sdc  Bad budget case: edge outputs at 4.0 ns
# ----------------------------------------------------------------------------
# Read after the partition SDC by the flat run's budget check, which must
# then find the edge outputs over budget in every placement
set outside [at_mean_arrival clk]

set_output_delay {*}$outside -max 4.0 [get_ports edge_*]
