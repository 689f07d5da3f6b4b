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

# Report the paths across the edges of hardened blocks, into them and out
proc block_edges {when} {
    global flow
    if {![info exists flow(blocks)]} {
        return
    }
    set cells {}
    foreach name $flow(blocks) {
        lappend cells {*}[get_cells -hierarchical -filter "ref_name == $name"]
    }
    set inputs [get_pins -of_objects $cells -filter "direction == input && is_clock == 0"]
    set outputs [get_pins -of_objects $cells -filter "direction == output"]
    foreach way {into out} {
        set figures {}
        foreach {delay corner} {max SS min FF} {
            if {$way eq "into"} {
                set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -to $inputs] 0]
            } else {
                set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -through $outputs] 0]
            }
            lappend figures [format "%s at %s %.1f" [expr {$delay eq "max" ? "setup" : "hold"}] $corner [get_property $path slack]]
        }
        puts "repair: $when, $way the blocks [join $figures {, }] ps"
    }
}

# Report the slack before repair
puts "repair: before, setup at SS and hold at FF"
report_worst_slack -max
report_tns
report_worst_slack -min
block_edges before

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
set hold_options {}
if {[info exists repair(hold_setup_margin)]} {
    lappend hold_options -setup_margin $repair(hold_setup_margin)
}
repair_timing -hold -hold_margin $repair(hold_margin) {*}$hold_options
detailed_placement

# Put back the port buffers that the repairs took out
# buffer_ports gave every signal port a buffer before placement, and the
# setup repairs may take one out where it lies on a path that they shorten.
# No later stage repairs, so a buffer put in here stays. Each input port
# whose net meets a cell other than a buffer gets the cell that buffers the
# other inputs, placed inside the core beside the port's pin.
proc port_loads {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    return [$net getITerms]
}
proc is_buffer {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {![$master isBlock] && [string match BUF* [$master getName]]}]
}
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_cells [dict create]
set unbuffered {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    set loads [port_loads $bterm]
    if {![llength $loads]} {
        continue
    }
    set bare [lmap iterm $loads {expr {[is_buffer $iterm] ? [continue] : $iterm}}]
    if {[llength $bare]} {
        lappend unbuffered $bterm
    } elseif {[llength $loads] == 1} {
        dict incr port_cells [[[[lindex $loads 0] getInst] getMaster] getName]
    }
}
if {[llength $unbuffered]} {
    if {![dict size $port_cells]} {
        error "repair: no input port has a buffer to copy"
    }
    set port_cell [lindex [lsort -stride 2 -index 1 -integer -decreasing $port_cells] 0]
    foreach bterm $unbuffered {
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
        set inst [insert_buffer -buffer_cell $port_cell -net [get_nets [[$bterm getNet] getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name port_buffer -net_name port_buffer_net]
        puts "repair: [$bterm getName] meets logic with no buffer; put in [get_full_name $inst] ($port_cell)"
    }
    detailed_placement
}
puts "repair: [llength $unbuffered] port buffers put back"
check_placement -verbose

# Count the buffers that hold repair left, the port buffers put back aside
set old [dict create]
foreach name $before {
    dict set old $name 1
}
set hold_buffers 0
foreach inst [$block getInsts] {
    if {![dict exists $old [$inst getName]] && ![string match port_buffer* [$inst getName]] &&
        [string match BUF* [[$inst getMaster] getName]]} {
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
block_edges after
report_design_area
flow_save 6_repair 1
