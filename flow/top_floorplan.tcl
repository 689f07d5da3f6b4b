# Top floorplan

source flow/load.tcl

# Read the netlist
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $flow(vts) {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $flow(macros) {
    read_lef $lef_dir/$macro.lef
}
foreach block $flow(blocks) {
    read_lef $flow(block_views)/$block.lef
}
read_verilog $build/1_synth.v
link_design $design
flow_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# Measure the cells of each strip and the macros
proc strip_of {name} {
    foreach module $::floorplan(east_modules) {
        if {[string match "$module.*" $name]} {
            return east
        }
    }
    return west
}
set cell_area(west) 0.0
set cell_area(east) 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set side [strip_of [$inst getName]]
    set cell_area($side) [expr {$cell_area($side) + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
}
puts [format "floorplan: %d cells of the top, %.1f um2 for the west strip and %.1f um2 for the east" \
    $cells $cell_area(west) $cell_area(east)]

# Find the tiles and macros by query
proc masters_of {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            lappend found $inst
        }
    }
    return $found
}
foreach inst [masters_of $floorplan(tile)] {
    if {![regexp $floorplan(tile_name) [$inst getName] -> k] || [info exists tile($k)]} {
        error "floorplan: no tile index in [$inst getName]"
    }
    set tile($k) $inst
}
set tile_count [llength [array names tile]]
if {$tile_count != 4} {
    error "floorplan: expected 4 $floorplan(tile), found $tile_count"
}
foreach inst [masters_of $floorplan(directory)] {
    if {![regexp $floorplan(way_name) [$inst getName] -> k] || [info exists way($k)]} {
        error "floorplan: no way index in [$inst getName]"
    }
    set way($k) $inst
}
set queues [masters_of $floorplan(queue)]
if {[llength [array names way]] != 2 || [llength $queues] != 1} {
    error "floorplan: expected 2 $floorplan(directory) and 1 $floorplan(queue)"
}
set queue [lindex $queues 0]
foreach k {0 1 2 3} {
    puts "floorplan: tile $k is [$tile($k) getName]"
}
foreach k {0 1} {
    puts "floorplan: directory way $k is [$way($k) getName]"
}
puts "floorplan: descriptor queue is [$queue getName]"

proc size_of {inst} {
    set master [$inst getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [size_of $tile(0)] tile_w tile_h
lassign [size_of $way(0)] way_w way_h
lassign [size_of $queue] queue_w queue_h

# Stack the tiles
# Each tile's origin lies on the grid of rows and M4 tracks, so that its
# pins meet the top's tracks, and the channel is the least that the grid
# allows above the settings' minimum.
set grid $floorplan(grid_y)
set pitch [expr {ceil(($tile_h + $floorplan(channel_min)) / $grid) * $grid}]
set channel [expr {$pitch - $tile_h}]
if {$channel > $floorplan(channel_max)} {
    error [format "floorplan: channel of %.2f um over %.2f" $channel $floorplan(channel_max)]
}
set band $floorplan(band)
set core_h [expr {2 * $band + 3 * $pitch + $tile_h}]
puts [format "floorplan: tiles %.3f x %.3f um, %.2f um apart, channels %.2f um" $tile_w $tile_h $pitch $channel]

# Size the strips
# Each strip holds its cells at the target utilization over the core
# height, and a column for its macros beside the tiles: the macro and a
# halo on each side, and for the west strip the gap for the tile pins.
set column $floorplan(column)
set halo $floorplan(halo)
set util $floorplan(utilization)
set macro_column(west) [expr {$way_w + 2 * $halo + $floorplan(macro_gap)}]
set macro_column(east) [expr {$queue_w + 2 * $halo}]
foreach side {west east} {
    set logic_w [expr {$cell_area($side) / $util / $core_h}]
    set strip_w($side) [expr {ceil(($logic_w + $macro_column($side)) / $column) * $column}]
    # A stepping that drops into the chip keeps an earlier layout's strips
    if {[info exists floorplan(strip_columns)]} {
        set strip_w($side) [expr {[dict get $floorplan(strip_columns) $side] * $column}]
    }
    puts [format "floorplan: %s strip %.2f um wide, %.2f for logic and %.2f for the macro column" \
        $side $strip_w($side) $logic_w $macro_column($side)]
}
set core_w [expr {$strip_w(west) + $tile_w + $strip_w(east)}]

set margin $floorplan(core_margin)
set die_w [expr {$core_w + 2 * $margin}]
set die_h [expr {$core_h + 2 * $margin}]
initialize_floorplan -site $flow(site) \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_w $core_h $die_w $die_h]

# Place the tiles, tile 0 at the south
set column_x [expr {$margin + $strip_w(west)}]
set column_y [expr {$margin + $band}]
foreach k {0 1 2 3} {
    set y [expr {$column_y + $k * $pitch}]
    place_macro -macro_name [$tile($k) getName] -location [list $column_x $y] \
        -orientation $floorplan(tile_orient) -exact
}

# Place the directory ways against the column, stacked about its middle
# Way 0 stands below the middle channel and way 1 above it.
set track $floorplan(track)
set middle [expr {$column_y + $pitch + $tile_h + $channel / 2.0}]
set way_x [expr {floor(($column_x - $halo - $floorplan(macro_gap) - $way_w) / $column) * $column}]
set way_y(0) [expr {floor(($middle - $halo / 2.0 - $way_h) / $track) * $track}]
set way_y(1) [expr {ceil(($middle + $halo / 2.0) / $track) * $track}]
foreach k {0 1} {
    place_macro -macro_name [$way($k) getName] -location [list $way_x $way_y($k)] \
        -orientation $floorplan(directory_orient) -exact
}

# Place the descriptor queue in the east strip, above the middle channel
set queue_x [expr {ceil(($column_x + $tile_w + $halo) / $column) * $column}]
set queue_y [expr {ceil(($column_y + 2 * $pitch + $halo) / $track) * $track}]
place_macro -macro_name [$queue getName] -location [list $queue_x $queue_y] \
    -orientation $floorplan(queue_orient) -exact

# Every macro must lie inside the core and clear of the others
set core [$block getCoreArea]
set macros [concat [lmap k {0 1 2 3} {set tile($k)}] $way(0) $way(1) $queue]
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
    set h [dbu $halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $h}] [expr {[$box yMin] - $h}] \
        [expr {[$box xMax] + $h}] [expr {[$box yMax] + $h}]
}

