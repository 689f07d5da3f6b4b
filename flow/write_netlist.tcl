# Netlist of a layout stage

source flow/load.tcl
set stage 5_2_stitch
if {[info exists ::env(FLOW_NETLIST_STAGE)] && $::env(FLOW_NETLIST_STAGE) ne ""} {
    set stage $::env(FLOW_NETLIST_STAGE)
}
read_db $build/$stage.odb

# Leave out the cells without logic: taps, end caps, fill and diodes
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
            lappend physical [$master getName]
        }
    }
}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr count
    }
}

write_verilog -remove_cells $physical $build/$stage.v
puts "flow: netlist $build/$stage.v, without its $count cells that hold no logic"
