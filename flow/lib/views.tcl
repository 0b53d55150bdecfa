# ============================================================================
# views.tcl    Hand-off constraints of one mode and the pin order
# ============================================================================

source flow/lib/session.tcl
source flow/lib/mode_sdc.tcl
set stage  $::env(STAGE)
set mode   $::env(MODE)
set target $::env(TARGET)

set ::clock_tree_built 1
read_db $out/$stage.odb
read_libraries SS
set_wire_parasitics
read_spef $out/$stage.spef

# The SDC is written resolved: port budgets name the register nearest the
# mean clock arrival of this layout as their reference pin, so the file reads
# without the project's own procedures.
read_mode_sdc constraints/${block}_$mode.sdc
file mkdir $target
write_sdc -no_timestamp $target/${block}_$mode.sdc
if {$mode ne "func"} {
    exit
}

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------
# North, east, south and west, each from its west or south end. The offset is
# the pin's centre along its edge. Supply pins are straps, given in the LEF.
set die [[ord::get_db_block] getDieArea]
set edges {north east south west}
set pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} { error "pin order: [$bterm getName] has [llength $bpins] pins" }
    set boxes [[lindex $bpins 0] getBoxes]
    if {[llength $boxes] != 1} { error "pin order: [$bterm getName] has [llength $boxes] shapes" }
    set box [lindex $boxes 0]
    set touched {}
    if {[$box yMax] == [$die yMax]} { lappend touched north [expr {[$box xMin] + [$box xMax] - 2 * [$die xMin]}] }
    if {[$box xMax] == [$die xMax]} { lappend touched east  [expr {[$box yMin] + [$box yMax] - 2 * [$die yMin]}] }
    if {[$box yMin] == [$die yMin]} { lappend touched south [expr {[$box xMin] + [$box xMax] - 2 * [$die xMin]}] }
    if {[$box xMin] == [$die xMin]} { lappend touched west  [expr {[$box yMin] + [$box yMax] - 2 * [$die yMin]}] }
    if {[llength $touched] != 2} { error "pin order: [$bterm getName] lies on [expr {[llength $touched] / 2}] die edges" }
    lassign $touched edge twice_offset
    lappend pins [list [lsearch $edges $edge] $twice_offset [[$box getTechLayer] getName] \
        [string tolower [$bterm getIoType]] [$bterm getName]]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set order [open $target/$block.pins w]
puts $order "# $block pin order"
puts $order [format "# die %.3f x %.3f um" [expr {([$die xMax] - [$die xMin]) / double($dbu)}] \
    [expr {([$die yMax] - [$die yMin]) / double($dbu)}]]
puts $order "# offset: pin centre from the west end of the north and south edges, from the south end of the east and west edges"
puts $order [format "# %-6s %5s %10s  %-5s  %-9s  %s" edge order offset_um layer direction pin]
set count 0
set previous ""
foreach pin [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 4 $pins]]] {
    lassign $pin edge twice_offset layer direction name
    if {$edge ne $previous} { set count 0; set previous $edge }
    incr count
    puts $order [format "  %-6s %5d %10.3f  %-5s  %-9s  %s" [lindex $edges $edge] $count \
        [expr {$twice_offset / (2.0 * $dbu)}] $layer $direction $name]
}
close $order
puts "pin order: [llength $pins] pins in $target/$block.pins"
