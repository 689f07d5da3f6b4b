# rxe_top flow settings

# Libraries
set flow(vts)            {L SL}
set flow(corner)         SS
set flow(abstract_corner) SS
set flow(corners)        {SS FF}
set flow(macros)         {fakeram_256x64 fakeram7_128x64}
set flow(blocks)         {rxe_tile}
# The tile's views come from its final layout once it is routed. Before
# that they come from the placed tile, with ideal clocks and estimated
# wires, and every figure of the top is an estimate.
set flow(block_views)    build/rxe_tile/views
# A late revision's top reads its own tile's views
if {[info exists ::env(FLOW_BLOCK_VIEWS)]} {
    set flow(block_views) $::env(FLOW_BLOCK_VIEWS)
}
set flow(site)           asap7sc7p5t
set flow(tap_cell)       TAPCELL_ASAP7_75t_L
set flow(dont_use)       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN*}

# Floorplan
# The strips were sized for their cells at the utilization below, with the
# width of their macro column added, and the tile column sets the height.
# They keep the widths of release 1.1's top, 40.608 and 22.032 um, so that
# every later layout drops into the chip in that top's place.
set floorplan(utilization) 0.46
set floorplan(strip_columns) {west 94 east 51}
set floorplan(core_margin) 4.32
set floorplan(row)         0.27
set floorplan(track)       0.048
set floorplan(column)      0.432
set floorplan(grid_y)      2.16
set floorplan(halo)        2.16
set floorplan(band)        8.64
set floorplan(channel_min) 8.0
set floorplan(channel_max) 12.0
set floorplan(tile)        rxe_tile
set floorplan(tile_name)   {u_tile(\d)}
set floorplan(tile_orient) R0
set floorplan(directory)   fakeram_256x64
set floorplan(way_name)    {u_way(\d)}
set floorplan(queue)       fakeram7_128x64

# Each directory macro stands against the tile column with its pins facing
# west, into the dispatcher. The gap leaves room for the wires that reach
# the tiles' west pins behind the macros. The queue macro is mirrored, so
# that its pins face east, into the router, above the middle channel.
set floorplan(directory_orient) R0
set floorplan(queue_orient)     MY
set floorplan(macro_gap)        6.48

# Cells of these modules go to the east strip, all others to the west
set floorplan(east_modules) {u_apb u_cfg u_desc_queue u_apb_reset u_core_reset_seen}

# Lane pins, each lane beside its tile, in this order from south to north
set floorplan(lane_pins) {
    in_valid in_ready flow byte entry exit_valid exit_ready exit
}
set floorplan(lanes)       4
set floorplan(pin_layer_h) M4
set floorplan(pin_layer_v) M5
set floorplan(pin_pitch)   0.96
set floorplan(lane_pitch)  0.48

# East and south pin groups, south to north and west to east
set floorplan(pins_east) {
    pclk presetn apb_sel apb_enable apb_write apb_addr apb_wdata apb_rdata apb_ready apb_slverr
}
set floorplan(pins_south) {clk rst_n scan_en scan_in scan_out}

# The accept register and lane enable of lane L, and the cone of its
# ready output, are held in a region beside the lane's ready and tag pins.
set floorplan(accept_regs)  {{u_ingress(\d)\.accept_tag_q} {u_ingress(\d)\.lane_en_q}}
set floorplan(accept_first) in_valid
set floorplan(accept_last)  flow
set floorplan(accept_depth) 8.64
set floorplan(accept_reach) 2.16

# Routing
set route(signal_layers) M2-M7
set route(clock_layers)  M4-M7
set route(top_layer)     M7
set route(supply_layer)  M9

