# Floorplan and scan check

set design $::env(FLOW_DESIGN)
set def    $::env(CHECK_DEF)
set stage  $::env(CHECK_STAGE)
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
source flow/$design.cfg.tcl
if {[info exists ::env(FLOW_STEPPING)] && $::env(FLOW_STEPPING) ne ""} {
    source flow/${design}_$::env(FLOW_STEPPING).cfg.tcl
}
puts "check: $design at $stage, from $def"

set passed 0
set failed 0
proc result {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

# Read the layout
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $flow(vts) {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $flow(macros) {
    read_lef $lef_dir/$macro.lef
}
if {[info exists flow(blocks)]} {
    foreach block_name $flow(blocks) {
        read_lef $flow(block_views)/$block_name.lef
    }
}
read_def $def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# A DEF holds no core box, and rows are cut at the macros, so the core is
# the die less the flow's margin
set die [$block getDieArea]
set margin [expr {round($floorplan(core_margin) * $dbu)}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]

# Read the level's locked routing limits
set limits [open signoff/$design.limits.toml]
set text [read $limits]
close $limits
regexp -line {^top_layer\s*=\s*"(\w+)"} $text -> limit_top
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $text -> limit_supply

# Utilization of the free core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
if {[info exists floorplan(context)]} {
    set used [expr {$cell_area / ($core_area - $macro_area)}]
    set figure [format "%.1f%% (%.0f um2 of cells in %.0f um2 of free core)" [expr {100 * $used}] $cell_area [expr {$core_area - $macro_area}]]
    if {$stage eq "floorplan" && [info exists floorplan(core_columns)]} {
        # A stepping that drops into the chip keeps an earlier layout's
        # core, so its utilization follows from its cells and is no target
        set held_w [expr {$floorplan(core_columns) * $floorplan(column)}]
        set held_h [expr {$floorplan(core_rows) * $floorplan(row)}]
        result held_core [expr {abs($core_w - $held_w) < 0.001 && abs($core_h - $held_h) < 0.001}] \
            [format "core %.3f x %.3f um, held at %.3f x %.3f um" $core_w $core_h $held_w $held_h]
        puts "INFO utilization: $figure in the held core, where the base's outline was sized for [expr {100 * $floorplan(utilization)}]%"
    } elseif {$stage eq "floorplan"} {
        set target $floorplan(utilization)
        set tolerance $floorplan(tolerance)
        result utilization [expr {abs($used - $target) <= $tolerance}] \
            "$figure, target [expr {100 * $target}] +/- [expr {100 * $tolerance}]%"
    } else {
        puts "INFO utilization: $figure after placement"
    }

    # Outline
    set aspect [expr {$core_w / $core_h}]
    result outline [expr {$aspect > 1.0 && $aspect < 1.5}] \
        [format "core %.2f x %.2f um (%.2f:1), die %.2f x %.2f um" $core_w $core_h $aspect [um [$die dx]] [um [$die dy]]]
}

set halo [expr {round($floorplan(halo) * $dbu)}]
set column [expr {round($floorplan(column) * $dbu)}]
set track [expr {round($floorplan(track) * $dbu)}]

if {[info exists floorplan(context)]} {
    # Context macros: corner and orientation by index
    set contexts {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $floorplan(context)} {
            lappend contexts $inst
        }
    }
    result context_count [expr {[llength $contexts] == 4}] "[llength $contexts] $floorplan(context) macros"
    foreach inst $contexts {
        set name [$inst getName]
        if {![regexp {\[(\d+)} $name -> k] && ![regexp {(\d+)} $name -> k]} {
            set k none
        }
        if {![info exists floorplan(context_$k)]} {
            result context_index 0 "no index in $name"
            continue
        }
        lassign $floorplan(context_$k) row side orientation
        set box [$inst getBBox]
        set x_ok [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$core xMax] - [$box xMax] < $column}]
        set y_ok [expr {$row eq "south" ? [$box yMin] == [$core yMin] : [$core yMax] - [$box yMax] < $track}]
        result context_$k [expr {$x_ok && $y_ok && [$inst getOrient] eq $orientation}] \
            "$name at ($row $side), [$inst getOrient], wanted $orientation"
    }

    # Class table: in the middle, clear of the context macros' pin bands
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $floorplan(class)} {
            continue
        }
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
        set band [expr {$floorplan(pin_band) * $dbu}]
        set clear 1
        foreach other $contexts {
            set edge [expr {[$other getOrient] eq "MY" ? [[$other getBBox] xMax] : [[$other getBBox] xMin]}]
            if {[$box xMin] < $edge + $band && [$box xMax] > $edge - $band} {
                set clear 0
            }
        }
        result class_table [expr {$clear && abs($centre - $middle) <= 0.1 * [$core dx]}] \
            [format "[$inst getName] centred %.1f um from the middle, pin bands clear: %s" [um [expr {$centre - $middle}]] $clear]
    }
}

