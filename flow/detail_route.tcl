# Detailed route

set flow_multi_corner 1
source flow/load.tcl
read_db $build/7_1_groute.odb
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_dont_use $flow(dont_use)

# Route on the global guides
flow_hook detail_route
lassign [split $route(signal_layers) -] bottom top
set drc $build/reports/7_2_route_drc.rpt
detailed_route -output_drc $drc -droute_end_iter $route(drt_iterations) \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# Stop on a route that did not converge
set report [open $drc]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations} {
    error "route: $violations violations remain, see $drc"
}
puts "route: no violations"

# Repair what the extracted wires show, where the layout tool can
set ::clock_tree_built 1
flow_constraints
flow_hook routed

# Save before extraction, which drops the router's patches
flow_save 7_2_route 1

# Report timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_2_route.spef
read_spef $build/7_2_route.spef
set timing $build/reports/7_2_route_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $timing
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
puts "route: setup at SS and hold at FF"
report_worst_slack -max
report_tns
report_worst_slack -min
