# ============================================================================
# clock_balance.tcl    Stray clock sinks and delay buffers on the routed tree
# ============================================================================
# The tree builder balances its sinks on its own wire estimate. On extracted
# wires some of the delay buffers it put in make the skew worse:
#
# - At the top, on R16's routed top, they left the lane clock pins 30.7 ps
#   apart at SS and the top's registers so late that the flat clock skew was
#   117.9 ps against 100 ps (R16 record, section 5.4).
# - In the lane, on R18's routed lane, the load buffer's branch on the lane's
#   root clock ends 11.4 ps after the latest register under the block gate,
#   and the lane spans 62.9 ps at SS against its 50 ps budget (R19 record).
#
# Sourced by eco.tcl inside its incremental routing window, with the extracted
# parasitics read. The sinks are split into groups, each with its earliest and
# latest arrival and the delay buffers above it:
#
# - With clock_balance_roots (the top): the top's own sinks below the branch
#   root, and for each lane its clock pin plus the lane model's shortest and
#   longest clock paths. The estimate is the flat skew.
# - Without (a level with no partitions): every register and macro clock pin
#   of the clock, grouped by the delay buffers above it. The estimate is the
#   level's own skew.
#
# Delay buffers are taken out one at a time, the one that lowers the estimate
# most first, while the estimate falls by at least the step set in the
# block's setup. A buffer's removal is counted as the delay from its input to
# its output, moved off every group below it.
#
# Reads clock_balance_clock, clock_balance_step (ps) and, at the top,
# clock_balance_roots (pins at the head of each group: the top's branch root
# and the lane clock pins) and clock_balance_model (the lane's Liberty view at
# SS).

proc balance_lib_path {file type} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
        error "clock balance: no $type in $file"
    }
    return $value
}

proc balance_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} { error "clock balance: no arrival at [get_full_name $pin]" }
    return $value
}

# A pin by a name without brackets: a root, or a delay buffer's pin
proc balance_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { error "clock balance: [llength $pin] pins match $name" }
    return $pin
}

# Clock pins of the top's own sinks on the balanced clock: registers and
# macros, not the partitions
proc balance_top_sinks {} {
    set sinks {}
    set clock [get_clocks $::clock_balance_clock]
    foreach pin [all_registers -clock_pins] {
        if {[regexp {^u_lane\d+/} [get_full_name $pin]]} continue
        if {$clock in [get_property $pin clocks]} { lappend sinks $pin }
    }
    foreach cell [get_cells -quiet -filter "ref_name =~ fakeregfile*" *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock] && $clock in [get_property $pin clocks]} { lappend sinks $pin }
        }
    }
    if {![llength $sinks]} { error "clock balance: no top sinks" }
    return $sinks
}

# Delay buffers on the way from the clock port to a pin. A clock gate is
# followed through its clock input.
proc balance_chain_of {pin} {
    set found {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} { return $found }
        set inst [get_cells -of_objects $driver]
        set name [get_full_name $inst]
        if {[string match delaybuf_* $name]} { lappend found $name }
        set pin [get_pins -of_objects $inst -filter "direction==input"]
        if {[llength $pin] > 1} { set pin [get_pins -quiet -of_objects $inst -filter "direction==input&&name==CLK"] }
        if {[llength $pin] != 1} { error "clock balance: $name has no single clock input" }
    }
    error "clock balance: no clock port above [get_full_name $pin]"
}

proc balance_chain {root} {
    return [balance_chain_of [balance_pin $root]]
}

# Earliest and latest arrival over every group, each moved by its shift
proc balance_estimate {shift} {
    global balance_groups
    set low 1e30
    set high -1e30
    dict for {group range} $balance_groups {
        lassign $range early late
        set moved [dict get $shift $group]
        set low  [expr {min($low,  $early + $moved)}]
        set high [expr {max($high, $late + $moved)}]
    }
    return [expr {$high - $low}]
}

# Groups of the top: its own sinks, and each lane as its clock pin plus the
# lane model's clock paths. Fills balance_groups and the delay buffers above
# each group.
proc balance_top_groups {} {
    global clock_balance_roots clock_balance_model balance_groups balance_below
    set lane_min [balance_lib_path $clock_balance_model min_clock_tree_path]
    set lane_max [balance_lib_path $clock_balance_model max_clock_tree_path]
    set top_arrivals {}
    foreach pin [balance_top_sinks] { lappend top_arrivals [balance_arrival $pin] }
    set top_low  [tcl::mathfunc::min {*}$top_arrivals]
    set top_high [tcl::mathfunc::max {*}$top_arrivals]
    puts [format "clock balance: top sinks %.1f to %.1f ps, lane paths %.1f to %.1f ps" \
        $top_low $top_high $lane_min $lane_max]
    dict set balance_groups top [list $top_low $top_high]
    set lanes 0
    foreach root $clock_balance_roots {
        set group [expr {[regexp {^(u_lane\d+)/} $root -> lane] ? $lane : "top"}]
        if {$group ne "top"} {
            set arrival [balance_arrival [balance_pin $root]]
            puts [format "clock balance: %s clock pin %.1f ps" $group $arrival]
            dict set balance_groups $group [list [expr {$arrival + $lane_min}] [expr {$arrival + $lane_max}]]
            incr lanes
        }
        foreach name [balance_chain $root] { dict lappend balance_below $name $group }
    }
    if {$lanes == 0} { error "clock balance: no lane clock pin among the roots" }
}

