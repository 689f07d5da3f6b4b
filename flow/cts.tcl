# Clock tree

set flow_multi_corner 1
source flow/load.tcl
read_db $build/5_3_place.odb
flow_constraints
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_dont_use $flow(dont_use)

# Price clock wires as the layer they run on
# The platform puts them at 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer $cts(wire_layer)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Read the rising clock edge at a pin, midway between early and late
proc clock_arrival {pin corner} {
    sta::with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Find the registers that launch into each SRAM
# Ports, the SRAMs themselves and hardened blocks are left out, so that the
# mean is that of the flops whose hold the lead protects.
set blocks [expr {[info exists flow(blocks)] ? $flow(blocks) : {}}]

# Where the settings name a macro clock gate, each SRAM is found through the
# gate that drives its clock pin, and the gate's clock pin hangs on the tree
# in the SRAM's place. The step stops on an SRAM that is neither behind its
# gate nor listed as ungated.
if {[info exists cts(macro_gate)]} {
    source flow/macro_gates.tcl
    set sram_pins {}
    set gated 0
    foreach found [macro_gates_find $block $clock_net $flow(macros) $cts(macro_gate) $cts(ungated_macros) 0] {
        lassign $found sink hung gate
        lappend sram_pins [list $hung $sink]
        if {$gate ne ""} {
            incr gated
        }
    }
    puts "cts: $gated of [llength $sram_pins] SRAMs behind their gates"
} else {
    set sram_pins {}
    foreach iterm [$clock_net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in $flow(macros)} {
            lappend sram_pins [list $iterm $iterm]
        }
    }
}

set macros {}
foreach pair $sram_pins {
    lassign $pair iterm sink
    set inst [$sink getInst]
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock == 0"]
    set launch {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_port]} {
            continue
        }
        set cell [get_cells -of_objects $start]
        if {[get_property $cell ref_name] in [concat $flow(macros) $blocks]} {
            continue
        }
        lappend launch {*}[get_pins -of_objects $cell -filter "is_clock"]
    }
    set launch [lsort -unique $launch]
    if {![llength $launch]} {
        error "cts: no register launches into $name"
    }
    lappend macros [list $iterm $launch $sink]
    puts "cts: $name is fed by [llength $launch] registers"
}

# Take the SRAMs off the clock
# The tree then balances the registers alone, and each SRAM joins it
# afterwards at a point chosen for its lead.
foreach macro $macros {
    [lindex $macro 0] disconnect
}
if {[info exists cts(macro_gate)]} {
    puts "cts: [llength $macros] SRAM clock pins and gates taken off clk"
} else {
    puts "cts: [llength $macros] SRAM clock pins taken off clk"
}

# Build the register tree
set cts_options {}
flow_hook cts
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the nets of the register tree, from the root through its buffers
proc tree_nets {root} {
    global cts
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $cts(buffers)} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}
set tree [tree_nets $clock_net]
puts "cts: the register tree has [llength $tree] nets above its gates and registers"