# Tile column: four tiles in index order from the south, one above the
# other, turned as the settings say, with channels no wider than the limit
if {[info exists floorplan(tile)]} {
    set tiles {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $floorplan(tile) && [regexp $floorplan(tile_name) [$inst getName] -> k]} {
            lappend tiles [list $k $inst]
        }
    }
    set tiles [lsort -integer -index 0 $tiles]
    result tile_count [expr {[lmap tile $tiles {lindex $tile 0}] eq {0 1 2 3}}] "[llength $tiles] $floorplan(tile) instances"
    set column_x0 [[[lindex $tiles 0 1] getBBox] xMin]
    set column_x1 [[[lindex $tiles 0 1] getBBox] xMax]
    set previous ""
    foreach tile $tiles {
        lassign $tile k inst
        set box [$inst getBBox]
        result tile_$k [expr {[$box xMin] == $column_x0 && [$inst getOrient] eq $floorplan(tile_orient)}] \
            [format "[$inst getName] at (%.3f, %.3f) um, %s, wanted %s in the column at x = %.3f" \
                [um [$box xMin]] [um [$box yMin]] [$inst getOrient] $floorplan(tile_orient) [um $column_x0]]
        if {$previous ne ""} {
            set channel [um [expr {[$box yMin] - [[$previous getBBox] yMax]}]]
            result channel_[expr {$k - 1}]_$k [expr {$channel > 0 && $channel <= $floorplan(channel_max)}] \
                [format "%.2f um between tiles %d and %d, limit %.2f" $channel [expr {$k - 1}] $k $floorplan(channel_max)]
        }
        set previous $inst
    }
    set tile_box [lindex $tiles 0 1]

    # Directory ways in the west strip, the descriptor queue in the east one,
    # each turned so that its pins face the strip's logic
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {$master eq $floorplan(directory)} {
            result macro_[$inst getName] [expr {[$box xMax] <= $column_x0 && [$inst getOrient] eq $floorplan(directory_orient)}] \
                "[$inst getOrient] in the west strip, wanted $floorplan(directory_orient), pins facing west"
        } elseif {$master eq $floorplan(queue)} {
            result macro_[$inst getName] [expr {[$box xMin] >= $column_x1 && [$inst getOrient] eq $floorplan(queue_orient)}] \
                "[$inst getOrient] in the east strip, wanted $floorplan(queue_orient), pins facing east"
        }
    }

    # Utilization of each strip, which is sized to hold its cells at the
    # target at most. Before placement a cell counts by its module.
    proc strip_of {name} {
        foreach module $::floorplan(east_modules) {
            if {[string match "$module.*" $name]} {
                return east
            }
        }
        return west
    }
    foreach side {west east} {
        set x0 [expr {$side eq "west" ? [$core xMin] : $column_x1}]
        set x1 [expr {$side eq "west" ? $column_x0 : [$core xMax]}]
        set cells 0.0
        set blocked 0.0
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
            if {[$inst isPlaced]} {
                set inside [expr {$centre >= $x0 && $centre <= $x1}]
            } else {
                set inside [expr {[strip_of [$inst getName]] eq $side}]
            }
            if {!$inside} {
                continue
            }
            set area [expr {[um [$box dx]] * [um [$box dy]]}]
            if {[[$inst getMaster] isBlock]} {
                set blocked [expr {$blocked + $area}]
            } else {
                set cells [expr {$cells + $area}]
            }
        }
        set free [expr {[um [expr {$x1 - $x0}]] * $core_h - $blocked}]
        set used [expr {$cells / $free}]
        set figure [format "%.1f%% (%.0f um2 of cells in %.0f um2 of free strip, %.2f um wide)" \
            [expr {100 * $used}] $cells $free [um [expr {$x1 - $x0}]]]
        if {$stage eq "floorplan"} {
            result utilization_$side [expr {$used <= $floorplan(utilization)}] "$figure, at most [expr {100 * $floorplan(utilization)}]%"
        } else {
            puts "INFO utilization_$side: $figure after placement"
        }
    }
    puts [format "INFO outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_w $core_h [um [$die dx]] [um [$die dy]]]

    # Pin groups of the west edge, lane by lane from the south
    set floorplan(pins_west) {}
    for {set lane 0} {$lane < $floorplan(lanes)} {incr lane} {
        foreach group $floorplan(lane_pins) {
            lappend floorplan(pins_west) nfa${lane}_$group
        }
    }
}

