# rxe_tile constraints

# Select the mode
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
    error "rxe_tile.sdc: unknown mode $sdc_mode"
}

# Core clock
if {$sdc_mode eq "func"} {
    create_clock -name clk -period 800 [get_ports clk]
} else {
    create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Scan enable
# The layout flow sets sdc_scan_free to leave it unset, so that the shift
# paths get their hold repair from the functional constraints.
if {$sdc_mode eq "shift"} {
    # Shifting holds scan_en high, so that every scan flop takes its scan
    # input and every clock gate stays open.
    set_case_analysis 1 [get_ports scan_en]
} elseif {![info exists ::sdc_scan_free] || !$::sdc_scan_free} {
    # Traffic and configuration hold scan_en low.
    set_case_analysis 0 [get_ports scan_en]
}

# Port environment
# Times are in ps and loads in fF, the units of the kit's Liberty. The top
# drives each tile input from a register or a buffer in its strip, and each
# tile output goes to a few gates there. A timing view is written with
# sdc_no_driving_cell set, because the view must not hold the driver.
if {![info exists ::sdc_no_driving_cell] || !$::sdc_no_driving_cell} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# Every tile port is registered inside the tile, and its other end is a
# register of rxe_top in the strip beside the tile (the west strip for the
# lane, switch and exit ports, the east strip for the configuration port).
# The top's side of each path takes 300 ps, which covers about 60 ps of
# clock to output at SS and up to 150 um of buffered wire to the tile pin,
# or the wire back and the setup time of the strip register. The tile then
# has 800 - 300 - 25 = 475 ps for its own side, which holds only an input
# buffer and the wire to the first register, or a register and the wire to
# the pin. The top's constraints hold its side of these paths to 300 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tile_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 300 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 300 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they get a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
