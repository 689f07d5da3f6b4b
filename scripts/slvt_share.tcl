# SLVT share of a layout

lassign $argv path limit
if {$path eq "" || $limit eq ""} {
    puts "slvt-share: FAIL, usage: tclsh scripts/slvt_share.tcl FILE LIMIT_PCT"
    exit 1
}
if {![file readable $path]} {
    puts "slvt-share: FAIL, $path is missing"
    exit 1
}

# Taps, fill and decap cells hold no logic and are not counted
set physical {TAPCELL_* FILLER* DECAP*}

# Collect the master of every instance
set masters {}
set stream [open $path]
if {[string match *.def $path]} {
    puts "slvt: reading the components of $path"
    set inside 0
    set declared -1
    while {[gets $stream line] >= 0} {
        if {[regexp {^COMPONENTS (\d+)} $line -> declared]} {
            set inside 1
        } elseif {[regexp {^END COMPONENTS} $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
            lappend masters $master
        }
    }
    if {$declared != [llength $masters]} {
        puts "slvt-share: FAIL, $path declares $declared components and lists [llength $masters]"
        exit 1
    }
} else {
    puts "slvt: reading the instances of $path"
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(\w+_ASAP7_75t_[A-Z]+)\s+\S} $line -> master]} {
            lappend masters $master
        }
    }
}
close $stream

# Count standard cells by flavor, which leaves out macros and hardened blocks
set total 0
set slvt 0
set skipped 0
dict set flavors L 0
foreach master $masters {
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor]} {
        continue
    }
    set logic 1
    foreach pattern $physical {
        if {[string match $pattern $master]} {
            set logic 0
        }
    }
    if {!$logic} {
        incr skipped
        continue
    }
    incr total
    dict incr flavors $flavor
    if {$flavor eq "SL"} {
        incr slvt
    }
}
if {$total == 0} {
    puts "slvt-share: FAIL, no standard cells in $path"
    exit 1
}
dict for {flavor count} $flavors {
    puts [format "slvt: %-3s %7d cells" $flavor $count]
}
puts "slvt: $skipped taps, fill and decap cells left out"

# Judge the share
set share [expr {100.0 * $slvt / $total}]
if {$share > $limit} {
    puts [format "slvt-share: FAIL, %d of %d cells SLVT (%.2f%%, limit %s%%)" $slvt $total $share $limit]
    exit 1
}
puts [format "slvt-share: PASS, %d of %d cells SLVT (%.2f%%, limit %s%%)" $slvt $total $share $limit]
