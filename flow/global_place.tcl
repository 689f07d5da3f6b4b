# Global placement

source flow/load.tcl
read_db $build/4_scan.odb
flow_constraints
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_dont_use $flow(dont_use)

# Every endpoint and port must be constrained before the placer times it
flow_check_constraints 5_1_gplace

# Every supply pin must be on its net
flow_check_supplies 5_1_gplace

# Spread the cells, timing driven
flow_hook global_place
global_placement -timing_driven -routability_driven -density $place(density)

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns
flow_save 5_1_gplace
