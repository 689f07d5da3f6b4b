# Clock figures of a routed level

set design $::env(FLOW_DESIGN)
set corner $::env(FLOW_CORNER)
set mode   $::env(CLOCK_MODE)
set layout $::env(CLOCK_LAYOUT)
set report $::env(CLOCK_REPORT)
set spef   $::env(CLOCK_SPEF)
set label  "$design $corner $mode"
puts "check: clock figures of $label from $layout"

# Give the verdict and end the session
proc verdict {result text} {
    puts "$result clock-figures: $::label, $text"
    file delete $::report.new
    exit [expr {$result eq "PASS" ? 0 : 1}]
}

# Check the inputs before any is read
source flow/$design.cfg.tcl
set inputs [list $layout constraints/$design.sdc]
foreach macro $flow(macros) {
    lappend inputs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
set blocks {}
if {[info exists flow(blocks)]} {
    set blocks $flow(blocks)
    foreach block $blocks {
        lappend inputs $flow(block_views)/${block}_$corner.lib
    }
}
foreach file $inputs {
    if {![file exists $file]} {
        verdict FAIL "$file is missing"
    }
}

source flow/load.tcl
read_db $layout

# Stop on a layout without wires, whose parasitics would be estimates
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    verdict FAIL "$layout has no routed wires"
}

# Read the mode's constraints with the tree built and no port driving cell,
# as the timing views are written, so that the chip adds its own driver
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set ::sdc_no_driving_cell 1
read_sdc constraints/$design.sdc

# Extract the final layout's wires and give them to the timer
file mkdir [file dirname $spef]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
puts "check: $label, wires extracted into $spef"

# Read the rising edge of a clock at a pin, midway between early and late
# The derates are symmetric, so the midpoint is the arrival without them.
proc rise_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        return ""
    }
    set times [lindex [split [string range $text [expr {$at + [string length $head]}] end]] 0]
    lassign [split $times :] early late
    foreach time [list $early $late] {
        if {![string is double -strict $time] || !($time > -1e6 && $time < 1e6)} {
            verdict FAIL "the arrival of [get_name $clock] at [get_full_name $pin] cannot be read ($times)"
        }
    }
    return [expr {($early + $late) / 2.0}]
}

# Write each figure to the log and to the report
set figures [open $report.new w]
proc figure {clock name value} {
    set line [format "clock-figure %s %s %s %s %s %.1f" $::design $::corner $::mode $clock $name $value]
    puts $line
    puts $::figures $line
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Find the clock port and the level's own registers of each clock
# Macros and hardened blocks are sinks of the tree but not registers of
# this level, so they are taken by master name further below.
set clocks [all_clocks]
if {![llength $clocks]} {
    verdict FAIL "the constraints define no clock"
}
set others [concat $flow(macros) $blocks]
set origins {}
set register_means {}
foreach clock $clocks {
    set name [get_name $clock]
    set port [get_ports -quiet $name]
    if {![llength $port] || [get_full_name [get_property $clock sources]] ne $name} {
        verdict FAIL "clock $name has no port of its own name"
    }
    set origin [rise_arrival $port $clock]
    if {$origin eq ""} {
        verdict FAIL "clock $name does not reach its port"
    }
    dict set origins $name $origin
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $others} {
            lappend sinks $pin
        }
    }
    if {![llength $sinks]} {
        verdict FAIL "clock $name has no register sinks"
    }
    set arrivals {}
    foreach pin $sinks {
        set arrival [rise_arrival $pin $clock]
        if {$arrival eq ""} {
            verdict FAIL "clock $name has no arrival at [get_full_name $pin]"
        }
        lappend arrivals [expr {$arrival - $origin}]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    dict set register_means $name [mean $arrivals]
    puts "check: $label, $name reaches [llength $sinks] registers"
    figure $name insertion_min $low
    figure $name insertion_mean [dict get $register_means $name]
    figure $name insertion_max $high
    figure $name skew [expr {$high - $low}]
}

# Find the clock pins of each macro and block master, and the clock that
# reaches each pin
proc master_pins {master} {
    set cells [get_cells -quiet -filter "ref_name == $master" *]
    if {![llength $cells]} {
        verdict FAIL "the layout holds no $master"
    }
    set found {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
            foreach clock $::clocks {
                set name [get_name $clock]
                set arrival [rise_arrival $pin $clock]
                if {$arrival ne ""} {
                    lappend found [list $name $pin [expr {$arrival - [dict get $::origins $name]}]]
                }
            }
        }
    }
    if {![llength $found]} {
        verdict FAIL "no clock reaches the clock pins of the [llength $cells] $master instances"
    }
    puts "check: $::label, $master: [llength $cells] instances, [llength $found] clock pins reached"
    return $found
}

# Measure each SRAM's clock against the mean of its clock's registers
# A negative offset is a lead, in which the macro is clocked first.
foreach master $flow(macros) {
    set offsets {}
    foreach entry [master_pins $master] {
        lassign $entry name pin arrival
        dict lappend offsets $name [expr {$arrival - [dict get $register_means $name]}]
    }
    dict for {name values} $offsets {
        figure $name $master.offset_min [tcl::mathfunc::min {*}$values]
        figure $name $master.offset_max [tcl::mathfunc::max {*}$values]
    }
}

# Measure the arrival at each hardened block's clock pins, to which the
# block's own insertion delay adds
foreach master $blocks {
    set arrivals {}
    foreach entry [master_pins $master] {
        lassign $entry name pin arrival
        dict lappend arrivals $name $arrival
    }
    dict for {name values} $arrivals {
        figure $name $master.arrival_min [tcl::mathfunc::min {*}$values]
        figure $name $master.arrival_mean [mean $values]
        figure $name $master.arrival_max [tcl::mathfunc::max {*}$values]
    }
}

close $figures
file rename -force $report.new $report
verdict PASS "figures written to $report"
