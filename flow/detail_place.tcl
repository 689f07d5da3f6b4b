# Detailed placement and timing repair

source flow/load.tcl
read_db $build/5_2_stitch.odb
flow_constraints
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_dont_use $flow(dont_use)

# Every endpoint and port must be constrained, scan inputs included now
flow_check_constraints 5_3_place

# Every supply pin must be on its net
flow_check_supplies 5_3_place

# Buffer the ports, the scan ports among them now that they are stitched
buffer_ports

# Repair slew, load and fanout, which builds the scan_en tree
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup against ideal clocks
flow_hook detail_place
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin)
detailed_placement
check_placement -verbose

# Report placed timing at the slow corner
estimate_parasitics -placement
set timing $build/reports/5_3_place_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $timing
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -fields {slew capacitance fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 3 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
flow_save 5_3_place 1
