# Constraints of one mode for the hand-off

source flow/load.tcl
read_db $::env(VIEW_SOURCE)
set mode $::env(SIGNOFF_MODE)
set views $build/views

# Read the slow corner's wires, so that the port budgets count from the
# routed tree's mean arrival
set ::clock_tree_built 1
read_spef $views/${design}_$flow(corner).spef
read_sdc constraints/$design.sdc

# Write the constraints as the timer holds them, reference pins resolved
write_sdc -no_timestamp $views/${design}_$mode.sdc
puts "views: wrote ${design}_$mode.sdc"
