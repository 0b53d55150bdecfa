# ============================================================================
# flufftail_interface.sdc    flufftail derates, port budgets and crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
# The queues and the uniform file have a typical view only, so they carry 10%
# at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# The lanes' timing models carry no slew limit on their input pins, and
# broadcast nets reached them at up to 570 ps (R08). The whole design is held
# to 280 ps, which the lanes' own flow assumes at their pins, so that the wire
# inside a lane to its port buffer stays within the kit's 320 ps. OpenSTA
# takes no pin in set_max_transition.
set_max_transition 280 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Delays outside the block, counted from the mean clock arrival at its registers
source /opt/signoff/sdc.tcl
set core_outside    [at_mean_arrival clk]
set regport_outside [at_mean_arrival clk_reg]

# Scheduler link, north edge
set_input_delay  {*}$core_outside -max 470 [get_ports {sched_valid sched_op[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {sched_valid sched_op[*]}]
set_output_delay {*}$core_outside -max 470 [get_ports sched_ready]
set_output_delay {*}$core_outside -min 0   [get_ports sched_ready]

# Load return and store data links, south edge
set load_store_inputs  [get_ports {ld_valid ld_data[*] ld_warp[*] ld_reg[*] ld_mask[*] st_credit}]
set load_store_outputs [get_ports {ld_credit st_valid st_data[*]}]
set_input_delay  {*}$core_outside -max 590 $load_store_inputs
set_input_delay  {*}$core_outside -min 0   $load_store_inputs
set_output_delay {*}$core_outside -max 590 $load_store_outputs
set_output_delay {*}$core_outside -min 0   $load_store_outputs

# Register port, west edge, on clk_reg
set_input_delay  {*}$regport_outside -max 4000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$regport_outside -min 0    [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$regport_outside -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$regport_outside -min 0    [get_ports {reg_ack reg_rdata[*]}]

# Test ports, east edge: a quarter of the period outside, because scan_en and
# test_mode still cross the strip to the lanes, whose own budget leaves them 45%.
# Chain 19 shifts the register port's clk_reg flops, so its two ports are timed
# against clk_reg, with a quarter of that clock's period.
set test_budget [expr {0.25 * [get_property [get_clocks clk] period]}]
set clk_test_inputs  [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay  {*}$core_outside -max $test_budget $clk_test_inputs
set_input_delay  {*}$core_outside -min 0            $clk_test_inputs
set_output_delay {*}$core_outside -max $test_budget $clk_test_outputs
set_output_delay {*}$core_outside -min 0            $clk_test_outputs
set regport_test_budget [expr {0.25 * [get_property [get_clocks clk_reg] period]}]
set_input_delay  {*}$regport_outside -max $regport_test_budget [get_ports {scan_in[19]}]
set_input_delay  {*}$regport_outside -min 0                    [get_ports {scan_in[19]}]
set_output_delay {*}$regport_outside -max $regport_test_budget [get_ports {scan_out[19]}]
set_output_delay {*}$regport_outside -min 0                    [get_ports {scan_out[19]}]

# scan_en and test_mode also reach chain 19's flops and the register port's
# clk_reg gates, so they carry a second delay on clk_reg, and each flop and gate
# is timed against its own clock. The launch on the other clock does not occur
# at that endpoint, because the tester holds both inputs for a whole clk_reg
# period, so it is only bounded by that period and has no hold check.
set shared_test_inputs [get_ports {test_mode scan_en}]
set_input_delay  {*}$regport_outside -max $regport_test_budget -add_delay $shared_test_inputs
set_input_delay  {*}$regport_outside -min 0                    -add_delay $shared_test_inputs
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -through $shared_test_inputs -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk] -through $shared_test_inputs -to [get_clocks clk_reg]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_reg] -through $shared_test_inputs -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_reg] -through $shared_test_inputs -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Register port crossings
# ----------------------------------------------------------------------------
# The request, address and write data are held in clk_reg registers from before
# the request synchronizer's first stage sees the request until the access is
# made two clk cycles later, so each crossing into clk is bounded to one clk
# period. Hold between asynchronous clocks has no meaning.
set regport_request [get_cells {u_register_port.request_held_reg u_register_port.port_write_reg
    u_register_port.port_address[*]_reg u_register_port.port_wdata[*]_reg}]
set_max_delay -ignore_clock_latency 1176 -from $regport_request -to [get_clocks clk]
set_false_path -hold -from $regport_request -to [get_clocks clk]
# The acknowledge enters the clk_reg synchronizer, and the read data is held
# while the acknowledge is high, so both are bounded to one clk period.
set regport_answer [get_cells {u_register_port.acknowledge_reg u_register_port.read_data[*]_reg}]
set_max_delay -ignore_clock_latency 1176 -from $regport_answer -to [get_clocks clk_reg]
set_false_path -hold -from $regport_answer -to [get_clocks clk_reg]

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------
# Both resets are asserted asynchronously at their synchronizers and released
# through them, so each is bounded to one period of its own clock and has no
# hold check. The zero input delays only name each reset's clock.
set_input_delay {*}$core_outside    0 [get_ports rst_n]
set_input_delay {*}$regport_outside 0 [get_ports rst_reg_n]
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]
