# Flat timing across the hierarchy

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set label  "$corner $mode"
set start  [clock milliseconds]

# Pin the thread count, which sta takes from its command line instead
if {[llength [info commands set_thread_count]]} {
    set_thread_count $::env(FLAT_THREADS)
}

# Give the session's verdict and end it
proc flat_verdict {verdict text} {
    set seconds [expr {([clock milliseconds] - $::start) / 1000.0}]
    puts [format "flat-timing: %s %s, %s, %.1f s" $::label $verdict $text $seconds]
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Check the inputs
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef    $::env(FLAT_TILE_SPEF)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
foreach file [list $tile_netlist $tile_spef $top_netlist $top_spef] {
    if {![file exists $file]} {
        flat_verdict FAIL "$file is missing"
    }
}
set clocks $::env(FLAT_CLOCKS)
set top_state "top at $::env(FLAT_TOP_STAGE) with $::env(FLAT_TOP_WIRES) wires and $clocks clocks"
puts "flat-timing: $label, $top_state"

# Read the cell and macro libraries of this corner for both levels
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vts {}
set macros {}
foreach level {rxe_tile rxe_top} {
    source flow/$level.cfg.tcl
    lappend vts {*}$flow(vts)
    lappend macros {*}$flow(macros)
}
foreach vt [lsort -unique $vts] {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*]] {
        if {![string match *FAKE* $lib]} {
            read_liberty $lib
        }
    }
}
foreach macro [lsort -unique $macros] {
    read_liberty $lib_dir/$macro.lib
}

# Link the top with every tile as its netlist
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes rxe_top]} {
    flat_verdict FAIL "a cell of the netlists is in no library, as the link warnings above name"
}
set tiles [get_cells -quiet -filter "ref_name == rxe_tile" *]
if {![llength $tiles]} {
    flat_verdict FAIL "$top_netlist holds no rxe_tile"
}
puts "flat-timing: $label, [sta::network_leaf_instance_count] cells linked, [llength $tiles] tiles from $tile_netlist and $tile_spef"

# Read each tile's wires under its instance, then the top's own
set left_out {}
if {[info exists ::env(FLAT_TILES_WITHOUT_SPEF)]} {
    set left_out $::env(FLAT_TILES_WITHOUT_SPEF)
}
foreach tile $tiles {
    set name [get_full_name $tile]
    if {$name in $left_out} {
        puts "flat-timing: $label, $name left without its SPEF"
        continue
    }
    read_spef -path $name $tile_spef
}
read_spef $top_spef

# Count the drivers that lack parasitics. Tie cells and drivers without a
# load need none, so only the others count against the bound.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set idle 0
foreach line [split $annotation \n] {
    if {![string match " *" $line]} {
        continue
    }
    set name [string trim $line]

    # Find the driver's net. An open output has none, and an input port's
    # net carries the port's name.
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
    } else {
        set net [get_nets $name]
        set cell ""
    }
    if {[string match TIE* $cell] || ![llength $net]
        || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr idle
    } else {
        lappend missing $name
    }
}
set bound $::env(FLAT_UNANNOTATED_MAX)
puts "flat-timing: $label, [llength $missing] loaded drivers without parasitics (at most $bound), $idle more that tie or drive nothing"
if {[llength $missing] > $bound} {
    flat_verdict FAIL "[llength $missing] loaded drivers without parasitics, such as [lrange $missing 0 4]"
}

# Read the top's constraints in this mode
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc constraints/rxe_top.sdc

# The self-test cuts the core clock's period. The clock is defined anew
# under its own name, so that its port delays and exceptions stay.
if {[info exists ::env(FLAT_CLOCK_PERIOD)] && $::env(FLAT_CLOCK_PERIOD) ne ""} {
    create_clock -name clk -period $::env(FLAT_CLOCK_PERIOD) [get_ports clk]
    if {$::clock_tree_built} {
        set_propagated_clock [get_clocks clk]
    }
    puts "flat-timing: $label, clk period cut to $::env(FLAT_CLOCK_PERIOD) ps"
}
if {$::clock_tree_built} {
    puts [format "flat-timing: %s, mean clk arrival at the registers %.1f ps" $label [mean_clock_arrival clk]]
}

# Give the last word of a report, a figure in ps
proc flat_figure {args} {
    with_output_to_variable text [list {*}$args -digits 2]
    set figure [lindex [string trim $text] end]
    if {![string is double -strict $figure]} {
        flat_verdict FAIL "no constrained path for $args ($figure)"
    }
    return $figure
}

