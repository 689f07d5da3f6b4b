# Common start of every layout stage

set design   $::env(FLOW_DESIGN)
set build    $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef
source flow/$design.cfg.tcl

# A stepping's own settings, read after the base's
if {[info exists ::env(FLOW_STEPPING)] && $::env(FLOW_STEPPING) ne ""} {
    source flow/${design}_$::env(FLOW_STEPPING).cfg.tcl
}

# A view of another corner is written in a session of its own
if {[info exists ::env(FLOW_CORNER)] && $::env(FLOW_CORNER) ne ""} {
    set flow(corner) $::env(FLOW_CORNER)
}

# Pin the thread count
set_thread_count $::env(FLOW_THREADS)

# Read the timing libraries of one corner
proc flow_read_libraries {tag args} {
    global flow lib_dir
    foreach vt $flow(vts) {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib*]] {
            if {![string match *FAKE* $lib]} {
                read_liberty {*}$args $lib
            }
        }
    }
    foreach macro $flow(macros) {
        read_liberty {*}$args $lib_dir/$macro.lib
    }
}

# Load the slow corner alone, or every corner of flow(corners) where the
# stage sets flow_multi_corner. The macros have one view, read into each.
if {[info exists ::flow_multi_corner] && $::flow_multi_corner} {
    define_corners {*}$flow(corners)
    foreach corner $flow(corners) {
        flow_read_libraries $corner -corner $corner
    }
} else {
    flow_read_libraries $flow(corner)
}

# Hardened blocks by their timing views, one a corner
if {[info exists flow(blocks)]} {
    foreach block $flow(blocks) {
        if {[info exists ::flow_multi_corner] && $::flow_multi_corner} {
            foreach corner $flow(corners) {
                read_liberty -corner $corner $flow(block_views)/${block}_$corner.lib
            }
        } else {
            read_liberty $flow(block_views)/${block}_$flow(corner).lib
        }
    }
}

# Optional hook of the layout tool in use
proc flow_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        puts "flow: hook $name"
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

# Stage checkpoints
proc flow_save {stage {def 0}} {
    write_db $::build/$stage.odb
    if {$def} {
        write_def $::build/$stage.def
    }
    puts "flow: saved $stage"
}

# Constraints of the functional mode, with scan_en left free
proc flow_constraints {} {
    set ::SIGNOFF_MODE func
    set ::sdc_scan_free 1
    read_sdc constraints/$::design.sdc
    source $::platform/setRC.tcl

    # A stage that times both corners at once counts the port budgets from
    # one reference register, chosen over both, while sign-off times each
    # corner alone against a register of its own, which at FF may see the
    # clock earlier. Where the settings give a guard, such a stage repairs
    # the hold of input paths against a minimum input delay that much below
    # the constraints' 0, which sign-off and the views never see.
    if {[info exists ::flow(input_hold_guard)] && [info exists ::flow_multi_corner] && $::flow_multi_corner} {
        set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::flow(input_hold_guard)}] [all_inputs -no_clocks]
        puts "flow: input hold repaired with a guard of $::flow(input_hold_guard) ps"
    }
}

# Stop on an unconstrained endpoint, port or clock pin, or a loop
proc flow_check_constraints {stage} {
    file mkdir $::build/reports
    set file $::build/reports/${stage}_check_setup.txt
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops > $file
    set report [open $file]
    set gaps [string trim [read $report]]
    close $report

    # Drop the layout tool's notes that report no gap, as it lists them
    if {[info exists ::env(FLOW_SETUP_NOTES)]} {
        foreach code $::env(FLOW_SETUP_NOTES) {
            set gaps [join [lsearch -all -inline -not [split $gaps \n] "*$code*"] \n]
        }
    }

    # Drop the input ports that drive nothing, and a heading left with no
    # names under it. The layout tool lists such ports as endpoints once
    # their input delay has a reference pin.
    set idle {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
            lappend idle [$bterm getName]
        }
    }
    set kept {}
    foreach line [split $gaps \n] {
        if {[string trim $line] ni $idle} {
            lappend kept $line
        }
    }
    set lines {}
    foreach line $kept next [lrange $kept 1 end] {
        if {![string match "*unconstrained endpoints*" $line] || [string match " *" $next]} {
            lappend lines $line
        }
    }
    set gaps [string trim [join $lines \n]]
    if {$gaps ne ""} {
        puts $gaps
        error "$stage: the constraints leave gaps, see $file"
    }
}

# The cells between an output port and the registers, blocks and input
# ports behind it
proc flow_port_cone {port} {
    set cone {}
    set todo [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[dict exists $cone [$inst getName]] || [$master isSequential] || [$master isBlock]} {
                continue
            }
            dict set cone [$inst getName] $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend todo [$input getNet]
                }
            }
        }
    }
    return [dict values $cone]
}

# Stop on a cell or macro whose supply pin is on no net
proc flow_check_supplies {stage} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "$stage: [llength $open] supply pins on no net, such as [lrange $open 0 4]"
    }
}
