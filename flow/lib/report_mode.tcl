# ============================================================================
# report_mode.tcl    Timing of a stage's database in one mode
# ============================================================================

source flow/lib/session.tcl
set stage $::env(STAGE)
set mode  $::env(MODE)
load_stage $out/$stage.odb SS $mode
estimate_parasitics -placement
report_stage ${stage}_$mode
