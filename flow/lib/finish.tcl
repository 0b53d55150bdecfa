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
# Port budgets count from the mean clock arrival, which the extracted wires
# move, so the SDC is read again once they are in. Read only before them, the
# report took R20's budgets from a mean 38 ps later than the sign-off's and
# read +3.1 ps on scan_en's maximum delay, which reads +19.2 ps with the SDC
# read after the extracted wires, as in the views' port slack.
read_mode func
set_propagated_clock [all_clocks]
report_stage 6_finish
