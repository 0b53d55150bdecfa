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

# A register clock pin further than this from its leaf buffer gets a buffer
# halfway (flow/lib/clock_balance.tcl, stray clock sinks)
set clock_stray_um 45
