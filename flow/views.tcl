# Abstract and timing views of a hardened level

source flow/load.tcl
set source $::env(VIEW_SOURCE)
set views $build/views
file mkdir $views
read_db $source
puts "views: $design at $flow(corner) from $source"

# Constraints without the port driving cell, which the parent adds itself
set ::sdc_no_driving_cell 1
flow_constraints
estimate_parasitics -placement

# Timing view of this corner alone
write_timing_model -library_name ${design}_$flow(corner) $views/${design}_$flow(corner).lib
puts "views: wrote ${design}_$flow(corner).lib"

# Abstract, written once from the slow session
if {$flow(corner) eq $flow(abstract_corner)} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "views: wrote $design.lef"
}
