# ============================================================================
# placed_views.tcl    Netlist and estimated SPEF of a placed block
# ============================================================================

# These views stand in for the final netlist and extracted SPEF while no
# routed database exists. Their parasitics are placement estimates, so every
# check that reads them reports itself as not sign-off.

source flow/lib/session.tcl
set database $::env(DATABASE)
set target   $::env(VIEW_DIR)
file mkdir $target

load_stage $database SS func
estimate_parasitics -placement -spef_file $target/${block}_estimated.spef

# Taps and fill have no timing view
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $target/$block.v
puts "views of $database: $target/$block.v $target/${block}_estimated.spef"
