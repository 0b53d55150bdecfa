# ============================================================================
# abstract.tcl    Block views: LEF, one corner's timing model, pin order
# ============================================================================

source flow/lib/session.tcl
set corner $::env(CORNER)
set stage  $::env(STAGE)

# The SDC leaves out its driving cell under this flag, because write_timing_model
# would count that cell into every arc of the block.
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
read_mode func

file mkdir $out/abstract
write_timing_model -library_name ${block}_$corner -cell_name $block $out/abstract/${block}_$corner.lib
if {$corner ne "SS"} {
    exit
}
write_abstract_lef -bloat_occupied_layers $out/abstract/$block.lef
write_sdc -no_timestamp $out/abstract/${block}_func.sdc

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------
# One line a pin: edge, position along it in um, layer and name, each edge in
# order from its west or south end.
set die [[ord::get_db_block] getDieArea]
set pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y >= [$die yMax] - 1000} {
            set edge north; set along $x
        } elseif {$y <= [$die yMin] + 1000} {
            set edge south; set along $x
        } elseif {$x <= [$die xMin] + 1000} {
            set edge west; set along $y
        } else {
            set edge east; set along $y
        }
        lappend pins [list $edge $along [[$box getTechLayer] getName] [$bterm getName]]
    }
}
set order [open $out/abstract/$block.pins w]
puts $order "# $block pin order: edge, position (um), layer, pin"
foreach pin [lsort -index 0 [lsort -index 1 -integer $pins]] {
    lassign $pin edge along layer name
    puts $order [format "%-6s %9.3f  %-3s  %s" $edge [expr {$along / 1000.0}] $layer $name]
}
close $order
