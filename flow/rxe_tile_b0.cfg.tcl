# rxe_tile flow settings of stepping B0, read after those of the base
#
# B0 drops into the chip in the place of release 1.1's tile, so its core
# keeps that tile's size. Each SRAM's clock is gated by its enable through
# rxe_macro_clock_gate, whose cell is the one exception to the don't-use
# list, and the clock-tree step hangs each gate on the tree in its SRAM's
# place.

# The core of release 1.1's tile, 123.984 x 95.850 um
set floorplan(core_columns) 287
set floorplan(core_rows)    355

# The macro clock gate, and no SRAM left ungated
set cts(macro_gate)       ICGx8DC_ASAP7_75t_L
set cts(macro_clock_pin)  clk
set cts(ungated_macros)   {}

# The layout's don't-use list stays the base's, ICG cells and all, so that
# the resizer neither picks the macro clock gate's cell for another gate
# nor resizes the array's clock gates. The macro clock gates are
# instantiated by name in rxe_macro_clock_gate, the list's one exception.

# A gate adds its own delay ahead of its SRAM, so a gate's clock pin may
# also hang on a tree net with no buffer of its own
set cts(macro_drives) [linsert $cts(macro_drives) 0 {}]

# Input hold guard of the stages that time both corners at once, in ps: the
# reference register that such a stage picks sees the clock up to about
# 10 ps later at FF than the one that sign-off picks at FF alone (sign-off
# found cfg_addr[5] 0.3 ps short of hold where the flow saw +9.7 ps)
set flow(input_hold_guard) 12

# Global routing derates each edge's tracks by this share, 0.25 in the base.
# B0's tile left two edges of the array (67.8 to 68.4 um, 50.7 to 53.0 um)
# one track over the derated capacity with free tracks on both, so B0 derates
# by 0.2.
set route(adjustment) 0.2

# B0 keeps the rail ends of release-7's layout, which its sign-off passed
# with a static drop of 0.26%
set pdn(row_end_reach) {}
