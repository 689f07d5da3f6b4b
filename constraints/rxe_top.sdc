# rxe_top constraints

# Select the mode
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
    error "rxe_top.sdc: unknown mode $sdc_mode"
}

# Core clock
if {$sdc_mode eq "func"} {
    create_clock -name clk -period 800 [get_ports clk]
} else {
    create_clock -name clk -period 10000 [get_ports clk]
}

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk pclk}]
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
} else {
    # scan_en holds still through every capture and shift cycle, so the
    # layout flow, which leaves it free, checks no setup from it. Its hold
    # and the shift paths' hold stay timed.
    set_false_path -setup -from [get_ports scan_en]
}

# Port environment
# Times are in ps and loads in fF. The driver and load are the
# specification's for the lane and APB ports, and are used for the test
# and reset ports as well.
if {![info exists ::sdc_no_driving_cell] || !$::sdc_no_driving_cell} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]
source /opt/signoff/sdc.tcl

# NFA lanes
set core [at_mean_arrival clk]
set lane_inputs [get_ports {nfa*_in_valid nfa*_flow[*] nfa*_byte[*] nfa*_entry[*] nfa*_exit_ready}]
set lane_outputs [get_ports {nfa*_in_ready nfa*_exit_valid nfa*_exit[*]}]
set_input_delay {*}$core -max 300 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 300 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# APB
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan
# Chains 0 to 7 run on clk and chain 8 on pclk. The scan enable reaches
# the flops of both clocks, so it is timed against each.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 300 [concat $scan_core_in [get_ports scan_en]]
set_input_delay {*}$core -min 0 [concat $scan_core_in [get_ports scan_en]]
set_output_delay {*}$core -max 300 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$apb -max 300 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -max 300 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$apb -max 300 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]
if {$sdc_mode eq "func"} {
    # Only the tester reads scan_out, and only while it shifts, so the
    # functional mode sets no setup on it. Chains 0 to 7 end in the top's
    # own clk flops. Hold stays timed.
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Resets
# The resets are asynchronous, so their delay counts from the clock edge at
# the port and not from the tree's mean. Against the mean, the bound from
# rst_n to each lane's ready would start at the top's insertion delay,
# about 400 ps at SS once the tree waits for the tiles' own.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# rst_n is asynchronous. It asserts the core reset synchronizer at once and
# gates each lane's ready, so it is bounded to one core cycle.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous reset has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and asserts the APB reset synchronizer at once,
# bounded to one core cycle like rst_n.
set_max_delay 800 -ignore_clock_latency -from [get_ports presetn]
# An asynchronous reset has no hold relation to pclk.
set_false_path -hold -from [get_ports presetn]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they get a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Clock crossings
# The APB request enters the core through the router's synchronizer. Its
# write flag, address and data are held stable from before the request
# rises until the acknowledge is seen, and the acknowledge returns through
# the APB side's synchronizer, with the read data held until the request
# falls. Each of these paths is bounded to one core cycle, which settles
# every bit long before a synchronized edge samples it.

# The request reaches only the first synchronizer stage.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_cells {u_cfg.u_request_sync.first_stage*}]
# A synchronizer input has no hold relation to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_cells {u_cfg.u_request_sync.first_stage*}]
# The held request fields are captured after the synchronized request.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_cells {u_cfg.command_*}]
# Held fields have no hold relation to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_cells {u_cfg.command_*}]

# The acknowledge reaches only the first synchronizer stage.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_cells {u_apb.u_acknowledge_sync.first_stage*}]
# A synchronizer input has no hold relation to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_apb.u_acknowledge_sync.first_stage*}]
# The held read data are captured after the synchronized acknowledge.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_cells {u_apb.apb_rdata*}]
# Held data have no hold relation to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_apb.apb_rdata*}]
