# ============================================================================
# eco_setup.tcl    fma_lane settings read by the ECO stage only
# ============================================================================
# Kept out of setup.tcl, which every stage reads, so that a change here redoes
# the ECO stage alone.

# Delay buffers above the lane's registers and banks, balanced on the
# extracted routing (flow/lib/clock_balance.tcl). R18's routed lane spans
# 62.9 ps at SS from its clock pin, against the lane's 50 ps budget: the load
# buffer, on the root clock ahead of the block gate, comes last behind three
# delay buffers of its own.
set clock_balance_clock clk
set clock_balance_step  2

# A register clock pin further than this from its leaf buffer gets a buffer
# halfway (flow/lib/clock_balance.tcl, stray clock sinks)
set clock_stray_um 45
