# rxe_top flow settings of stepping B0, read after those of the base
#
# The descriptor queue's clock is gated by its enable through
# rxe_macro_clock_gate, whose cell is the one exception to the don't-use
# list. The directory ways stay ungated: their enable comes late from the
# lane ports, and a gate samples it a gate delay before the way's pin, with
# a setup of 77 to 95 ps at SS against the way's 50 ps.

# The macro clock gate, and the directory ways left ungated
set cts(macro_gate)       ICGx8DC_ASAP7_75t_L
set cts(macro_clock_pin)  clk
set cts(ungated_macros)   {fakeram_256x64}

# The layout's don't-use list stays the base's, ICG cells and all, so that
# the resizer neither picks the macro clock gate's cell for another gate
# nor resizes it. The macro clock gate is instantiated by name in
# rxe_macro_clock_gate, the list's one exception.

# A gate adds its own delay ahead of its SRAM, so a gate's clock pin may
# also hang on a tree net with no buffer of its own
set cts(macro_drives) [linsert $cts(macro_drives) 0 {}]

# Setup margins of the repairs after the tree and after routing, 10 ps in
# the base, and the setup that hold repair keeps, 20 ps in the base. With
# the base's, flat timing at SS found nfa3_exit_ready to
# u_egress3.exit_vector[25] 2.9 ps short through a hold buffer, and with
# the setup margins alone hold at FF missed by 5.9 ps (run b0-1).
set repair(setup_margin)      20
set route(setup_margin)       20
set repair(hold_setup_margin) 40