# Keep-outs: no row and no cell within the halo of a macro, and a blockage over it
proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set blockages [lmap blockage [$block getBlockages] {corners [$blockage getBBox]}]
foreach inst $macros {
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    set zone [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]
    set intruders 0
    foreach row [$block getRows] {
        if {[overlaps $zone [corners [$row getBBox]]]} {
            incr intruders
        }
    }
    foreach cell [$block getInsts] {
        if {![[$cell getMaster] isBlock] && [$cell isPlaced] && [overlaps $zone [corners [$cell getBBox]]]} {
            incr intruders
        }
    }
    set covered 0
    foreach blockage $blockages {
        lassign $blockage bx0 by0 bx1 by1
        if {$bx0 <= $x0 - $halo && $by0 <= $y0 - $halo && $bx1 >= $x1 + $halo && $by1 >= $y1 + $halo} {
            set covered 1
        }
    }
    result keepout_[$inst getName] [expr {$intruders == 0 && $covered}] \
        "$intruders rows or cells inside the $floorplan(halo) um halo, blockage present: $covered"
}

# Pins: side, layer and order
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die $::die
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}
proc pin_layer {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [[$box getTechLayer] getName]
        }
    }
    return ""
}
set grouped {}
foreach side {west east south north} {
    if {![info exists floorplan(pins_$side)]} {
        continue
    }
    set layer [expr {$side in {west east} ? $floorplan(pin_layer_h) : $floorplan(pin_layer_v)}]
    set direction [expr {$side in {west east} ? "HORIZONTAL" : "VERTICAL"}]
    set wanted {}
    foreach group $floorplan(pins_$side) {
        set bits {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$name eq $group || [string match "$group\\\[*\\\]" $name]} {
                lappend bits $name
            }
        }
        lappend wanted {*}[lsort -dictionary $bits]
    }
    set placed {}
    set wrong {}
    foreach name $wanted {
        set bterm [$block findBTerm $name]
        dict set grouped $name 1
        set box [$bterm getBBox]
        lappend placed [list $name [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]]
        set pin_layer [pin_layer $bterm]
        if {[pin_side $bterm] ne $side || $pin_layer ne $layer || [[$tech findLayer $pin_layer] getDirection] ne $direction} {
            lappend wrong "$name ([pin_side $bterm], $pin_layer)"
        }
    }
    set order [lmap pin [lsort -integer -index 1 $placed] {lindex $pin 0}]
    result pins_$side [expr {![llength $wrong] && $order eq $wanted}] \
        "[llength $wanted] pins on $layer, in order: [expr {$order eq $wanted}], misplaced: [lrange $wrong 0 4]"
}
set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $grouped [$bterm getName]]} {
        lappend loose [$bterm getName]
    }
}
result pins_listed [expr {![llength $loose]}] "signal pins outside the settings' groups: [lrange $loose 0 9]"

