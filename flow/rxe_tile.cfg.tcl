# rxe_tile flow settings

# Libraries
set flow(vts)            {L SL}
set flow(corner)         SS
set flow(corners)        {SS FF}
set flow(macros)         {fakeram7_64x256 fakeram7_256x32}
set flow(site)           asap7sc7p5t
set flow(tap_cell)       TAPCELL_ASAP7_75t_L
set flow(dont_use)       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN*}

# Floorplan
set floorplan(utilization) 0.46
set floorplan(tolerance)   0.01
set floorplan(aspect)      1.3
set floorplan(core_margin) 2.16
set floorplan(row)         0.27
set floorplan(track)       0.048
set floorplan(column)      0.432
set floorplan(context)     fakeram7_64x256
set floorplan(class)       fakeram7_256x32
set floorplan(halo)        2.16
set floorplan(pin_layer_h) M4
set floorplan(pin_layer_v) M5
set floorplan(pin_pitch)   0.48
set floorplan(pin_band)    10.0
set floorplan(unit_flops)  {g_unit\\?\[(\d+)\\?\]\.u_unit\.vector}
set floorplan(group_units) 8

# Context macro k goes to this corner of the core, in this orientation
set floorplan(context_0) {south west MY}
set floorplan(context_1) {north west MY}
set floorplan(context_2) {south east R0}
set floorplan(context_3) {north east R0}

# Pin groups, in order along each edge (south to north, west to east)
set floorplan(pins_west) {
    in_valid in_byte in_entry
    sw_start sw_save sw_save_slot sw_load sw_restore sw_load_slot
    clk rst_n scan_en
    exit_valid exit_vec
}
set floorplan(pins_east) {
    cfg_req cfg_write cfg_addr cfg_wdata cfg_done cfg_rdata bubble_req
}
set floorplan(pins_south) {scan_in}
set floorplan(pins_north) {scan_out}

# Routing
set route(signal_layers) M2-M6
set route(clock_layers)  M4-M6
set route(top_layer)     M6
set route(supply_layer)  M6

# Power grid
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
# Rail ends beside a macro's halo further than this from an M5 strap of
# either supply carry no cells, in um. The tile's west pins cross the west
# context macros, so their input buffers, hold buffers and the clock root
# gather at the rows' west ends, 2.6 um from the first strap. The rows east
# of the class table end 2.0 um from theirs and read 0.27% in release-7.
set pdn(row_end_reach)   2.4

# Scan
set scan(chains)         8
set scan(swap)           {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan(enable)         scan_en
set scan(in)             scan_in
set scan(out)            scan_out
set scan(sync_first)     *first_stage*

# Placement
set place(density)       0.65
set place(tap_distance)  25
set place(setup_margin)  10

# Clock tree
set cts(wire_layer)      M5
set cts(root_buffer)     BUFx12_ASAP7_75t_L
set cts(buffers)         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(macro_drives)    {
    BUFx8_ASAP7_75t_L
    BUFx12_ASAP7_75t_L
    {BUFx2_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx12_ASAP7_75t_L}
}
set cts(macro_passes)    3
set cts(macro_lead)      30
set cts(lead_corner)     FF
set cts(macro_slew)      60

# Repair after the tree
set repair(setup_margin) 10
set repair(hold_margin)  10

# Global and detailed routing
set route(adjustment)    0.25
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

# Views
set flow(abstract_corner) SS
set flow(view_corners)    {SS TT FF}
