# ============================================================================
# finish.tcl    Final database, netlist and extraction
# ============================================================================

source flow/lib/session.tcl
set ::clock_tree_built 1
# Every level finishes from its ECO stage's database
load_stage $out/5_3_eco.odb SS func
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Database, netlist and layout
# ----------------------------------------------------------------------------
write_db $out/6_finish.odb
write_def $out/6_finish.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $out/6_finish.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/6_finish.spef
read_spef $out/6_finish.spef
report_stage 6_finish
