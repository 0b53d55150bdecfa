# ============================================================================
# abstract.tcl    Block LEF and one corner's timing model
# ============================================================================

source flow/lib/session.tcl
source flow/lib/mode_sdc.tcl
set corner $::env(CORNER)
set stage  $::env(STAGE)
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set target [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : "$out/abstract"}]
set suffix [expr {$mode eq "func" ? "" : "_$mode"}]

set ::timing_model_view 1
set ::clock_tree_built [expr {![regexp {^[23]_} $stage]}]
read_db $out/$stage.odb
read_libraries $corner
set_wire_parasitics

# The SDC is read after the parasitics, because port budgets count from the
# mean clock arrival that they give.
if {[file exists $out/$stage.spef]} {
    read_spef $out/$stage.spef
} else {
    estimate_parasitics -placement
}

# write_timing_model counts an input's driving cell into every arc from that
# input, the clock's included, and the level above times its own drivers. The
# lane's SDC leaves its drivers out under the flag above, the top's does not,
# so no driving cell is taken while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_mode_sdc constraints/${block}_$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# The model's checks are single values, taken at the input slew set here.
# Setup is taken at the largest slew that the level above delivers (the lane's
# lane_input_slew) and hold at an ideal edge, which bounds both. Taken at an
# ideal edge, the lane's setup read up to 75 ps more slack at its pins than the
# flat top (R12), whose broadcast nets reach them at 240 ps.
set input_slew [expr {[info exists lane_input_slew] ? $lane_input_slew : 0}]
set data_inputs [all_inputs -no_clocks]
set_input_transition -max $input_slew $data_inputs
set_input_transition -min 0           $data_inputs

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so
# in shift the gated registers would lose their arcs. test_mode is released
# from case analysis and its paths are cut instead, as in the flat session.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
    set_false_path -from [get_ports test_mode]
}

file mkdir $target
write_timing_model -library_name ${block}_$corner$suffix -cell_name $block $target/${block}_$corner$suffix.lib

if {$corner eq "SS" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $target/$block.lef
}
