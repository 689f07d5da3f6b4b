# Functional ECO on a routed level

set flow_multi_corner 1
source flow/load.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
flow_constraints
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)
set_dont_use $flow(dont_use)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patch $::env(ECO_PATCH)

# A metal-only patch rewires pins and leaves every cell, fill too, in place
set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY)}]

# The top's ECO may resize or move no cell, so it leaves timing to sign-off
set keep_cells [expr {$metal_only || ([info exists ::env(ECO_KEEP_CELLS)] && $::env(ECO_KEEP_CELLS))}]
set cells_before [llength [$block getInsts]]

# Take the fillers out, so that the new cells find room
set fillers 0
foreach inst [$block getInsts] {
    if {$metal_only} {
        break
    }
    foreach pattern {DECAP* FILLER*} {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr fillers
            break
        }
    }
}
puts "eco: $fillers fillers taken out"

# Lock every placed cell
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
puts "eco: [llength $locked] cells locked"

# Edits of the patch
set touched {}
set added {}

proc eco_find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_net {name} {
    odb::dbNet_create $::block $name
}

proc eco_cell {name master x y pins} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [eco_find_net $net]
        dict set ::touched $net 1
    }
    lappend ::added $inst
}

proc eco_pin {name pin net} {
    set iterm [[$::block findInst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] 1
    }
    $iterm disconnect
    $iterm connect [eco_find_net $net]
    dict set ::touched $net 1
}

proc eco_remove {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set ::touched [[$iterm getNet] getName] 1
        }
    }
    odb::dbInst_destroy $inst
}

# Apply the patch inside an incremental routing session
global_route -start_incremental
source $patch
global_connect
puts "eco: [llength $added] cells added, [dict size $touched] nets touched"

# Drop the nets that the removed cells left without pins
set dropped 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr dropped
    }
}
puts "eco: $dropped nets dropped"

# Legalize the new cells among the locked ones
if {$metal_only} {
    if {[llength $added] || [llength [$block getInsts]] != $cells_before} {
        error "eco: a metal-only patch changed the cells"
    }
} else {
    detailed_placement
}
check_placement -verbose
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}

# Route the touched nets again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
lassign [split $route(signal_layers) -] bottom top
set drc $build/reports/eco_route_drc.rpt
detailed_route -output_drc $drc -droute_end_iter $route(drt_iterations) \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set report [open $drc]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations} {
    error "eco: $violations violations remain after routing, see $drc"
}
puts "eco: routed with no violations"

# Write the touched nets for the report
set out [open $build/reports/eco_nets.txt w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out

# Repair what the extracted wires show, by sizing and buffering
if {!$keep_cells} {
    flow_hook routed
}
flow_save 7_2_route

# Refill the rows and check the fill against the routes
if {!$metal_only} {
    filler_placement $fill(cells)
    global_connect
    check_placement -verbose
}
flow_check_supplies eco_fill
set drc $build/reports/eco_fill_drc.rpt
drt::check_drc -output_file $drc
set report [open $drc]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations} {
    error "eco: $violations violations with the fill, see $drc"
}
puts "eco: fill with no violations"

# Report timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
set timing $build/reports/eco_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $timing
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
puts "eco: setup at SS and hold at FF"
report_worst_slack -max
report_tns
report_worst_slack -min

# Final database, DEF and netlist without the physical cells
flow_save 6_final 1
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern $fill(physical) {
            if {[string match $pattern [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
}
write_verilog -remove_cells $physical $build/6_final.v
puts "eco: wrote 6_final.v"
