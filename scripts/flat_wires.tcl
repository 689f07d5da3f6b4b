# Estimated wires of an unrouted stage

source flow/load.tcl
set stage $::env(FLOW_NETLIST_STAGE)
read_db $build/$stage.odb
source $platform/setRC.tcl

# Write the estimate from the cells' places as a SPEF for the flat timing
estimate_parasitics -placement -spef_file $build/$stage.spef
puts "flow: estimated wires of $stage in $build/$stage.spef"
