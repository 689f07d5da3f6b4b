# Scan chain stitching by location

source flow/load.tcl
read_db $build/5_1_gplace.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back through gates and buffers to its port
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Collect the scan flops with their places, by clock
# A level without clock_chains has one clock, clk, on every chain.
if {[info exists scan(clock_chains)]} {
    set clock_chains $scan(clock_chains)
} else {
    set clock_chains [list clk [lsearch -all [lrepeat $scan(chains) x] x]]
}
set flops {}
set roots {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set root [clock_root [$inst findITerm CLK]]
    dict lappend flops $root [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    dict incr roots $root
}
puts "scan: [tcl::mathop::+ {*}[dict values $roots]] scan flops, clocks: $roots"
foreach root [dict keys $roots] {
    if {![dict exists $clock_chains $root]} {
        error "scan: flops on $root, which has no chain"
    }
}

# Cut each clock's flops into one column a chain, west to east
# In a tile each chain runs from its scan_in pin on the south edge to its
# scan_out pin on the north edge, snaking across its column in bands of
# two rows. At the top a chain that passes the tiles takes the level's own
# flops after the last tile, so that the first tile's scan inputs stay on
# the ports as the RTL has them. It enters the level at the last tile's
# north edge and runs south to its scan_out pin, snaking across its column
# in bands as a tile's chain does. A chain without tiles goes north through
# the west half of its column and back south through the east half, since
# both its pins are on the south edge.
set band [expr {2 * 0.27}]
if {[info exists scan(band)]} {
    set band $scan(band)
}
set order snake
if {[info exists scan(order)]} {
    set order $scan(order)
}
set blocks {}
if {[info exists scan(blocks)]} {
    set blocks $scan(blocks)
}
set block_clock [lindex $clock_chains 0]
dict for {root indexes} $clock_chains {
    set chain_order $order
    if {$order eq "return" && [llength $blocks] && $root eq $block_clock} {
        set chain_order south
    }
    set by_x [lsort -real -index 1 [expr {[dict exists $flops $root] ? [dict get $flops $root] : {}}]]
    set total [llength $by_x]
    set chains [llength $indexes]
    for {set n 0} {$n < $chains} {incr n} {
        set k [lindex $indexes $n]
        set first [expr {$n * $total / $chains}]
        set last [expr {($n + 1) * $total / $chains - 1}]
        set column [lrange $by_x $first $last]
        set ordered {}
        set half [expr {[llength $column] / 2}]
        set index 0
        foreach flop $column {
            lassign $flop inst x y
            if {$chain_order eq "snake"} {
                set row [expr {int(floor($y / $band))}]
                set key [expr {$row % 2 ? -$x : $x}]
            } elseif {$chain_order eq "south"} {
                set row [expr {int(floor(-$y / $band))}]
                set key [expr {$row % 2 ? -$x : $x}]
            } else {
                set row [expr {$index < $half ? 0 : 1}]
                set key [expr {$row ? -$y : $y}]
            }
            lappend ordered [list $inst $row $key]
            incr index
        }
        set ordered [lsort -real -index 2 $ordered]
        set ordered [lsort -integer -index 1 $ordered]
        set chain [lmap flop $ordered {lindex $flop 0}]

        # End no chain on a synchronizer's first stage
        set last [lindex $chain end]
        if {[llength $chain] > 1 && [string match $scan(sync_first) [$last getName]]} {
            set chain [linsert [lreplace $chain end end] end-1 $last]
        }

        # End each chain on a flop that reset loads, so that scan_out is
        # known in functional mode once reset is over
        if {[info exists scan(known_last)]} {
            set index [llength $chain]
            while {[incr index -1] >= 0} {
                set flop [lindex $chain $index]
                if {[string match $scan(known_last) [$flop getName]]
                    && ![string match $scan(sync_first) [$flop getName]]} {
                    break
                }
            }
            if {$index < 0} {
                error "scan: chain $k has no flop that matches $scan(known_last)"
            }
            set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
        }
        set chain_flops($k) $chain
        set chain_clock($k) $root
    }
}

# The scan pin's net, past a port buffer if there is one
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# The pin that the scan output must drive: the port itself, or the input
# of its port buffer. Its present driver is the tie cell of the RTL.
proc output_sink {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                return [$inst findITerm A]
            }
        }
    }
    return $bterm
}

# Release the tie cell that held the scan outputs low, once it drives
# nothing else
proc release_tie {net} {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    incr loads [llength [$net getBTerms]]
    if {$loads == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# Stitch
# A chain of the blocks' clock passes chain k of each block in turn, and
# then the level's own flops.
for {set k 0} {$k < $scan(chains)} {incr k} {
    set chain $chain_flops($k)
    set previous [port_net "$scan(in)\[$k\]"]
    set passed {}
    if {$chain_clock($k) eq $block_clock} {
        foreach name $blocks {
            set tile [$block findInst $name]
            set tile_in [$tile findITerm "$scan(in)\[$k\]"]
            set tile_out [$tile findITerm "$scan(out)\[$k\]"]
            if {[$tile_in getNet] ne $previous} {
                $tile_in disconnect
                $tile_in connect $previous
            }
            set previous [$tile_out getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block ${name}_scan_out_$k]
                $tile_out connect $previous
            }
            lappend passed $name
        }
    }
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set sink [output_sink "$scan(out)\[$k\]"]
    set old [$sink getNet]
    if {$old ne $previous} {
        $sink disconnect
        $sink connect $previous
        release_tie $old
    }
    if {[llength $chain]} {
        set span "from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    } else {
        set span "with no flops of its own"
    }
    set through [expr {[llength $passed] ? " after [join $passed {, }]" : ""}]
    puts "scan: chain $k on $chain_clock($k) has [llength $chain] flops$through, $span"
}

flow_hook scan_stitch
flow_save 5_2_stitch 1
