# ============================================================================
# setup.tcl    flufftail flow settings
# ============================================================================

set macros              {fakeregfile_32x46 fakeregfile_64x64}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_blackboxes    {fma_lane}
# ABC maps for 900 ps of the 1176 ps period, leaving the rest for wires and
# the flops' own delay and setup
set synth_delay_target  900

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set blocks              {fma_lane}
set scan_enable_port    scan_en
# Die of 240.192 x 167.4 um: a 3.24 um south margin for the load and store
# port buffers, the lanes (56.16 x 125.28) in a row with 5.184 um channels,
# flush with the west and east edges, and a 38.88 um strip on top. The strip
# is the top's only horizontal routing, and its height is set by that, not by
# its cells. Some 940 nets cross it at the lane 2 to lane 3 channel. With the
# queues at the east end, global routing converged at 34.56 um in one
# placement and not in another, and at 38.88 um in 5 iterations (R07). Lane
# origins sit on the 0.432 um grid that keeps their M5 pins on the top's
# tracks.
set lane_width          56.16
set lane_height         125.28
set lane_channel        5.184
set lane_end_margin     0
set south_margin        3.24
set strip_height        38.88
# Cell-free band above the lanes for the trunks of the broadcast to their pins
set lane_pin_band       3.24
set die_width           [expr {2 * $lane_end_margin + 4 * $lane_width + 3 * $lane_channel}]
set die_height          [expr {$south_margin + $lane_height + $strip_height}]
# Rows stop 0.54 um short of the north and south edges, where the rail vias
# would cross the die edge
set core_margin_y       0.54
set macro_halo          0.54
set block_halo          0.54
# Uniform file at the west end beside the register port logic
set uniform_x           10.8
# Queues back to back about this x at the east end of the strip, under the
# scheduler pins, which start at the given x
set queue_centre_x      222.0
set queue_gap           2.16
set scheduler_pin_west  195
set pin_layer_vertical  M7
set pin_layer_horizontal M4
set route_layers        {M2 M7}
set clock_route_layers  {M4 M7}
set tap_distance        25

# Floorplan targets held by check_floorplan.tcl
set utilization_window  {48 58}
# The strip is as tall as its horizontal routing needs (R07), so its window
# starts lower than the lane's
set strip_utilization_window {30 58}
set reset_sync_flops    4
set pin_sides           {
    {^(sched_|clk$|rst_n$)}                north
    {^(reg_|clk_reg$|rst_reg_n$)}          west
    {^(ld_|st_)}                           south
    {^(test_mode|scan_en|scan_in|scan_out)} east
}
# Lane power straps, repeated by the top's M6 and M8 straps above them
set lane_strap_offset   [expr {1.08 + 0.513}]
set strap_pitch         5.4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_in_port        scan_in
set scan_out_port       scan_out
# Chains of each clock port, by bit of the scan ports. Bits 15 to 0 are the
# lanes' chains, stitched inside the lanes.
set scan_chains         {clk {16 17 18} clk_reg {19}}
set scan_port_buffer    BUFx2_ASAP7_75t_L
# Each chain runs through one clock gate's flops at a time. Ordered by place
# alone, shifts between gates took most of the 3,506 hold buffers of R12's
# tree, against 907 in this order (R14).
set scan_by_gate        1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set flow_dont_use       {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_*}
set place_density       0.62
set port_buffers_at_pins 1
set port_buffers_stay  {scan_en test_mode}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set cts_root_buffer     BUFx12f_ASAP7_75t_SL
set cts_buffers         {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_cluster_size    20
set cts_cluster_diameter 40
set cts_gate            ICGx2_ASAP7_75t_SL
set cts_macro_gate      ICGx4_ASAP7_75t_SL
set setup_margin        10
# At 15 ps, hold missed by 6.6 ps at FF once extracted before the ECO stage
# existed (R07); that stage now repairs hold on the extracted routing. At 15 ps
# with chains by gate, setup at global route was 14 ps worse than at 10 (R14).
set hold_margin         10
set hold_keeps_setup    1
# Extraction read slews up to 0.44 ns where the global route's estimate had
# met the 0.32 ns limit (R07)
set repair_design_margins {-slew_margin 35 -cap_margin 20}
# Repair on the extracted parasitics of the routed database (flow/lib/eco.tcl).
# Its slews equal sign-off's, and its fast-corner hold read 4 ps better than
# sign-off's on R07, so small margins leave alone a top that needs nothing.
set eco_slew_margin     5
set eco_cap_margin      5
set eco_hold_margin     8
# The mean over all registers came 14 ps before the top's own at SS (R08:
# 333 against 347 ps), and flat timing missed input hold by 5.8 ps
set eco_input_hold_clock  clk
set eco_input_hold_offset 20
set eco_input_hold_ports  {sched_valid sched_op[*] ld_valid ld_data[*] ld_warp[*] ld_reg[*] ld_mask[*] st_credit}

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------
set route_adjustment    0.25
set route_congestion_iterations 50
set route_congestion_flags {}
set route_end_iteration 64
# Passes of the route ahead of the ECO stage, which routes every wire again
set route_stage_end_iteration 12
# Rows take the implant of their neighbours, so fill comes in every flavour
set fill_cells          {}
foreach flavour {L R SL} {
    foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${fill}_ASAP7_75t_$flavour
    }
}
