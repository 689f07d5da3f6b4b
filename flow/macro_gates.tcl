# SRAM clock gates of a stepping that gates each SRAM's clock by its enable
#
# Sourced by the clock-tree step and by the check of a final layout, where
# the settings name a macro clock gate in cts(macro_gate).

# The clock pin of an SRAM instance
proc macro_gates_clock_pin {inst} {
    set iterm [$inst findITerm $::cts(macro_clock_pin)]
    if {$iterm eq "NULL"} {
        error "gates: [$inst getName] has no pin $::cts(macro_clock_pin)"
    }
    return $iterm
}

# Find every SRAM of the design and the pin that hangs it on the tree: the
# clock pin of its gate, or its own where the settings list its master as
# ungated. Returns a list of {sram_pin hung_pin gate}, with gate empty for
# an ungated SRAM.
# Each gated SRAM's clock pin must be driven by a gate of the named master,
# on a net that reaches that pin alone. Before the tree is built (built 0)
# the gate's clock pin must be on the clock net; once it is built, on a net
# of its own that the tree drives, never the clock port's net, and no SRAM
# pin may be on a tree net. Any other SRAM stops the caller.
proc macro_gates_find {block clock_net masters gate_master ungated built} {
    set found {}
    set faults {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $masters} {
            continue
        }
        set name [$inst getName]
        set sink [macro_gates_clock_pin $inst]
        set net [$sink getNet]
        if {$net eq "NULL"} {
            lappend faults "$name: its clock pin is on no net"
            continue
        }
        if {$master in $ungated} {
            if {!$built && $net ne $clock_net} {
                lappend faults "$name: ungated, but its clock pin is on [$net getName], not on clk"
                continue
            }
            lappend found [list $sink $sink {}]
            continue
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $sink && [$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1 || [$net getBTerms] ne {}} {
            lappend faults "$name: its clock net [$net getName] has [llength $drivers] cell drivers and [llength [$net getBTerms]] ports, where one gate was due"
            continue
        }
        set gate [[lindex $drivers 0] getInst]
        if {[[$gate getMaster] getName] ne $gate_master} {
            lappend faults "$name: its clock pin is driven by [$gate getName], a [[$gate getMaster] getName], not by a $gate_master"
            continue
        }
        if {[llength [$net getITerms]] != 2} {
            lappend faults "$name: its gate [$gate getName] drives [expr {[llength [$net getITerms]] - 1}] pins, where the SRAM alone was due"
            continue
        }
        set hung [$gate findITerm CLK]
        set gate_net [$hung getNet]
        if {$gate_net eq "NULL"} {
            lappend faults "$name: the clock pin of its gate [$gate getName] is on no net"
            continue
        }
        if {!$built && $gate_net ne $clock_net} {
            lappend faults "$name: its gate [$gate getName] is clocked from [$gate_net getName], not from clk"
            continue
        }
        if {$built && $gate_net eq $clock_net} {
            lappend faults "$name: its gate [$gate getName] is still on the clock port's net"
            continue
        }
        lappend found [list $sink $hung $gate]
    }
    if {$built} {
        # No SRAM clock pin may sit on a net that a tree buffer drives,
        # beside registers, which would bypass its gate
        foreach entry $found {
            lassign $entry sink hung gate
            if {$gate eq ""} {
                continue
            }
            foreach iterm [[$sink getNet] getITerms] {
                if {$iterm ne $sink && [[$iterm getInst] getName] ne [$gate getName]} {
                    lappend faults "[[$sink getInst] getName]: its clock net also reaches [[$iterm getInst] getName]"
                }
            }
        }
    }
    if {[llength $faults]} {
        foreach fault $faults {
            puts "FAIL gates: $fault"
        }
        error "gates: [llength $faults] SRAMs are not behind their gates"
    }
    foreach entry $found {
        lassign $entry sink hung gate
        if {$gate ne ""} {
            puts "gates: [[$sink getInst] getName] is behind its gate [$gate getName]"
        } else {
            puts "gates: [[$sink getInst] getName] is ungated, as the settings list its master"
        }
    }
    return $found
}

# Move a gate beside its SRAM's clock pin, for the placer to legalize
proc macro_gates_place {gate sink} {
    global dbu
    lassign [beside_pin $sink] x y
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
}
