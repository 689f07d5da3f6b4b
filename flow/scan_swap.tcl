# Scan flop swap

source flow/load.tcl
read_db $build/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm $scan(enable)] getNet]

# Pair each plain flop with its scan twin, in every threshold flavour
set twins {}
foreach {plain scan_flop} $scan(swap) {
    foreach vt $flow(vts) {
        set from [$db findMaster ${plain}_ASAP7_75t_$vt]
        set to [$db findMaster ${scan_flop}_ASAP7_75t_$vt]
        if {$from ne "NULL" && $to ne "NULL"} {
            dict set twins [$from getName] $to
        }
    }
}

# Flops that stay off the chains, such as the reset synchronizers, whose
# asynchronous reset no scan flop has
set no_scan {}
if {[info exists scan(no_scan)]} {
    set no_scan $scan(no_scan)
}
proc stays_plain {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Replace each flop by its twin under the same name
# The database cannot swap masters with different pin lists, so each flop
# is rebuilt and its nets are joined again. SE goes to scan_en now. SI
# takes the flop's own QN until the chains are stitched after global
# placement, so that no pin is open and every endpoint stays timed.
set swapped 0
set kept 0
set plain_left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[stays_plain $name $no_scan]} {
        incr kept
        continue
    }
    if {![dict exists $twins $name]} {
        if {![string match SDFH* $name] && ![string match ICG* $name]} {
            lappend plain_left "[$inst getName] ($name)"
        }
        continue
    }
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [dict get $twins $name] $inst_name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $enable
    set output [[$twin findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${inst_name}_qn]
        [$twin findITerm QN] connect $output
    }
    [$twin findITerm SI] connect $output
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped for scan flops, $kept kept off the chains"

# Every flop must be a scan flop now
if {[llength $plain_left]} {
    error "scan: flops without a scan twin: [lrange $plain_left 0 9]"
}

flow_hook scan
flow_save 4_scan 1
