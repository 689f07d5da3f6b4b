# Final database, DEF and netlist

source flow/load.tcl
read_db $build/8_fill.odb
flow_check_supplies 6_final
check_placement -verbose
flow_save 6_final 1

# Count the hold buffers that the repairs left
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        incr hold_buffers
    }
}
puts "final: $hold_buffers hold buffers"

# Write the netlist without the physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern $fill(physical) {
            if {[string match $pattern [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
}
write_verilog -remove_cells $physical $build/6_final.v
puts "final: wrote 6_final.v without [llength $physical] physical cell types"
