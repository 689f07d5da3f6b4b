# Timing repair after the clock tree

set flow_multi_corner 1
source flow/load.tcl
read_db $build/6_cts.odb

# Read the constraints again, with the port budgets counted from the tree's mean
set ::clock_tree_built 1
flow_constraints
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_dont_use $flow(dont_use)
flow_check_constraints 6_repair
estimate_parasitics -placement

# Report the slack before repair
puts "repair: before, setup at SS and hold at FF"
report_worst_slack -max
report_tns
report_worst_slack -min

# Repair slew and load on the tree's new nets
repair_design
detailed_placement

# Repair setup at the slow corner, then hold at the fast one
# Both corners are loaded, so each check binds where it is worst.
flow_hook cts_repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair(setup_margin)
detailed_placement

set block [ord::get_db_block]
set before [lmap inst [$block getInsts] {$inst getName}]
estimate_parasitics -placement
repair_timing -hold -hold_margin $repair(hold_margin)
detailed_placement
check_placement -verbose

# Count the buffers that hold repair left
set old [dict create]
foreach name $before {
    dict set old $name 1
}
set hold_buffers 0
foreach inst [$block getInsts] {
    if {![dict exists $old [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        incr hold_buffers
    }
}
puts "repair: $hold_buffers hold buffers"

# Report at both corners
estimate_parasitics -placement
set timing $build/reports/6_repair_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $timing
report_checks -path_delay min -scenes FF -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_clock_skew >> $timing
puts "repair: after, setup at SS and hold at FF"
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
flow_save 6_repair 1
