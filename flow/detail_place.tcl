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

# Pull into its region every cell that the repair put on a port's cone, and
# repair again, because rebuilt logic can borrow a gate from elsewhere
set block [ord::get_db_block]
set pulled 0
foreach region [$block getRegions] {
    if {![regexp {^cone_(.+)$} [$region getName] -> port]} {
        continue
    }
    foreach inst [flow_port_cone $port] {
        if {[$inst getRegion] eq "NULL"} {
            $region addInst $inst
            incr pulled
        }
    }
}

if {$pulled} {
    puts "place: $pulled cells pulled into the port regions"
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $place(setup_margin)
    detailed_placement
}

# Take the cones' cells to the fastest threshold last, since the repair
# trades threshold for area on paths that it takes to meet
if {[info exists place(cone_vt)]} {
    set db [ord::get_db]
    set swapped 0
    foreach region [$block getRegions] {
        if {![string match cone_* [$region getName]]} {
            continue
        }
        foreach inst [$region getRegionInsts] {
            set master [$inst getMaster]
            if {[$master isSequential] || ![regexp {^(.*_ASAP7_75t_)[A-Z]+$} [$master getName] -> stem]} {
                continue
            }
            set fast [$db findMaster $stem$place(cone_vt)]
            if {$fast ne "NULL" && $fast ne $master} {
                $inst swapMaster $fast
                incr swapped
            }
        }
    }
    puts "place: $swapped cells of the port regions taken to $place(cone_vt)"
}
check_placement -verbose

# Report placed timing at the slow corner
estimate_parasitics -placement
set timing $build/reports/5_3_place_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $timing
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -fields {slew capacitance fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 3 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# Report the level's named port paths, one a pair
if {[info exists place(port_paths)]} {
    set paths $build/reports/5_3_place_port_paths.txt
    close [open $paths w]
    foreach {from to} $place(port_paths) {
        report_checks -path_delay max -from [get_ports $from] -to [get_ports $to] \
            -fields {slew capacitance fanout} -digits 1 >> $paths
        set path [lindex [find_timing_paths -path_delay max -from [get_ports $from] -to [get_ports $to]] 0]
        puts [format "place: %s to %s slack %.1f" $from $to [get_property $path slack]]
    }
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
flow_save 5_3_place 1
