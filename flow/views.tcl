# Abstract and timing views of a hardened level

source flow/load.tcl
set source $::env(VIEW_SOURCE)
set views $build/views
file mkdir $views
read_db $source
puts "views: $design at $flow(corner) from $source"

# Find how far the layout has come: a built clock tree leaves the clock
# port with a few buffers to drive, and routing leaves wires on the nets
set block [ord::get_db_block]
set clock_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set ::clock_tree_built [expr {$clock_loads < 100}]
puts "views: clock tree built $::clock_tree_built, routed $routed"

# Constraints without the port driving cell, which the parent adds itself
set ::sdc_no_driving_cell 1
flow_constraints

# Extract the routed wires and hand them to the timer through a SPEF of this
# corner, since the extraction alone leaves the timer with pin loads only
if {$routed} {
    set spef $views/${design}_$flow(corner).spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    puts "views: wrote and read back [file tail $spef]"
} else {
    estimate_parasitics -placement
}
if {$::clock_tree_built} {
    puts [format "views: mean clock arrival at the registers %.1f ps" [mean_clock_arrival clk]]
}

# Timing view of this corner alone
write_timing_model -library_name ${design}_$flow(corner) $views/${design}_$flow(corner).lib
puts "views: wrote ${design}_$flow(corner).lib"

# Abstract, written once from the slow session
if {$flow(corner) eq $flow(abstract_corner)} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "views: wrote $design.lef"
}
