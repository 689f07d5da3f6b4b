# Top power grid

source flow/load.tcl
read_db $build/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance $pdn(m8_resistance)
set_layer_rc -layer M9 -resistance $pdn(m9_resistance)

# Centre a pair of M7 straps on the tile column
# Sign-off draws each tile's current at the middle of its M6 supply pins,
# so a supply and a ground strap straddle the column's centre line there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $flow(blocks)} {
        set box [$inst getBBox]
        lappend column [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}
if {[llength [lsort -unique $column]] != 1} {
    error "pdn: the tiles are not in one column: $column"
}
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set pair [expr {$pdn(m7_width) + $pdn(m7_spacing)}]
set centre [lindex $column 0]
set pdn(m7_offset) [expr {fmod($centre - $pair / 2.0 - $core_x0, $pdn(m7_pitch))}]
puts [format "pdn: tile column centred at x = %.3f um, M7 offset %.3f um" $centre $pdn(m7_offset)]

# Rails and straps of the strips, and the mesh under the bumps
# M5 and M6 stop at the tiles, whose abstract blocks M1 to M6, while M7,
# M8 and M9 run over them.
define_pdn_grid -name core -voltage_domains CORE -pins $route(supply_layer)
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set key [string tolower $layer]
    add_pdn_stripe -grid core -layer $layer -width $pdn(${key}_width) -spacing $pdn(${key}_spacing) \
        -pitch $pdn(${key}_pitch) -offset $pdn(${key}_offset)
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts, because the stock arrays break the deck's cut
# spacing there
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(v6_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(v8_cut_pitch)

# Join each tile's M6 supply pins to the M7 straps above it
define_pdn_grid -name tiles -macro -cells $flow(blocks) -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $pdn(v6_cut_pitch)

# The SRAMs' supply pins run on M4, under the M5 straps
define_pdn_grid -name memories -macro -cells $flow(macros) -voltage_domains CORE \
    -halo [lrepeat 4 $floorplan(halo)]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Every supply pin must reach the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Write the bump sources
# Each bump is a square pad on a grid of its own rail. Its source points
# lie on the M9 straps of its net under the pad, one every source_step
# along each strap, so that sign-off feeds the mesh over the pad's width.
set core [$block getCoreArea]
set core_box [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
lassign $core_box cx0 cy0 cx1 cy1
set half [expr {$pdn(bump_pad) / 2.0}]
set step $pdn(source_step)

# Centre the array on the core, supply and ground bumps alternating at
# half the pitch along each axis, so that both rails get as many pads
set spacing [expr {$pdn(bump_pitch) / 2.0}]
set span_x [expr {$cx1 - $cx0 - $pdn(bump_pad)}]
set span_y [expr {$cy1 - $cy0 - $pdn(bump_pad)}]
set origin_x [expr {$cx0 + $half + ($span_x - floor($span_x / $spacing) * $spacing) / 2.0}]
set origin_y [expr {$cy0 + $half + ($span_y - floor($span_y / $spacing) * $spacing) / 2.0}]
set bump_offset(VDD) {0.0 0.0}
set bump_offset(VSS) [list $spacing $spacing]
set sources [open $build/power_sources.toml w]
puts $sources "# Bump sources of rxe_top, written by flow/top_pdn.tcl from the built grid"
puts $sources "# [format {Pads of %.1f um every %.1f um a rail, first supply pad centred at (%.3f, %.3f) um} $pdn(bump_pad) $pdn(bump_pitch) $origin_x $origin_y]"
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                    [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
            }
        }
    }
    set points {}
    set bumps 0
    lassign $bump_offset($net) offset_x offset_y
    for {set bx [expr {$origin_x + $offset_x}]} {$bx + $half <= $cx1 + 1e-6} {set bx [expr {$bx + $pdn(bump_pitch)}]} {
        for {set by [expr {$origin_y + $offset_y}]} {$by + $half <= $cy1 + 1e-6} {set by [expr {$by + $pdn(bump_pitch)}]} {
            set found 0
            foreach strap $straps {
                lassign $strap x y0 y1
                if {abs($x - $bx) > $half} {
                    continue
                }
                for {set y [expr {$by - $half}]} {$y <= $by + $half + 1e-6} {set y [expr {$y + $step}]} {
                    if {$y >= $y0 && $y <= $y1} {
                        lappend points [format {["M9", %.3f, %.3f]} $x $y]
                        incr found
                    }
                }
            }
            if {$found} {
                incr bumps
            }
        }
    }
    puts $sources "sources.$net = \[\n    [join $points ",\n    "],\n\]"
    puts [format "pdn: %d %s bumps, %d source points on M9" $bumps $net [llength $points]]
}
close $sources
puts "pdn: wrote $build/power_sources.toml"

flow_hook pdn
flow_save 3_pdn 1
