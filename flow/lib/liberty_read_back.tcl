# ============================================================================
# liberty_read_back.tcl    Block timing models read back in OpenSTA
# ============================================================================

# Every model of the block must load, hold the block's cell and give it the
# pins of the pin order file with their directions, and the supplies.

# OpenSTA matches each later model of the cell against the first one read and
# warns of every arc that differs; the shift models lack the held pins' arcs.
suppress_msg 1111

set block  $::env(BLOCK)
set views  [expr {[info exists ::env(VIEW_ROOT)] ? $::env(VIEW_ROOT) : "build"}]/$block/views
set misses {}

set pin_file $views/$block.pins
if {![file readable $pin_file]} { error "liberty read-back: $pin_file is missing" }
set expected [dict create]
set handle [open $pin_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s+\S+\s+\d+\s+\S+\s+\S+\s+(input|output)\s+(\S+)$} $line -> direction name]} {
        dict set expected $name $direction
    }
}
close $handle
if {![dict size $expected]} { error "liberty read-back: no pins in $pin_file" }

foreach corner {SS TT FF} {
    foreach suffix {"" _shift} {
        set library ${block}_$corner$suffix
        set file $views/$library.lib
        if {![file readable $file]} { lappend misses "$file is missing"; continue }
        read_liberty $file
        if {[get_lib_cells -quiet $library/$block] eq ""} { lappend misses "$library holds no cell $block"; continue }

        # Bus ports are listed with their bits, so each bit is taken once
        set found [dict create]
        foreach port [get_lib_pins $library/$block/*] {
            if {[$port is_bus]} {
                set members [$port member_iterator]
                while {[$members has_next]} {
                    set member [$members next]
                    dict set found [$member name] [get_property $member direction]
                }
                $members finish
            } else {
                dict set found [$port name] [get_property $port direction]
            }
        }
        foreach supply {VDD VSS} {
            if {![dict exists $found $supply]} { lappend misses "$library has no $supply pin" }
            dict unset found $supply
        }
        set wrong 0
        dict for {name direction} $expected {
            if {![dict exists $found $name] || [dict get $found $name] ne $direction} { incr wrong }
        }
        set extra [expr {[dict size $found] - ([dict size $expected] - $wrong)}]
        if {$wrong || $extra} { lappend misses "$library: $wrong pins missing or of another direction, $extra extra" }
        puts "$library: [dict size $found] signal pins"
    }
}

foreach text $misses { puts "FAIL $text" }
puts "liberty read-back $block: [expr {[llength $misses] ? "FAIL, [llength $misses] misses" : "PASS"}]"
exit [expr {[llength $misses] ? 1 : 0}]