# Each lane's pins lie beside its own tile
if {[info exists floorplan(tile)]} {
    foreach tile $tiles {
        lassign $tile lane inst
        set box [$inst getBBox]
        set outside {}
        set count 0
        foreach bterm [$block getBTerms] {
            if {![string match "nfa${lane}_*" [$bterm getName]]} {
                continue
            }
            incr count
            set pin [$bterm getBBox]
            if {[$pin yMin] < [$box yMin] || [$pin yMax] > [$box yMax]} {
                lappend outside [$bterm getName]
            }
        }
        result pins_lane$lane [expr {$count > 0 && ![llength $outside]}] \
            [format "%d pins of lane %d beside [$inst getName] (%.2f to %.2f um), outside: %s" \
                $count $lane [um [$box yMin]] [um [$box yMax]] [lrange $outside 0 4]]
    }
}

# Routing layers against the locked limits
set top [lindex [split $route(signal_layers) -] 1]
set top_level [[$tech findLayer $top] getRoutingLevel]
set limit_level [[$tech findLayer $limit_top] getRoutingLevel]
result routing_layers [expr {$top_level <= $limit_level && [lindex [split $route(clock_layers) -] 1] eq $top}] \
    "signals $route(signal_layers), clocks $route(clock_layers), limit $limit_top"
set high {}
foreach bterm [$block getBTerms] {
    set layer [pin_layer $bterm]
    if {$layer eq ""} {
        continue
    }
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $limit_supply} {
            lappend high "[$bterm getName] on $layer"
        }
    } elseif {$level > $limit_level} {
        lappend high "[$bterm getName] on $layer"
    }
}
result pin_layers [expr {![llength $high]}] "supply pins on $limit_supply, signal pins up to $limit_top: [lrange $high 0 4]"

# Supply pins on the top supply layer, once the grid is built
if {$stage eq "placed"} {
    foreach net {VDD VSS} {
        set bterm [$block findBTerm $net]
        set layer [expr {$bterm eq "NULL" ? "none" : [pin_layer $bterm]}]
        result supply_$net [expr {$layer eq $limit_supply}] "pin on $layer"
    }

    # Layers above the signal limit carry the supply mesh, and only it
    set supply_level [[$tech findLayer $limit_supply] getRoutingLevel]
    if {$supply_level > $limit_level} {
        set mesh {}
        for {set level [expr {$limit_level + 1}]} {$level <= $supply_level} {incr level} {
            lappend mesh [[$tech findRoutingLayer $level] getName]
        }
        foreach net {VDD VSS} {
            set layers {}
            foreach swire [[$block findNet $net] getSWires] {
                foreach wire [$swire getWires] {
                    if {![$wire isVia]} {
                        dict set layers [[$wire getTechLayer] getName] 1
                    }
                }
            }
            set missing [lmap layer $mesh {expr {[dict exists $layers $layer] ? [continue] : $layer}}]
            result mesh_$net [expr {![llength $missing]}] "straps on [lsort [dict keys $layers]], missing on the mesh layers: $missing"
        }
    }
}

# Unit groups: the vector flops of each group of units lie on the side of
# the context macro that holds them
if {$stage eq "placed" && [info exists floorplan(unit_flops)]} {
    set sums {}
    foreach inst [$block getInsts] {
        if {[regexp $floorplan(unit_flops) [$inst getName] -> unit]} {
            set group [expr {$unit / $floorplan(group_units)}]
            set box [$inst getBBox]
            dict lappend sums $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
    result unit_groups [expr {[dict size $sums] > 0}] "[dict size $sums] groups of units found"
    foreach k {0 1 2 3} {
        if {![dict exists $sums $k]} {
            puts "INFO unit_group_$k: no units, as with UNITS below [expr {($k + 1) * $floorplan(group_units)}]"
            continue
        }
        set points [dict get $sums $k]
        set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        lassign $floorplan(context_$k) row side orientation
        set x_ok [expr {$side eq "west" ? $cx < $middle_x : $cx > $middle_x}]
        set y_ok [expr {$row eq "south" ? $cy < $middle_y : $cy > $middle_y}]
        result unit_group_$k [expr {$x_ok && $y_ok}] \
            [format "%d vector flops centred at (%.1f, %.1f) um, beside the %s %s macro" [llength $points] [um $cx] [um $cy] $row $side]
    }
}

# Scan chains, traced from each scan input through buffers and blocks to
# its output
proc next_loads {net} {
    global scan
    set found {}
    set todo [list $net]
    set seen {}
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [regexp "^$scan(in)\\\[(\\d+)\\\]\$" $pin -> index]} {
                lappend found [list block $inst $index]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend todo $out
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
    }
    return $found
}

# The clock port behind a flop, through buffers, inverters and clock gates
proc clock_source {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32 && $iterm ne "NULL"} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
    }
    return none
}

