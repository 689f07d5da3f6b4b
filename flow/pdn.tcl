# Tile power grid

source flow/load.tcl
read_db $build/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, block pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins $route(supply_layer)
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
    -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing $pdn(m6_spacing) \
    -pitch $pdn(m6_pitch) -offset $pdn(m6_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' supply pins run on M4, under the M5 straps
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [[$inst getMaster] getName]
    }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macros] -voltage_domains CORE \
    -halo [lrepeat 4 $floorplan(halo)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Every supply pin must reach the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Keep cells off the ends of the rails that stop at a macro's halo further
# than pdn(row_end_reach) from the nearest M5 strap of either supply. The
# rails there are fed from one side only, so a cell at such a row end drops
# by its current times the rail's length to the strap. Each such row end is
# blocked from the halo to the nearest strap, across the halo's height,
# except under the row's end cap and taps.
if {[info exists pdn(row_end_reach)] && $pdn(row_end_reach) ne ""} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set straps [dict create VDD {} VSS {}]
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
                    continue
                }
                # Core straps run upright across many rows
                if {[$box yMax] - [$box yMin] > 20 * $dbu} {
                    dict lappend straps $net [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                }
            }
        }
        if {![llength [dict get $straps $net]]} {
            error "pdn: no M5 strap of $net"
        }
    }
    # The nearest strap of a net beyond x, going in direction dir, among
    # those that run beside the rows from y0 to y1; its near edge
    proc nearest_strap {boxes x dir y0 y1} {
        set best {}
        foreach box $boxes {
            lassign $box x0 x1 b0 b1
            if {$b1 <= $y0 || $b0 >= $y1} {
                continue
            }
            set edge [expr {$dir > 0 ? $x0 : $x1}]
            if {($edge - $x) * $dir < 0} {
                continue
            }
            if {$best eq "" || ($edge - $best) * $dir < 0} {
                set best $edge
            }
        }
        return $best
    }
    # The end caps and taps, which stand fixed in their rows
    array set row_cells {}
    foreach row [$block getRows] {
        set row_cells([[$row getBBox] yMin]) {}
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isFixed]} {
            continue
        }
        set cbox [$cell getBBox]
        if {[info exists row_cells([$cbox yMin])]} {
            lappend row_cells([$cbox yMin]) [list [$cbox xMin] [$cbox xMax]]
        }
    }
    set reach [expr {round($pdn(row_end_reach) * $dbu)}]
    set halo [expr {round($floorplan(halo) * $dbu)}]
    set blocked 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
        set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
        foreach dir {1 -1} {
            set end [expr {$dir > 0 ? [$box xMax] + $halo : [$box xMin] - $halo}]
            if {$end <= [$core xMin] || $end >= [$core xMax]} {
                continue
            }
            # Each net's nearest strap; the nearer of the two ends the block,
            # so that the first cell sits on one strap, next to the other
            set edges {}
            foreach net {VDD VSS} {
                set edge [nearest_strap [dict get $straps $net] $end $dir $y0 $y1]
                if {$edge eq ""} {
                    error "pdn: no M5 strap of $net beside [$inst getName]"
                }
                lappend edges $edge
            }
            lassign $edges a b
            set edge [expr {$dir > 0 ? min($a, $b) : max($a, $b)}]
            if {abs($edge - $end) <= $reach} {
                continue
            }
            set x0 [expr {min($end, $edge)}]
            set x1 [expr {max($end, $edge)}]
            # Block each row's free sites there, around its end cap and taps
            set pieces 0
            foreach row [$block getRows] {
                set rbox [$row getBBox]
                if {[$rbox yMin] < $y0 || [$rbox yMax] > $y1 || [$rbox xMax] <= $x0 || [$rbox xMin] >= $x1} {
                    continue
                }
                set fixed {}
                foreach cell $row_cells([$rbox yMin]) {
                    lassign $cell c0 c1
                    if {$c1 > $x0 && $c0 < $x1} {
                        lappend fixed $cell
                    }
                }
                set from [expr {max($x0, [$rbox xMin])}]
                set to [expr {min($x1, [$rbox xMax])}]
                foreach cell [concat [lsort -integer -index 0 $fixed] [list [list $to $to]]] {
                    lassign $cell c0 c1
                    if {$c0 > $from} {
                        odb::dbBlockage_create $block $from [$rbox yMin] [expr {min($c0, $to)}] [$rbox yMax]
                        incr pieces
                    }
                    set from [expr {max($from, $c1)}]
                }
            }
            puts [format "pdn: cells kept off %.3f um of rail ends beside %s, %.3f to %.3f um, in %d pieces" \
                [expr {double($x1 - $x0) / $dbu}] [$inst getName] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] $pieces]
            incr blocked
        }
    }
    puts "pdn: $blocked rail ends blocked"
}

flow_hook pdn
flow_save 3_pdn 1
