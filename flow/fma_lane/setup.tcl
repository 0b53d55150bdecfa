# ============================================================================
# setup.tcl    fma_lane flow settings
# ============================================================================

set macros              {fakeregfile_128x64}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_blackboxes    {}
# ABC maps for 900 ps of the 1176 ps period, leaving the rest for wires and
# the flops' own delay and setup
set synth_delay_target  900

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set blocks              {}
# Slew at every lane data input that the top guarantees, 40 ps under the
# kit's 320 ps so that the wire to the port buffer keeps the limit
set lane_input_slew     280
set scan_enable_port    scan_enable
# Die of 56.16 x 125.28 um: 1040 sites wide, 464 rows tall, both on the 2.16 um
# grid that puts rows and the banks' M4 pins on track.
set die_width           56.16
set die_height          125.28
# Rows stop 1.08 um short of the north and south edges, so the M5 straps never
# reach the M5 pins there.
set core_margin_x       0.54
set core_margin_y       1.08
set collector_width     28.0
# Bank keep-out, x and y
set macro_halo          {1.08 0.54}
set block_halo          0
set pin_layer_vertical  M5
set route_layers        {M2 M6}
set clock_route_layers  {M4 M6}
set tap_distance        25

# Floorplan targets held by check_floorplan.tcl
set utilization_window  {48 58}
set reset_sync_flops    0
set pin_sides           {
    {^(ld_valid|ld_data|ld_mask|st_data)}  south
    {.}                                    north
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_in_port        scan_in
set scan_out_port       scan_out
# Chains of each clock port, by bit of the scan ports
set scan_chains         {clk {0 1 2 3}}
set scan_port_buffer    BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set flow_dont_use       {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_*}
set place_density       0.62
# Port buffers beside their pins: placed by their loads, the input buffers
# stood up to 40 um inside the lane, and 320 ps at the pin grew to 393 ps at
# the buffer (R14). The test enables keep the placer's spot, as at the top.
set port_buffers_at_pins 1
set port_buffers_stay   {scan_enable test_mode}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set cts_root_buffer     BUFx12f_ASAP7_75t_SL
set cts_buffers         {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_cluster_size    20
set cts_cluster_diameter 40
set cts_gate            ICGx2_ASAP7_75t_SL
set cts_macro_gate      ICGx4_ASAP7_75t_SL
# Delay buffers that drive one load take the small buffer, trimmed to the
# built tree's arrivals (flow/lib/delay_chains.tcl)
set cts_delay_chain_buffer    BUFx2_ASAP7_75t_SL
set cts_delay_chain_tolerance 3
set setup_margin        10
# Extraction read 0.407 ns at the clock gates' SE pins on the test_mode tree,
# where the global route's estimate had met the 0.32 ns limit (R14)
set repair_design_margins {-slew_margin 35 -cap_margin 20}
set hold_margin         15
# Repair on the extracted parasitics of the routed database (flow/lib/eco.tcl),
# with the top's small margins: extraction gives sign-off's slews
set eco_slew_margin     5
set eco_cap_margin      5
set eco_hold_margin     8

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