# Write the worst paths of a group to a file and name the first
proc flat_paths {file what args} {
    with_output_to_variable text [list report_checks {*}$args -sort_by_slack -fields {slew capacitance fanout} -digits 1]
    set report [open $::reports/$file a]
    puts $report $text
    close $report
    if {![regexp {Startpoint: (\S+)} $text -> from] || ![regexp {Endpoint: (\S+)} $text -> to] \
        || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
        puts "flat-timing: $::label, $what: no path"
        return
    }
    puts [format "flat-timing: %s, %-20s %7.1f ps, %s to %s" $::label $what $slack $from $to]
}

set reports $::env(FLAT_REPORTS)
file mkdir $reports
foreach file {paths.txt ports.txt crossing.txt inside.txt} {
    file delete $reports/$file
}

# Time the lanes' paths from port to port on their own
# The SDC hangs both ends of such a path on one reference register, the one
# nearest the mean clock arrival, which in the flat netlist lies inside a
# tile. This timer takes that register's clock late at one end and early at
# the other, while sign-off counts a port budget from the mean arrival. The
# difference, variation on a clock path that both ends share, is given back
# to these paths alone, and the rest is judged without them.
set lane_inputs [get_ports {nfa*_in_valid nfa*_flow[*] nfa*_byte[*] nfa*_entry[*] nfa*_exit_ready}]
set lane_outputs [get_ports {nfa*_in_ready nfa*_exit_valid nfa*_exit[*]}]
proc flat_port_path {side} {
    global lane_inputs lane_outputs label
    with_output_to_variable text {report_checks -path_delay $side -from $lane_inputs -to $lane_outputs -fields {slew capacitance fanout} -digits 1}
    set report [open $::reports/ports.txt a]
    puts $report $text
    close $report
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
        flat_verdict FAIL "no lane path from port to port at $side"
    }
    set latencies [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \(propagated\)} $text]
    set credit 0.0
    if {[llength $latencies] == 4} {
        lassign $latencies - launch - capture
        set credit [expr {$side eq "max" ? $launch - $capture : $capture - $launch}]
        set credit [expr {max(0.0, $credit)}]
    }
    set counted [expr {$slack + $credit}]
    regexp {Startpoint: (\S+)} $text -> from
    regexp {Endpoint: (\S+)} $text -> to
    puts [format "flat-timing: %s, lane port to port %s %7.1f ps as timed, %7.1f ps from the mean arrival, %s to %s" \
        $label $side $slack $counted $from $to]
    return $counted
}
file delete $reports/ports.txt
set port_setup [flat_port_path max]
set port_hold  [flat_port_path min]
set_false_path -from $lane_inputs -to $lane_outputs

set setup_wns [expr {min([flat_figure report_worst_slack -max], $port_setup)}]
set setup_tns [expr {[flat_figure report_tns -max] + min(0.0, $port_setup)}]
set hold_wns  [expr {min([flat_figure report_worst_slack -min], $port_hold)}]
set hold_tns  [expr {[flat_figure report_tns -min] + min(0.0, $port_hold)}]

# Report the worst paths of the whole design
flat_paths paths.txt "worst setup" -path_delay max -group_path_count 10
flat_paths paths.txt "worst hold" -path_delay min -group_path_count 10

# Report the worst paths through a tile's ports
set ports [get_pins -of_objects $tiles]
flat_paths crossing.txt "crossing setup" -path_delay max -through $ports -group_path_count 10
flat_paths crossing.txt "crossing hold" -path_delay min -through $ports -group_path_count 10

# Report the worst paths that start and end in one tile
foreach tile $tiles {
    set name [get_full_name $tile]
    set cells [get_cells $name/*]
    flat_paths inside.txt "inside $name setup" -path_delay max -from $cells -to $cells -group_path_count 3
    flat_paths inside.txt "inside $name hold" -path_delay min -from $cells -to $cells -group_path_count 3
}

# Judge both sides at this corner, as sign-off does
set failed {}
if {$setup_wns < 0} {
    lappend failed setup
}
if {$hold_wns < 0} {
    lappend failed hold
}
set figures [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $setup_wns $setup_tns $hold_wns $hold_tns]
if {[llength $failed]} {
    flat_verdict FAIL "negative [join $failed " and "] slack, $figures, $top_state"
}
flat_verdict PASS "$figures, $top_state"
