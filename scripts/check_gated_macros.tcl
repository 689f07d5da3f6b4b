# Check that every SRAM of a routed level is behind its own clock gate
#
# Every SRAM whose master the stepping's settings do not list as ungated
# must take its clock from a gate of the macro clock gate's master, on a net
# that reaches that SRAM alone, and the gate's clock pin must hang on the
# built tree, not on the clock port's net. CHECK_SABOTAGE=1 first wires the
# first gated SRAM's clock pin straight to its gate's clock net, the fault
# that bypasses the gate, for the check's self-test.

set layout $::env(CHECK_LAYOUT)
set design $::env(FLOW_DESIGN)
puts "check: gated SRAMs of $design from $layout"
foreach file [list $layout flow/$design.cfg.tcl] {
    if {![file exists $file]} {
        puts "FAIL gates: $file is missing"
        exit 1
    }
}
source flow/$design.cfg.tcl
if {![info exists ::env(FLOW_STEPPING)] || $::env(FLOW_STEPPING) eq ""} {
    puts "FAIL gates: no stepping is named, and only a stepping gates its SRAMs"
    exit 1
}
source flow/${design}_$::env(FLOW_STEPPING).cfg.tcl
if {![info exists cts(macro_gate)]} {
    puts "FAIL gates: the settings of $::env(FLOW_STEPPING) name no macro clock gate"
    exit 1
}
source flow/macro_gates.tcl
read_db $layout
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

if {[info exists ::env(CHECK_SABOTAGE)] && $::env(CHECK_SABOTAGE)} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $flow(macros) && [[$inst getMaster] getName] ni $cts(ungated_macros)} {
            set sink [macro_gates_clock_pin $inst]
            set gate [[lindex [lmap iterm [[$sink getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
            set tree_net [[$gate findITerm CLK] getNet]
            $sink disconnect
            $sink connect $tree_net
            puts "check: sabotage, [$inst getName] wired straight to [$tree_net getName]"
            break
        }
    }
}

if {[catch {macro_gates_find $block $clock_net $flow(macros) $cts(macro_gate) $cts(ungated_macros) 1} found]} {
    puts "FAIL gates: $found"
    exit 1
}
set gated [llength [lsearch -all -inline -not -index 2 $found {}]]
set total 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $flow(macros)} {
        incr total
    }
}
if {$total == 0 || [llength $found] != $total} {
    puts "FAIL gates: [llength $found] SRAMs judged of $total"
    exit 1
}
puts "PASS gates: $gated of $total SRAMs behind their gates, [expr {$total - $gated}] ungated as the settings list"
