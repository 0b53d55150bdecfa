# ============================================================================
# fma_lane_shift.sdc    fma_lane scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Shift holds every clock gate open and selects the scan input of every flop
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]
# The top holds the lane's synchronous reset inactive while it shifts
set_case_analysis 0 [get_ports lane_reset]

source constraints/fma_lane_interface.sdc