# Power grid
# Rails and the M5 and M6 straps feed the strips' cells. M7 straps cross
# the tiles in supply and ground pairs, one pair centred on the tile
# column, and join their M6 supply pins. M8 and M9 form the mesh under the
# bumps, at the M7 pitch so that a pad covers three straps of its net.
set pdn(rail_width)      0.018
set pdn(rail_pitch)      0.54
set pdn(m5_width)        0.12
set pdn(m5_spacing)      0.072
set pdn(m5_pitch)        5.4
set pdn(m5_offset)       0.3
set pdn(m6_width)        0.288
set pdn(m6_spacing)      0.096
set pdn(m6_pitch)        5.4
set pdn(m6_offset)       0.513
set pdn(m7_width)        0.544
set pdn(m7_spacing)      0.806
set pdn(m7_pitch)        5.4
set pdn(m8_width)        1.6
set pdn(m8_spacing)      1.1
set pdn(m8_pitch)        5.4
set pdn(m8_offset)       1.0
set pdn(m9_width)        1.6
set pdn(m9_spacing)      1.1
set pdn(m9_pitch)        5.4
set pdn(m9_offset)       1.0
set pdn(v6_cut_pitch)    {0.34 0.08}
set pdn(v8_cut_pitch)    0.114
set pdn(m8_resistance)   8.4e-3
set pdn(m9_resistance)   8.9e-3

# Bumps
# The chip's bump array is taken as a square grid for each rail, with the
# ground bumps half a pitch off the supply bumps in both directions, and
# centred on the core. Each bump feeds the mesh through the M9 straps of
# its net under its pad.
set pdn(bump_pitch)      50.0
set pdn(bump_pad)        16.0
set pdn(source_step)     2.0

# Scan
# Chains 0 to 7 run through chain k of each tile from south to north and
# then through the top's clk flops. Chain 8 holds the pclk flops. A band of
# six rows keeps a chain from crossing a wide column, such as one in a
# channel between tiles, once for every flop.
set scan(chains)         9
set scan(clock_chains)   {clk {0 1 2 3 4 5 6 7} pclk {8}}
set scan(blocks)         {u_tile0 u_tile1 u_tile2 u_tile3}
set scan(order)          return
set scan(band)           3.24
set scan(swap)           {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan(no_scan)        {DFFASRHQNx1_ASAP7_75t_*}
set scan(enable)         scan_en
set scan(in)             scan_in
set scan(out)            scan_out
set scan(sync_first)     *first_stage*
# Synthesis names a register with a synchronous reset *$_SDFF*
set scan(known_last)     {*$_SDFF*}

# Placement
set place(density)       0.60
set place(tap_distance)  25
set place(setup_margin)  10
set place(cone_vt)       SL

# Ready paths, reported after placement
set place(port_paths) {
    nfa0_flow[*] nfa0_in_ready
    nfa1_flow[*] nfa1_in_ready
    nfa2_flow[*] nfa2_in_ready
    nfa3_flow[*] nfa3_in_ready
}

# Clock tree
set cts(wire_layer)      M5
set cts(root_buffer)     BUFx12_ASAP7_75t_L
set cts(buffers)         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(macro_drives)    {
    BUFx8_ASAP7_75t_L
    BUFx12_ASAP7_75t_L
    {BUFx2_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx12_ASAP7_75t_L}
}
set cts(macro_passes)    3
set cts(macro_lead)      10
set cts(lead_corner)     FF
set cts(macro_slew)      60
set cts(macro_candidates) 16

# The directory ways are clocked 50 ps after the registers that feed them
# at SS, not ahead. Their address comes from a lane's tag port through the
# mismatch compare and the lane select, in 800 - 300 - 50 - 25 ps at SS less
# the variation of a 400 ps tree, while their read data have over 400 ps to
# spare. With a lead of 10 ps the address stayed 72 ps short after repair.
# Hold repair pads the short paths into them instead.
set cts(macro_leads)     {fakeram_256x64 {-50 SS}}

# Repair after the tree
# Hold repair keeps 20 ps of setup in hand. Without it, its buffers on the
# short branches of the lane inputs left the paths from nfaL_exit_ready to
# the egress registers up to 9 ps short once routed.
set repair(setup_margin) 10
set repair(hold_margin)  5
set repair(hold_setup_margin) 20

# Global and detailed routing
# Global routing holds back a fifth of each layer's tracks, where the tile
# holds back a quarter. At a quarter one edge in the middle channel stayed
# a track over, though the top's layers are less than a tenth used.
set route(adjustment)    0.20
set route(iterations)    30
set route(drt_iterations) 64
set route(setup_margin)  10
set route(hold_margin)   3

# Fill
set fill(cells)          {}
foreach vt $flow(vts) {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill(cells) ${cell}_ASAP7_75t_$vt
    }
}
set fill(physical)       {TAPCELL* DECAP* FILLER*}
