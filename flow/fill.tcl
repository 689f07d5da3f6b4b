# Filler and decap cells

source flow/load.tcl
read_db $build/7_2_route.odb
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# Fill every gap in the rows, decaps first
flow_hook fill
filler_placement $fill(cells)
global_connect
check_placement -verbose
flow_check_supplies 8_fill

# Check that the new cells' metal leaves the routes clean
set drc $build/reports/8_fill_drc.rpt
drt::check_drc -output_file $drc
set report [open $drc]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations} {
    error "fill: $violations violations with the new cells, see $drc"
}
puts "fill: no violations"

flow_save 8_fill
