# Report, for each SRAM of a routed level at one corner, the clock slew at
# its clock pin, the worst slack on its other inputs and, where a gate
# clocks it, the worst slack at the gate's enable, on the wires extracted
# from the layout
#
# A report for the specification's figures, with no verdict of its own:
# sign-off's slack and electrical checks judge every one of these pins.
# Setup is read at SS and hold at FF, as FLOW_CORNER gives.

set design $::env(FLOW_DESIGN)
set layout $::env(CLOCK_LAYOUT)
set spef   $::env(CLOCK_SPEF)
source flow/load.tcl
read_db $layout
set ::env(SIGNOFF_MODE) func
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
file mkdir [file dirname $spef]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
set_propagated_clock [all_clocks]

proc worst {pins delay} {
    set paths [find_timing_paths -path_delay $delay -to $pins -group_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set delay [expr {$flow(corner) eq "FF" ? "min" : "max"}]
foreach master $flow(macros) {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
        set name [get_full_name $cell]
        set pin [get_pins $name/clk]
        set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
        set line [format "sram: %s %s %s clk slew rise %.1f fall %.1f ps, inputs %s slack %s ps" $design $flow(corner) $name \
            [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] $delay [worst $inputs $delay]]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
            set gate [get_full_name [get_cells -of_objects $driver]]
            append line ", gate $gate enable $delay slack [worst [get_pins $gate/ENA] $delay] ps"
        }
        puts $line
    }
}
