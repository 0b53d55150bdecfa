# ============================================================================
# lef_read_back.tcl    Block LEF read back against its database
# ============================================================================

source flow/lib/session.tcl
set stage $::env(STAGE)
set lef   $::env(LEF)

read_db $out/$stage.odb
if {![file readable $lef]} { error "lef read-back: $lef is missing" }
read_lef $lef

set misses {}
proc miss {text} { lappend ::misses $text }
proc box_text {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }

set design [ord::get_db_block]
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} { error "lef read-back: $lef defines no MACRO $block" }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die [$design getDieArea]
set die_size [list [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]]
set lef_size [list [$master getWidth] [$master getHeight]]
if {[$master getType] ne "BLOCK"} { miss "class [$master getType], not BLOCK" }
if {$lef_size ne $die_size} { miss "size $lef_size dbu, die $die_size dbu" }

# ----------------------------------------------------------------------------
# Signal pins: direction, layer and shape
# ----------------------------------------------------------------------------
set signal_pins 0
set supply_pins {}
foreach bterm [$design getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} { miss "$name has no LEF pin"; continue }
    if {[$mterm getIoType] ne [$bterm getIoType]} { miss "$name is [$mterm getIoType] in the LEF, [$bterm getIoType] here" }
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$mterm getSigType] ne [$bterm getSigType]} { miss "$name uses [$mterm getSigType] in the LEF" }
        lappend supply_pins $name
        continue
    }
    set expected {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend expected [list [[$box getTechLayer] getName] {*}[box_text $box]] }
    }
    set found {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend found [list [[$box getTechLayer] getName] {*}[box_text $box]] }
    }
    if {[lsort $expected] ne [lsort $found]} { miss "$name shapes [lsort $found] in the LEF, [lsort $expected] here" }
    incr signal_pins
}
foreach mterm [$master getMTerms] {
    if {[$design findBTerm [$mterm getName]] eq "NULL"} { miss "LEF pin [$mterm getName] is no port here" }
}

# ----------------------------------------------------------------------------
# Supply pins and obstructions by layer
# ----------------------------------------------------------------------------
# The layers of the block's own supply pins, and every layer that carries its
# wiring, must come back as supply shapes and obstructions.
proc layer_counts {boxes} {
    set counts [dict create]
    foreach box $boxes { dict incr counts [[$box getTechLayer] getName] }
    return $counts
}

foreach name [lsort $supply_pins] {
    set grid_layers {}
    foreach bpin [[$design findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] { lappend grid_layers [[$box getTechLayer] getName] }
    }
    set boxes {}
    foreach mpin [[$master findMTerm $name] getMPins] { lappend boxes {*}[$mpin getGeometry] }
    set counts [layer_counts $boxes]
    puts "supply $name: $counts"
    foreach layer [lsort -unique $grid_layers] {
        if {![dict exists $counts $layer]} { miss "$name has no LEF shape on its pin layer $layer" }
    }
}
if {[llength $supply_pins] != 2} { miss "supply pins {$supply_pins}, expected VDD and VSS" }

set wired {}
foreach net [$design getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL"} { lappend wired [[$box getTechLayer] getName] }
        }
    }
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set index [$layer getRoutingLevel]
    if {$index >= [[[ord::get_db_tech] findLayer [lindex $route_layers 0]] getRoutingLevel]
        && $index <= [[[ord::get_db_tech] findLayer [lindex $route_layers 1]] getRoutingLevel]} {
        lappend wired [$layer getName]
    }
}
set wired [lsort -unique $wired]
set obstructions [layer_counts [$master getObstructions]]
puts "obstructions: $obstructions"
foreach layer $wired {
    if {![dict exists $obstructions $layer]} { miss "no obstruction on $layer, which carries the block's wiring" }
}

puts "lef read-back $block: [format %.3f [ord::dbu_to_microns [lindex $lef_size 0]]] x\
    [format %.3f [ord::dbu_to_microns [lindex $lef_size 1]]] um, $signal_pins signal pins, supplies $supply_pins,\
    wiring on [join $wired {, }]"
foreach text [lrange $misses 0 19] { puts "FAIL $text" }
puts "lef read-back $block: [expr {[llength $misses] ? "FAIL, [llength $misses] misses" : "PASS"}]"
exit [expr {[llength $misses] ? 1 : 0}]
