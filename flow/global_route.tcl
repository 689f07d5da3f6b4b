# Global route

set flow_multi_corner 1
source flow/load.tcl
read_db $build/6_repair.odb
set ::clock_tree_built 1
flow_constraints
set_wire_rc -clock -layer $cts(wire_layer)
set_dont_use $flow(dont_use)

# Set the layers and their spare capacity
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)

# Route, and stop on any overflow that remains
flow_hook global_route
set congestion $build/reports/7_1_groute_congestion.rpt
file delete $congestion
global_route -congestion_iterations $route(iterations) -congestion_report_file $congestion -verbose
if {[file exists $congestion] && [file size $congestion] > 0} {
    error "groute: overflow remains, see $congestion"
}
puts "groute: no overflow"

# Report timing on the global routes
estimate_parasitics -global_routing
set timing $build/reports/7_1_groute_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $timing
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
puts "groute: setup at SS and hold at FF"
report_worst_slack -max
report_tns
report_worst_slack -min
flow_save 7_1_groute
