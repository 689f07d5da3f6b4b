# Tile floorplan

source flow/load.tcl

# Read the netlist
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $flow(vts) {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $flow(macros) {
    read_lef $lef_dir/$macro.lef
}
read_verilog $build/1_synth.v
link_design $design
flow_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Find the context macros and the class table by query
proc masters_of {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            lappend found $inst
        }
    }
    return $found
}
set contexts [masters_of $floorplan(context)]
set tables [masters_of $floorplan(class)]
if {[llength $contexts] != 4 || [llength $tables] != 1} {
    error "floorplan: expected 4 $floorplan(context) and 1 $floorplan(class), found [llength $contexts] and [llength $tables]"
}

# Number each context macro by the generate index in its name
foreach inst $contexts {
    set name [$inst getName]
    if {![regexp {\[(\d+)} $name -> k] && ![regexp {(\d+)} $name -> k]} {
        set k none
    }
    if {$k ni {0 1 2 3} || [info exists context($k)]} {
        error "floorplan: no context index in $name"
    }
    set context($k) $inst
    puts "floorplan: context macro $k is $name"
}
set table [lindex $tables 0]
puts "floorplan: class table is [$table getName]"

set ctx_master [$context(0) getMaster]
set ctx_w [expr {double([$ctx_master getWidth]) / $dbu}]
set ctx_h [expr {double([$ctx_master getHeight]) / $dbu}]
set tbl_w [expr {double([[$table getMaster] getWidth]) / $dbu}]
set tbl_h [expr {double([[$table getMaster] getHeight]) / $dbu}]

# Size the core
# The free area holds the cells at the target utilization, and the height
# follows from the aspect ratio. It is never below the stack of two
# context macros with one halo between them.
set halo $floorplan(halo)
set row $floorplan(row)
set core_area [expr {$cell_area / $floorplan(utilization) + $macro_area}]
set aspect_height [expr {sqrt($core_area / $floorplan(aspect))}]
set stack_height [expr {2 * $ctx_h + $halo}]
if {$stack_height > $aspect_height} {
    puts [format "floorplan: the macro stack sets the height (%.2f over %.2f um)" $stack_height $aspect_height]
} else {
    puts [format "floorplan: the aspect ratio sets the height (%.2f over %.2f um)" $aspect_height $stack_height]
}
set core_h [expr {ceil(max($aspect_height, $stack_height) / $row) * $row}]
set column $floorplan(column)
set core_w [expr {round($core_area / $core_h / $column) * $column}]

# A stepping that drops into the chip in the place of an earlier layout
# keeps that layout's core, in placement columns and rows
if {[info exists floorplan(core_columns)]} {
    set core_w [expr {$floorplan(core_columns) * $column}]
    set core_h [expr {$floorplan(core_rows) * $row}]
    puts [format "floorplan: the settings hold the core at %d columns and %d rows" $floorplan(core_columns) $floorplan(core_rows)]
}

set margin $floorplan(core_margin)
set die_w [expr {$core_w + 2 * $margin}]
set die_h [expr {$core_h + 2 * $margin}]
initialize_floorplan -site $flow(site) \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_w $core_h $die_w $die_h]

# Place the context macros in the corners, pins facing the array
# Each macro's lower edge lies on the M4 track grid, so that its pins
# meet the tracks, and the east column on the placement column grid.
set track $floorplan(track)
set x_west $margin
set x_east [expr {floor(($margin + $core_w - $ctx_w) / $floorplan(column)) * $floorplan(column)}]
set y_south $margin
set y_north [expr {floor(($margin + $core_h - $ctx_h) / $track) * $track}]
foreach k {0 1 2 3} {
    lassign $floorplan(context_$k) vertical horizontal orientation
    set x [expr {$horizontal eq "west" ? $x_west : $x_east}]
    set y [expr {$vertical eq "south" ? $y_south : $y_north}]
    place_macro -macro_name [$context($k) getName] -location [list $x $y] -orientation $orientation
}

# Place the class table in the middle of the array
set x_mid [expr {round(($margin + ($core_w - $tbl_w) / 2) / $column) * $column}]
set y_mid [expr {round(($margin + ($core_h - $tbl_h) / 2) / $track) * $track}]
place_macro -macro_name [$table getName] -location [list $x_mid $y_mid] -orientation R0

# Every macro must lie inside the core and clear of the others
set core [$block getCoreArea]
set macros [concat $contexts $tables]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] leaves the core"
    }
    foreach other $macros {
        if {$other ne $inst && [[$box getBox] overlaps [[$other getBBox] getBox]]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
    $inst setPlacementStatus FIRM
}

# Keep rows and cells off the macros' edges
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst $macros {
    set box [$inst getBBox]
    set h [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $h}] [expr {[$box yMin] - $h}] \
        [expr {[$box xMax] + $h}] [expr {[$box yMax] + $h}]
}

# Place taps
tapcell -distance $place(tap_distance) -tapcell_master $flow(tap_cell) -endcap_master $flow(tap_cell) \
    -halo_width_x $halo -halo_width_y $halo

# Place pins
# Each edge's pins are centred on it, in the order of the settings. West
# and east pins face the context macros, so their wires climb to M5 and M6
# in the margin and cross the macros there. Scan pins sit on the south and
# north edges, so that the top can run each chain up through the tiles.
proc edge_bits {groups} {
    set bits {}
    foreach group $groups {
        set ports [lsort -dictionary [lmap port [get_ports $group] {get_full_name $port}]]
        if {![llength $ports]} {
            error "floorplan: no port $group"
        }
        lappend bits {*}$ports
    }
    return $bits
}
proc place_edge {side layer} {
    global die_w die_h floorplan
    set bits [edge_bits $floorplan(pins_$side)]
    set pitch $floorplan(pin_pitch)
    set length [expr {$side in {west east} ? $die_h : $die_w}]
    set at [expr {$length / 2 - ([llength $bits] - 1) * $pitch / 2}]
    foreach bit $bits {
        switch $side {
            west  { set location [list 0 $at] }
            east  { set location [list $die_w $at] }
            south { set location [list $at 0] }
            north { set location [list $at $die_h] }
        }
        place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $pitch}]
    }
    puts "floorplan: [llength $bits] pins on the $side edge"
}
place_edge west $floorplan(pin_layer_h)
place_edge east $floorplan(pin_layer_h)
place_edge south $floorplan(pin_layer_v)
place_edge north $floorplan(pin_layer_v)

# Report the utilization with the taps
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set used [expr {$cell_area / ($core_w * $core_h - $macro_area)}]
puts [format "floorplan: utilization %.1f%% of the free core" [expr {100 * $used}]]

flow_hook floorplan
flow_save 2_floorplan 1
