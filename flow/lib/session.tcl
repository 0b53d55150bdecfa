# ============================================================================
# session.tcl    OpenROAD session set-up shared by every stage
# ============================================================================

source flow/lib/kit.tcl
set block $::env(BLOCK)
set out   build/$block
source flow/$block/setup.tcl
file mkdir $out/reports

# Physical views, for a session that starts from a netlist
proc read_lefs {} {
    global tech_lef cell_lefs macros blocks
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach macro $macros { read_lef [macro_lef $macro] }
    foreach child $blocks { read_lef build/$child/abstract/$child.lef }
}

# Timing views of one corner, or of several for repair. Standard cells come
# first, so that the SDC is read in their units (ps and fF), not in the macros'
# ns and pF.
proc read_libraries {corners} {
    global macros blocks kit_dir
    source $kit_dir/liberty_suppressions.tcl
    set flag {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} { set flag [list -corner $corner] }
        foreach lib [cell_libs $corner {LVT RVT SLVT}] { read_liberty {*}$flag $lib }
        foreach macro $macros { read_liberty {*}$flag [macro_lib $macro] }
        foreach child $blocks { read_liberty {*}$flag build/$child/abstract/${child}_$corner.lib }
    }
}

# A stage that goes on from the previous stage's database
proc load_stage {database corner mode} {
    read_db $database
    read_libraries $corner
    read_mode $mode
    set_wire_parasitics
}

proc read_mode {mode} {
    global block
    read_sdc constraints/${block}_$mode.sdc
}

# Wire parasitics
# The platform leaves M8 and M9 without resistance, which stops the grid analysis,
# so they get the extraction rules' figures.
proc set_wire_parasitics {} {
    global kit_dir
    source $kit_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Pins ordered along their edges by an initial (quadratic) placement of the
# cells, which is then taken back, so that the floorplan holds no cell off its
# row
proc place_pins_by_placement {args} {
    global place_density
    global_placement -skip_io -skip_nesterov_place -density $place_density
    place_pins {*}$args
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus NONE }
    }
}

proc apply_dont_use {} {
    global flow_dont_use
    set_dont_use $flow_dont_use
}

proc report_stage {stage} {
    global out
    set file $out/reports/$stage.timing.rpt
    report_tns                                                     > $file
    report_wns                                                    >> $file
    report_worst_slack -max                                       >> $file
    report_worst_slack -min                                       >> $file
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay max -group_path_count 3 -format end -digits 1 >> $file
    report_checks -path_delay max -from [all_registers] -to [all_registers] \
        -fields {slew cap fanout} -digits 1                       >> $file
    report_checks -path_delay min -digits 1                       >> $file
    report_design_area                                            >> $file
    set flavours [dict create L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} { dict incr flavours $flavour }
    }
    set cells [tcl::mathop::+ {*}[dict values $flavours]]
    set handle [open $file a]
    puts $handle [format "Threshold mix: LVT %d, RVT %d, SLVT %d of %d cells (SLVT %.1f%%)" \
        [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $cells \
        [expr {100.0 * [dict get $flavours SL] / $cells}]]
    close $handle
    puts "$stage: [exec grep -E {^(tns|wns|worst slack)|Design area|Threshold mix} $file]"
}
