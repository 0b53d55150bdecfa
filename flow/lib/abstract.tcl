# ============================================================================
# abstract.tcl    Lane abstract: LEF and one corner's timing model
# ============================================================================

source flow/lib/session.tcl
set corner $::env(CORNER)

# The SDC leaves out its driving cell under this flag, because write_timing_model
# would count that cell into every arc of the model.
set ::timing_model_view 1
load_stage $out/$::env(STAGE).odb $corner func
estimate_parasitics -placement

file mkdir $out/abstract
write_timing_model -library_name ${block}_$corner -cell_name $block $out/abstract/${block}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/abstract/$block.lef
}
