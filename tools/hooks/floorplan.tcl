# laypnr settings kept in the database from the floorplan on

# Keep the reset gates before registers, and copy no registers, so that
# the equivalence check can pair every register and its reset with the RTL.
set_opt_config -keep_reset_gates 1 -copy_registers off

# A stepping's settings of a level, where it has a file of its own
if {[info exists ::env(FLOW_STEPPING)] && $::env(FLOW_STEPPING) ne ""} {
    set hook [file join [file dirname [info script]] floorplan_${::design}_$::env(FLOW_STEPPING).tcl]
    if {[file exists $hook]} {
        puts "flow: hook [file tail $hook]"
        source $hook
    }
}
