# Tile power grid

source flow/load.tcl
read_db $build/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, block pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins $route(supply_layer)
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
    -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing $pdn(m6_spacing) \
    -pitch $pdn(m6_pitch) -offset $pdn(m6_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' supply pins run on M4, under the M5 straps
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [[$inst getMaster] getName]
    }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macros] -voltage_domains CORE \
    -halo [lrepeat 4 $floorplan(halo)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Every supply pin must reach the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

flow_hook pdn
flow_save 3_pdn 1