# Place a point just outside the macro's edge nearest to its clock pin
proc beside_pin {iterm} {
    global dbu floorplan
    set pin [$iterm getBBox]
    set box [[$iterm getInst] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set step [expr {round(($floorplan(halo) + 1.0) * $dbu)}]
    set gaps [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
    lassign [lindex [lsort -integer -index 0 $gaps] 0] gap px py
    return [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
}

# Drive a macro clock pin from a tree net through a chain of buffers, the
# last of them beside the pin
proc build_chain {iterm net cells tag} {
    global block dbu
    lassign [beside_pin $iterm] x y
    set chain {}
    set from $net
    set index 0
    foreach cell $cells {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${tag}_$index]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $from
        set from [odb::dbNet_create $block ${tag}_net_$index]
        $from setSigType CLOCK
        [$inst findITerm Y] connect $from
        lappend chain $inst
        incr index
    }
    $iterm connect $from
    return $chain
}

proc remove_chain {iterm chain} {
    $iterm disconnect
    foreach inst $chain {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Measure from a net's driver to a pin, in database units
proc driver_distance {net iterm} {
    set pin [$iterm getBBox]
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            lassign [[$driver getInst] getLocation] x y
            return [expr {abs($x - ([$pin xMin] + [$pin xMax]) / 2) + abs($y - ([$pin yMin] + [$pin yMax]) / 2)}]
        }
    }
    return 0
}

# Start every chain on the root net, driven by the buffer on the clock port
set root [lindex $tree 1]

# Find the lead of an SRAM and the corner that it is judged at, from the
# settings of its own master or else the common ones
proc macro_lead {iterm} {
    global cts
    set master [[[$iterm getInst] getMaster] getName]
    if {[info exists cts(macro_leads)] && [dict exists $cts(macro_leads) $master]} {
        return [dict get $cts(macro_leads) $master]
    }
    return [list $cts(macro_lead) $cts(lead_corner)]
}

# Hang each SRAM on the tree net, through the chain of buffers, that brings
# its clock closest to its lead ahead of the registers that launch into it,
# and keeps the slew at its pin sharp
# The lead is judged at the fast corner, where the SRAMs' hold binds, unless
# the settings of a master name another. Each chain loads the net that it
# hangs on, so later passes settle the others.
proc choose_chains {hooked} {
    global cts tree
    for {set pass 1} {$pass <= $cts(macro_passes)} {incr pass} {
        set settled {}
        foreach entry $hooked {
            lassign $entry iterm launch tag chain sink
            set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
            remove_chain $iterm $chain
            estimate_parasitics -placement
            lassign [macro_lead $iterm] lead corner
            set target [expr {[mean_arrival $launch $corner] - $lead}]
            set candidates {}
            foreach net $tree {
                set driver [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
                if {![llength $driver] || [clock_arrival [lindex $driver 0] $corner] >= $target} {
                    continue
                }
                lappend candidates [list [driver_distance $net $iterm] $net]
            }

            # Try only the nets nearest the pin where the tree is large
            if {[info exists cts(macro_candidates)]} {
                set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$cts(macro_candidates) - 1}]]
            }
            set best {}
            foreach candidate $candidates {
                set net [lindex $candidate 1]
                foreach cells $cts(macro_drives) {
                    set chain [build_chain $iterm $net $cells $tag]
                    estimate_parasitics -placement
                    set error [expr {abs([clock_arrival $pin $corner] - $target)}]
                    if {[get_property $pin slew_max] <= $cts(macro_slew) && (![llength $best] || $error < [lindex $best 0])} {
                        set best [list $error $net $cells]
                    }
                    remove_chain $iterm $chain
                }
            }
            if {![llength $best]} {
                error "cts: no tree net and buffer keep the clock slew at [get_full_name $pin] under $cts(macro_slew) ps"
            }
            lassign $best error net cells
            set chain [build_chain $iterm $net $cells $tag]
            estimate_parasitics -placement
            lappend settled [list $iterm $launch $tag $chain $sink $net $cells]
        }
        set hooked $settled
    }
    return $hooked
}

# Measure the lead of each SRAM at a corner, on the parasitics in force
proc leads {hooked corner} {
    set found {}
    foreach entry $hooked {
        lassign $entry iterm launch tag chain sink
        set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
        lappend found [expr {[mean_arrival $launch $corner] - [clock_arrival $pin $corner]}]
    }
    return $found
}

set hooked {}
foreach macro $macros {
    lassign $macro iterm launch sink
    if {$iterm ne $sink} {
        macro_gates_place [$iterm getInst] $sink
    }
    set tag macro_clkbuf_[llength $hooked]
    lappend hooked [list $iterm $launch $tag [build_chain $iterm $root [lindex $cts(macro_drives) 0] $tag] $sink]
}
set hooked [choose_chains $hooked]

foreach entry $hooked {
    lassign $entry iterm launch tag chain sink net cells
    if {$iterm ne $sink} {
        set through [expr {[llength $cells] ? "through $cells and" : "straight through"}]
        puts "cts: [[$sink getInst] getName] hangs on [$net getName] $through its gate [[$iterm getInst] getName]"
    } else {
        puts "cts: [[$iterm getInst] getName] hangs on [$net getName] through $cells"
    }
}
if {[info exists cts(macro_gate)]} {
    macro_gates_find $block $clock_net $flow(macros) $cts(macro_gate) $cts(ungated_macros) 1
}
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the lead of each SRAM at both corners
set report $build/reports/6_cts_clock.txt
report_clock_skew > $report
report_clock_latency >> $report
set file [open $report a]
foreach corner $flow(corners) {
    set line "cts: leads at $corner [lmap lead [leads $hooked $corner] {format %.1f $lead}] ps"
    puts $line
    puts $file $line
}

# Report where the tree reaches each hardened block, against the mean of
# the level's own registers, for the block's insertion delay to fill
set ::clock_tree_built 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set times {}
        foreach corner $flow(corners) {
            lappend times [format "%s %.1f against %.1f" $corner [clock_arrival $pin $corner] [mean_clock_arrival clk $corner]]
        }
        set line "cts: [get_full_name $pin] at [join $times {, }] ps"
        puts $line
        puts $file $line
    }
}
close $file
report_clock_skew

flow_save 6_cts 1