if {$stage eq "placed"} {
    if {[info exists scan(clock_chains)]} {
        set clock_chains $scan(clock_chains)
    } else {
        set clock_chains [list clk [lsearch -all [lrepeat $scan(chains) x] x]]
    }
    set blocks [expr {[info exists scan(blocks)] ? $scan(blocks) : {}}]
    set block_clock [lindex $clock_chains 0]
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr flops
        }
    }
    set visited {}
    set lengths {}
    dict for {clock indexes} $clock_chains {
        foreach k $indexes {
            set bterm [$block findBTerm "$scan(in)\[$k\]"]
            set problem ""
            set length 0
            set last ""
            set crossed {}
            set clocks {}
            set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
            set wanted_blocks [expr {$clock eq $block_clock ? [lmap name $blocks {set name "$name\[$k\]"}] : {}}]
            while {$net ne "NULL" && $problem eq ""} {
                set loads [next_loads $net]
                set flop_loads [lsearch -all -inline -index 0 $loads flop]
                set block_loads [lsearch -all -inline -index 0 $loads block]
                set port_loads [lsearch -all -inline -index 0 $loads port]
                if {[llength $flop_loads] + [llength $block_loads] > 1} {
                    set problem "[llength $flop_loads] scan inputs and [llength $block_loads] block inputs after [expr {$last eq "" ? "the input" : [$last getName]}]"
                } elseif {[llength $flop_loads] == 1} {
                    if {[llength $crossed] < [llength $wanted_blocks]} {
                        set problem "a flop of the level ahead of the blocks"
                        break
                    }
                    set last [lindex $flop_loads 0 1]
                    if {[dict exists $visited [$last getName]]} {
                        set problem "[$last getName] twice"
                        break
                    }
                    dict set visited [$last getName] 1
                    dict incr clocks [clock_source $last]
                    incr length
                    set net [[$last findITerm QN] getNet]
                } elseif {[llength $block_loads] == 1} {
                    lassign [lindex $block_loads 0] kind inst index
                    lappend crossed "[$inst getName]\[$index\]"
                    set last ""
                    set net [[$inst findITerm "$scan(out)\[$index\]"] getNet]
                } elseif {[lsearch -exact -index 1 $port_loads "$scan(out)\[$k\]"] >= 0} {
                    break
                } else {
                    set problem "no scan input and ports {$port_loads} after [expr {$last eq "" ? "the input" : [$last getName]}]"
                }
            }
            if {$net eq "NULL" && $problem eq ""} {
                set problem "open net after $length flops"
            }
            if {$last ne "" && [string match $scan(sync_first) [$last getName]]} {
                set problem "ends on a synchronizer's first stage"
            }
            if {[dict size $clocks] && [dict keys $clocks] ne $clock} {
                set problem "flops on the clocks $clocks, wanted $clock alone"
            }
            if {$crossed ne $wanted_blocks} {
                set problem "passes {$crossed}, wanted {$wanted_blocks}"
            }
            lappend lengths $length
            set through [expr {[llength $crossed] ? " after [join $crossed {, }]" : ""}]
            result scan_chain_$k [expr {$problem eq "" && $length > 0}] "$length flops on $clock$through $problem"
        }
    }
    result scan_cover [expr {[dict size $visited] == $flops}] "[dict size $visited] of $flops scan flops on the $scan(chains) chains, lengths $lengths"
}

puts "check: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
