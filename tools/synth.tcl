# Synthesis with gatesyn

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top      [need SYNTH_TOP]
set files    [need SYNTH_FILES]
set sdc      [need SYNTH_SDC]
set netlist  [need SYNTH_NETLIST]
set reports  [need SYNTH_REPORTS]
set threads  [need SYNTH_THREADS]
set lib_dir  [need LIB_DIR]
file mkdir $reports
set_thread_count $threads

# Read the slow corner, LVT first so that it sets the units, macros last
foreach vt {L SL} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*]] {
        if {![string match *FAKE* $lib]} {
            read_liberty $lib
        }
    }
}

# Hardened blocks by their slow timing view, ahead of the macros
set blocks {}
if {[info exists ::env(SYNTH_BLOCKS)]} {
    foreach {block lib} $::env(SYNTH_BLOCKS) {
        read_liberty $lib
        lappend blocks $block
    }
}
foreach macro [need SYNTH_MACROS] {
    read_liberty $lib_dir/$macro.lib
}

# Bar the platform's low-drive and scan cells, and the flops without a
# scan twin, because the scan stage swaps every flop for an SDFH. A level
# with reset synchronizers frees the asynchronous-reset flop for them.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN*}
if {[info exists ::env(SYNTH_DONT_USE)] && $::env(SYNTH_DONT_USE) ne ""} {
    set dont_use $::env(SYNTH_DONT_USE)
}
set_dont_use $dont_use

# Read the RTL
set parameters {}
if {[info exists ::env(SYNTH_PARAMS)]} {
    set parameters $::env(SYNTH_PARAMS)
}
set rtl_options [list -top $top]
foreach parameter $parameters {
    lappend rtl_options -parameter $parameter
}
if {[info exists ::env(SYNTH_INCLUDE)]} {
    foreach dir $::env(SYNTH_INCLUDE) {
        lappend rtl_options -include $dir
    }
}
foreach macro [concat $::env(SYNTH_MACROS) $blocks] {
    lappend rtl_options -blackbox $macro
}
read_rtl {*}$rtl_options {*}$files
if {[info exists ::env(SYNTH_RESETS)]} {
    set_reset_inputs $::env(SYNTH_RESETS)
}

# Keep every register of the RTL, by name and polarity, so that the
# sign-off structure check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
link_design $top

# Constraints of the functional mode, with scan_en left free
set ::SIGNOFF_MODE func
set ::sdc_scan_free 1
read_sdc -read_dir /opt/signoff $sdc

# Keep the instantiated clock gates, even those whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Write the inner stages beside the netlist, where the equivalence check
# finds its hints. They guide that search only and leave the netlist as it is.
set stages [file rootname $netlist]_stages
file delete -force $stages
synthesize -stages $stages
report_results
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_checks.txt
write_netlist $netlist
puts "synth: netlist $netlist"
