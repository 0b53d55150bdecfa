# ============================================================================
# eco_setup.tcl    flufftail settings read by the ECO stage only
# ============================================================================
# Kept out of setup.tcl, which every stage reads, so that a change here redoes
# the ECO stage alone.

# Delay buffers above the top's branch and the lane clock pins, balanced on
# the extracted routing (flow/lib/clock_balance.tcl). R16's routed top had
# its lane clock pins 30.7 ps apart at SS and a flat skew of 117.9 ps.
set clock_balance_clock clk
set clock_balance_roots {top_clock_root/A u_lane0/clk u_lane1/clk u_lane2/clk u_lane3/clk}
set clock_balance_model build/fma_lane/abstract/fma_lane_SS.lib
set clock_balance_step  2

# Flat timing missed hold by 3.3 ps at FF from scan_en to the queue's scan
# enables (R16), since scan_en was not among the inputs repaired against the
# earlier flat mean arrival
lappend eco_input_hold_ports scan_en

# Stray clock sinks (flow/lib/clock_balance.tcl) stay unbuffered at the top:
# the distance is set beyond any in the die. On R20's routed top, before its
# ECO stage, the top's registers read at most 41.6 ps of clock-pin slew at TT
# against the 60 ps that sign-off allows, yet a 45 um threshold would buffer
# ten of them and, since the step takes the lanes' clock pins for registers
# and measures from each instance's origin, all four lane clock pins, which
# the clock balance of this file must keep as they are (R20 record).
set clock_stray_um 1000