# Groups of a level without partitions: its register and macro clock pins on
# the balanced clock, one group for each set of delay buffers above them
proc balance_sink_groups {} {
    global clock_balance_clock balance_groups balance_below
    set clock [get_clocks $clock_balance_clock]
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {$clock in [get_property $pin clocks]} { lappend pins $pin }
    }
    foreach cell [get_cells -quiet -filter "ref_name =~ fakeregfile*" *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock] && $clock in [get_property $pin clocks]} { lappend pins $pin }
        }
    }
    if {![llength $pins]} { error "clock balance: no sinks on $clock_balance_clock" }
    set chains [dict create]
    foreach pin $pins {
        set arrival [balance_arrival $pin]
        set chain [balance_chain_of $pin]
        set group [expr {[llength $chain] ? [join $chain ,] : "(none)"}]
        if {![dict exists $balance_groups $group]} {
            dict set balance_groups $group [list $arrival $arrival]
            dict set chains $group $chain
        } else {
            lassign [dict get $balance_groups $group] early late
            dict set balance_groups $group [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
        }
    }
    dict for {group chain} $chains {
        foreach name $chain { dict lappend balance_below $name $group }
    }
    puts "clock balance: [llength $pins] sinks in [dict size $balance_groups] groups"
}

proc balance_remove {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {[llength [$out_net getBTerms]]} { error "clock balance: $name drives a port" }
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

proc balance_clock {} {
    global clock_balance_step balance_groups balance_below
    set balance_groups [dict create]
    set balance_below [dict create]
    if {[info exists ::clock_balance_roots]} {
        balance_top_groups
    } else {
        balance_sink_groups
    }
    set shift [dict create]
    foreach group [dict keys $balance_groups] { dict set shift $group 0.0 }
    set delay [dict create]
    dict for {name groups} $balance_below {
        dict set delay $name [expr {[balance_arrival [balance_pin $name/Y]] - [balance_arrival [balance_pin $name/A]]}]
    }

    set estimate [balance_estimate $shift]
    puts [format "clock balance: skew estimate %.1f ps" $estimate]
    set removed {}
    while 1 {
        set best ""
        set best_estimate $estimate
        dict for {name groups} $balance_below {
            if {$name in $removed} continue
            set trial $shift
            foreach group [lsort -unique $groups] { dict set trial $group [expr {[dict get $trial $group] - [dict get $delay $name]}] }
            set value [balance_estimate $trial]
            if {$value < $best_estimate} { set best $name; set best_estimate $value; set best_shift $trial }
        }
        if {$best eq "" || $estimate - $best_estimate < $clock_balance_step} break
        set above [lsort -unique [dict get $balance_below $best]]
        puts [format "clock balance: remove %s (%.1f ps, above %d groups: %s): estimate %.1f ps" $best \
            [dict get $delay $best] [llength $above] [string range [join $above " "] 0 160] $best_estimate]
        lappend removed $best
        set shift $best_shift
        set estimate $best_estimate
    }
    foreach name $removed { balance_remove $name }
    if {[info exists ::clock_balance_roots]} {
        dict for {group value} $shift { puts [format "clock balance: %s moves %.1f ps" $group $value] }
    }
    puts "clock balance: [llength $removed] delay buffers removed, skew estimate [format %.1f $estimate] ps"
    return $removed
}

# ----------------------------------------------------------------------------
# Stray clock sinks
# ----------------------------------------------------------------------------
# The tree builder moves each clock gate towards its registers and builds the
# gate's tree over where most of them are. A register left far from the rest
# of its gate's registers can then hang on a long leaf wire. In R20's lane one
# register sat 64.3 um from the leaf buffer that drove it, with every other
# leaf of its gate further still, and its clock pin's slew at TT was 63.8 ps
# against the 60 ps that sign-off allows for a clock pin; every other register
# was within 40 um of its leaf buffer, at 38 ps or less (R20 record).
#
# A register clock pin more than clock_stray_um from the buffer that drives it
# gets a buffer of its own (the smallest of the tree's buffers) halfway along,
# on the same leaf net, so the pin keeps its clock and its gate. The buffers
# go in before the delay buffers are balanced; the new nets have no extracted
# parasitics until the new route.

proc stray_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {double(abs($ax - $bx) + abs($ay - $by)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc balance_strays {} {
    global clock_stray_um cts_buffers
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [lindex $cts_buffers 0]]
    set clock [get_clocks $::clock_balance_clock]
    set strays {}
    foreach pin [all_registers -clock_pins] {
        if {$clock ni [get_property $pin clocks]} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {$driver eq ""} continue
        if {![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set leaf [[sta::sta_to_db_pin $driver] getInst]
        set distance [stray_distance [$iterm getInst] $leaf]
        if {$distance <= $clock_stray_um} continue
        lappend strays [list $iterm $leaf $distance [get_full_name $pin] [get_full_name $driver]]
    }
    set count 0
    foreach stray $strays {
        lassign $stray iterm leaf distance pin_name driver_name
        set name "straybuf_${count}_$::clock_balance_clock"
        set inst [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_out"]
        $net setSigType CLOCK
        lassign [$leaf getLocation] lx ly
        lassign [[$iterm getInst] getLocation] sx sy
        $inst setLocation [expr {($lx + $sx) / 2}] [expr {($ly + $sy) / 2}]
        $inst setPlacementStatus PLACED
        set leaf_net [$iterm getNet]
        $iterm disconnect
        [$inst findITerm A] connect $leaf_net
        [$inst findITerm Y] connect $net
        $iterm connect $net
        puts [format "clock strays: %s, %.1f um from %s, gets %s halfway" $pin_name $distance $driver_name $name]
        incr count
    }
    puts "clock strays: $count stray clock pins buffered"
    return $count
}
