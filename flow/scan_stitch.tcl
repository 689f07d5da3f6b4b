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

# Collect the scan flops with their places
set flops {}
set roots {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    dict incr roots [clock_root [$inst findITerm CLK]]
}
puts "scan: [llength $flops] scan flops, clocks: $roots"
if {[dict size $roots] != 1 || [dict keys $roots] ne "clk"} {
    error "scan: the tile's flops must all be clocked by clk"
}

# Cut the array into one column of flops a chain, west to east
# Each chain runs from its scan_in pin on the south edge to its scan_out
# pin on the north edge, snaking across its column in bands of two rows.
set chains $scan(chains)
set band [expr {2 * 0.27}]
set by_x [lsort -real -index 1 $flops]
set total [llength $by_x]
set chain_flops {}
for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $total / $chains}]
    set last [expr {($k + 1) * $total / $chains - 1}]
    set column [lrange $by_x $first $last]
    set ordered {}
    foreach flop $column {
        lassign $flop inst x y
        set row [expr {int(floor($y / $band))}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend ordered [list $inst $row $key]
    }
    set ordered [lsort -real -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set chain [lmap flop $ordered {lindex $flop 0}]

    # End no chain on a synchronizer's first stage
    set last [lindex $chain end]
    if {[string match $scan(sync_first) [$last getName]]} {
        set chain [linsert [lreplace $chain end end] end-1 $last]
    }
    lappend chain_flops $chain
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
for {set k 0} {$k < $chains} {incr k} {
    set chain [lindex $chain_flops $k]
    set previous [port_net "$scan(in)\[$k\]"]
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set sink [output_sink "$scan(out)\[$k\]"]
    set old [$sink getNet]
    $sink disconnect
    $sink connect $previous
    release_tie $old
    puts "scan: chain $k has [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

flow_hook scan_stitch
flow_save 5_2_stitch 1
