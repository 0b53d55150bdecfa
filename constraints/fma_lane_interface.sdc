# ============================================================================
# fma_lane_interface.sdc    fma_lane derates and port budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
# The banks have a typical view only, so they carry 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# The timing model is written without a driving cell, because write_timing_model
# would count it into every arc of the lane. The flow and the lane's input slew
# check give every data input the slew that the top guarantees at the lane
# pins (lane_input_slew) for setup, and the BUFx4's sharp edge for hold.
# Sign-off keeps the BUFx4 on both, as its drive rule asks.
if {[info exists ::lane_input_slew]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
    set_driving_cell -min -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_input_transition -max $::lane_input_slew [all_inputs -no_clocks]
} elseif {![info exists ::timing_model_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# 55% of the period lies outside the lane, on both sides, counted from the
# mean clock arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set lane_outside [at_mean_arrival clk]
set lane_budget  [expr {0.55 * [get_property [get_clocks clk] period]}]

# North edge: controls from top registers, scan
set north_inputs [get_ports {lane_reset lane_enable test_mode scan_enable scan_in[*] read_enable[*]
    read_address[*] operand_load[*] operand_source[*] reuse_load[*] uniform_data[*] launch[*]
    launch_control[*] write_enable[*] write_address[*] write_half[*] write_source[*] load_entry[*]}]
set_input_delay  {*}$lane_outside -max $lane_budget $north_inputs
set_input_delay  {*}$lane_outside -min 0            $north_inputs
set_output_delay {*}$lane_outside -max $lane_budget [get_ports scan_out[*]]
set_output_delay {*}$lane_outside -min 0            [get_ports scan_out[*]]

# South edge: load return slice and store data
set south_inputs [get_ports {ld_valid ld_data[*] ld_mask}]
set_input_delay  {*}$lane_outside -max $lane_budget $south_inputs
set_input_delay  {*}$lane_outside -min 0            $south_inputs
set_output_delay {*}$lane_outside -max $lane_budget [get_ports st_data[*]]
set_output_delay {*}$lane_outside -min 0            [get_ports st_data[*]]
