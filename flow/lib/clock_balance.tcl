# ============================================================================
# clock_balance.tcl    Delay buffers above the partitions, on extracted wires
# ============================================================================
# The tree builder balances the top's branch and the four lane clock pins on
# its own wire estimate, and delays the top's branch to the longest clock path
# of the lane model. On R16's routed top that left the lane clock pins 30.7 ps
# apart at SS and the top's registers so late that the flat clock skew was
# 117.9 ps against 100 ps (R16 record, section 5.4).
#
# Sourced by eco.tcl inside its incremental routing window, with the extracted
# parasitics read. The flat skew is estimated from the top's own sinks and,
# for each lane, its clock pin plus the lane model's shortest and longest clock
# paths. Delay buffers that the tree builder put above the top's branch root
# and the lane clock pins are taken out one at a time, the one that lowers the
# estimate most first, while the estimate falls by at least the step set in
# the block's setup. A buffer's removal is counted as the delay from its input
# to its output, moved off every group below it.
#
# Reads clock_balance_clock, clock_balance_roots (pins at the head of each
# group: the top's branch root and the lane clock pins), clock_balance_model
# (the lane's Liberty view at SS) and clock_balance_step (ps).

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

# Delay buffers on the way from the clock port to a root pin
proc balance_chain {root} {
    set block [ord::get_db_block]
    set found {}
    set pin [balance_pin $root]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} { return $found }
        set inst [get_cells -of_objects $driver]
        set name [get_full_name $inst]
        if {[string match delaybuf_* $name]} { lappend found $name }
        set pin [get_pins -of_objects $inst -filter "direction==input"]
        if {[llength $pin] != 1} { error "clock balance: $name has [llength $pin] inputs" }
    }
    error "clock balance: no clock port above $root"
}

proc balance_estimate {shift} {
    global balance_top_low balance_top_high balance_pins balance_lane_min balance_lane_max
    set top [dict get $shift top]
    set low  [expr {$balance_top_low + $top}]
    set high [expr {$balance_top_high + $top}]
    dict for {group pin_arrival} $balance_pins {
        set arrival [expr {$pin_arrival + [dict get $shift $group]}]
        set low  [expr {min($low,  $arrival + $balance_lane_min)}]
        set high [expr {max($high, $arrival + $balance_lane_max)}]
    }
    return [expr {$high - $low}]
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
    global clock_balance_roots clock_balance_model clock_balance_step
    global balance_top_low balance_top_high balance_pins balance_lane_min balance_lane_max

    set balance_lane_min [balance_lib_path $clock_balance_model min_clock_tree_path]
    set balance_lane_max [balance_lib_path $clock_balance_model max_clock_tree_path]
    set top_arrivals {}
    foreach pin [balance_top_sinks] { lappend top_arrivals [balance_arrival $pin] }
    set balance_top_low  [tcl::mathfunc::min {*}$top_arrivals]
    set balance_top_high [tcl::mathfunc::max {*}$top_arrivals]

    # Groups and the delay buffers above them
    set balance_pins [dict create]
    set shift [dict create top 0.0]
    set below [dict create]
    foreach root $clock_balance_roots {
        set group [expr {[regexp {^(u_lane\d+)/} $root -> lane] ? $lane : "top"}]
        if {$group ne "top"} {
            dict set balance_pins $group [balance_arrival [balance_pin $root]]
            dict set shift $group 0.0
        }
        foreach name [balance_chain $root] { dict lappend below $name $group }
    }
    if {[dict size $balance_pins] == 0} { error "clock balance: no lane clock pin among the roots" }
    set delay [dict create]
    dict for {name groups} $below {
        dict set delay $name [expr {[balance_arrival [balance_pin $name/Y]] - [balance_arrival [balance_pin $name/A]]}]
    }

    set estimate [balance_estimate $shift]
    puts [format "clock balance: top sinks %.1f to %.1f ps, lane paths %.1f to %.1f ps, flat skew estimate %.1f ps" \
        $balance_top_low $balance_top_high $balance_lane_min $balance_lane_max $estimate]
    dict for {group arrival} $balance_pins { puts [format "clock balance: %s clock pin %.1f ps" $group $arrival] }
    set removed {}
    while 1 {
        set best ""
        set best_estimate $estimate
        dict for {name groups} $below {
            if {$name in $removed} continue
            set trial $shift
            foreach group [lsort -unique $groups] { dict set trial $group [expr {[dict get $trial $group] - [dict get $delay $name]}] }
            set value [balance_estimate $trial]
            if {$value < $best_estimate} { set best $name; set best_estimate $value; set best_shift $trial }
        }
        if {$best eq "" || $estimate - $best_estimate < $clock_balance_step} break
        puts [format "clock balance: remove %s (%.1f ps, above %s): estimate %.1f ps" $best \
            [dict get $delay $best] [join [lsort -unique [dict get $below $best]] ,] $best_estimate]
        lappend removed $best
        set shift $best_shift
        set estimate $best_estimate
    }
    foreach name $removed { balance_remove $name }
    dict for {group value} $shift { puts [format "clock balance: %s moves %.1f ps" $group $value] }
    puts "clock balance: [llength $removed] delay buffers removed, flat skew estimate [format %.1f $estimate] ps"
    return $removed
}