# Place taps
tapcell -distance $place(tap_distance) -tapcell_master $flow(tap_cell) -endcap_master $flow(tap_cell) \
    -halo_width_x $halo -halo_width_y $halo

# Place pins
# The bits of a group go in index order, and the groups in the order of
# the settings, from south to north or from west to east.
proc group_bits {groups {prefix ""}} {
    set bits {}
    foreach group $groups {
        set ports [lsort -dictionary [lmap port [get_ports $prefix$group] {get_full_name $port}]]
        if {![llength $ports]} {
            error "floorplan: no port $prefix$group"
        }
        lappend bits {*}$ports
    }
    return $bits
}
proc place_row {bits side centre layer pitch} {
    global die_w pin_at
    set at [expr {$centre - ([llength $bits] - 1) * $pitch / 2.0}]
    foreach bit $bits {
        switch $side {
            west  { set location [list 0 $at] }
            east  { set location [list $die_w $at] }
            south { set location [list $at 0] }
        }
        place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
        set pin_at($bit) $at
        set at [expr {$at + $pitch}]
    }
}

# Each lane's pins are centred on its tile
for {set lane 0} {$lane < $floorplan(lanes)} {incr lane} {
    set bits [group_bits $floorplan(lane_pins) nfa${lane}_]
    set centre [expr {$column_y + $lane * $pitch + $tile_h / 2.0}]
    place_row $bits west $centre $floorplan(pin_layer_h) $floorplan(lane_pitch)
    puts "floorplan: [llength $bits] pins of lane $lane on the west edge"
}

# APB pins are centred on the middle channel, test pins under the column
set bits [group_bits $floorplan(pins_east)]
place_row $bits east $middle $floorplan(pin_layer_h) $floorplan(pin_pitch)
puts "floorplan: [llength $bits] pins on the east edge"
set bits [group_bits $floorplan(pins_south)]
place_row $bits south [expr {$column_x + $tile_w / 2.0}] $floorplan(pin_layer_v) $floorplan(pin_pitch)
puts "floorplan: [llength $bits] pins on the south edge"

# Hold each lane's ready path beside its pins
# The accept register, the lane enable and every cell between them, the
# tag pins and the ready pin go into a region at the west edge that spans
# the lane's pins from in_valid to the last tag bit, because the path from
# nfaL_flow to nfaL_in_ready has only 175 ps less the derate.
for {set lane 0} {$lane < $floorplan(lanes)} {incr lane} {
    set port nfa${lane}_in_ready
    set members [flow_port_cone $port]
    foreach inst [$block getInsts] {
        foreach pattern $floorplan(accept_regs) {
            if {[regexp "^$pattern" [$inst getName] -> index] && $index == $lane} {
                lappend members $inst
            }
        }
    }
    set flops [llength [lsearch -all [lmap inst $members {[$inst getMaster] isSequential}] 1]]
    if {$flops == 0} {
        error "floorplan: no accept register found for lane $lane"
    }
    set first [lindex [group_bits $floorplan(accept_first) nfa${lane}_] 0]
    set last [lindex [group_bits $floorplan(accept_last) nfa${lane}_] end]
    set reach $floorplan(accept_reach)
    set y0 [expr {floor(($pin_at($first) - $reach) / $floorplan(row)) * $floorplan(row)}]
    set y1 [expr {ceil(($pin_at($last) + $reach) / $floorplan(row)) * $floorplan(row)}]
    set x0 $margin
    set x1 [expr {$margin + $floorplan(accept_depth)}]
    set region [odb::dbRegion_create $block cone_$port]
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    $region setRegionType INCLUSIVE
    foreach inst $members {
        $region addInst $inst
    }
    puts [format "floorplan: lane %d ready region (%.2f %.2f) to (%.2f %.2f) holds %d cells, %d of them flops" \
        $lane $x0 $y0 $x1 $y1 [llength $members] $flops]
}

# Report the utilization of each strip
set core_y1 [expr {$margin + $core_h}]
set strip_box(west) [list $margin $margin $column_x $core_y1]
set strip_box(east) [list [expr {$column_x + $tile_w}] $margin [expr {$margin + $core_w}] $core_y1]
set strip_macros(west) [expr {2 * $way_w * $way_h}]
set strip_macros(east) [expr {$queue_w * $queue_h}]
foreach side {west east} {
    lassign $strip_box($side) x0 y0 x1 y1
    set free [expr {($x1 - $x0) * ($y1 - $y0) - $strip_macros($side)}]
    puts [format "floorplan: %s strip (%.2f %.2f) to (%.2f %.2f), utilization %.1f%% of %.0f um2 free" \
        $side $x0 $y0 $x1 $y1 [expr {100 * $cell_area($side) / $free}] $free]
}

flow_hook floorplan
flow_save 2_floorplan 1
