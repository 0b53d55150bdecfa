# ============================================================================
# clock_insertion.tcl    Clock arrival at every flop and macro clock pin
# ============================================================================

source flow/lib/flat_session.tcl

set insertion_limit 595.0
set skew_limit      100.0

# The arrivals are nominal: the SDC's OCV derates are timing margins, not part
# of the tree's delay, so they are removed for this measurement.
unset_timing_derate

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Flops come from all_registers. A macro's write clock has no clock-to-output
# arc, so all_registers leaves it out, and every clock pin of a macro is taken
# from the macro itself. Clock gates are no sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $kit_macros} { lappend sinks $pin }
}
set flop_count [llength $sinks]
foreach macro [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    if {[get_property $macro ref_name] ni $kit_macros} continue
    foreach pin [get_pins -of_objects $macro] {
        if {[get_property $pin is_clock]} { lappend sinks $pin }
    }
}
set macro_count [expr {[llength $sinks] - $flop_count}]
if {$flop_count == 0 || $macro_count == 0} {
    error "clock insertion: found $flop_count flop and $macro_count macro clock pins"
}

# ----------------------------------------------------------------------------
# Arrivals by clock and group
# ----------------------------------------------------------------------------
set arrivals [dict create]
set unclocked {}
foreach pin $sinks {
    set name  [get_full_name $pin]
    set clock [get_property $pin clocks]
    set time  [get_property $pin arrival_max_rise]
    if {[llength $clock] != 1 || ![string is double -strict $time]} {
        lappend unclocked $name
        continue
    }
    set kind  [expr {[get_property [$pin instance] ref_name] in $kit_macros ? "macro" : "flop"}]
    set level [expr {[regexp {^(u_lane\d+)/} $name -> lane] ? $lane : "top"}]
    dict lappend arrivals [get_property $clock name] [list $time $name $level $kind]
}
foreach clock [dict keys $arrivals] {
    if {$clock ni {clk clk_reg}} { error "clock insertion: sinks on unexpected clock $clock" }
}

proc spread {entries} {
    set times {}
    foreach entry $entries { lappend times [lindex $entry 0] }
    set total [tcl::mathop::+ {*}$times]
    return [list [tcl::mathfunc::min {*}$times] [expr {$total / [llength $times]}] \
        [tcl::mathfunc::max {*}$times] [llength $times]]
}

set report $report_dir/clock_insertion_$corner.rpt
set handle [open $report w]
puts $handle "Clock arrival from the clock port, nominal, $session_label"
puts $handle [format "\n%-8s %-10s %-6s %8s %8s %8s %8s" Clock Level Kind Sinks "Min ps" "Mean ps" "Max ps"]

foreach clock {clk clk_reg} {
    if {![dict exists $arrivals $clock]} { error "clock insertion: no sink is clocked by $clock" }
    set entries [dict get $arrivals $clock]

    # Group table
    set groups [dict create]
    foreach entry $entries { dict lappend groups "[lindex $entry 2] [lindex $entry 3]" $entry }
    foreach group [lsort [dict keys $groups]] {
        lassign [spread [dict get $groups $group]] low mean high count
        puts $handle [format "%-8s %-10s %-6s %8d %8.1f %8.1f %8.1f" $clock {*}$group $count $low $mean $high]
    }

    # Latest and earliest sinks
    set sorted [lsort -real -index 0 $entries]
    puts $handle "\n$clock latest sinks"
    foreach entry [lrange [lreverse $sorted] 0 9] { puts $handle [format "  %8.1f  %s" {*}[lrange $entry 0 1]] }
    puts $handle "$clock earliest sinks"
    foreach entry [lrange $sorted 0 9] { puts $handle [format "  %8.1f  %s" {*}[lrange $entry 0 1]] }

    lassign [spread $entries] low mean high count
    set latest   [lindex $sorted end 1]
    set earliest [lindex $sorted 0 1]
    puts "$clock: $count sinks, latest $latest, earliest $earliest"
    if {$clock eq "clk"} {
        figure clk_insertion_max_ps  [format %.1f $high] "<= $insertion_limit" [expr {$high <= $insertion_limit}]
        figure clk_skew_ps           [format %.1f [expr {$high - $low}]] "<= $skew_limit" [expr {$high - $low <= $skew_limit}]
        figure clk_insertion_min_ps  [format %.1f $low]  none 1
        figure clk_insertion_mean_ps [format %.1f $mean] none 1
    } else {
        figure clk_reg_insertion_max_ps  [format %.1f $high] none 1
        figure clk_reg_skew_ps           [format %.1f [expr {$high - $low}]] none 1
        figure clk_reg_insertion_min_ps  [format %.1f $low]  none 1
        figure clk_reg_insertion_mean_ps [format %.1f $mean] none 1
    }
}

# Lane clock pins, read at the loads of each lane's clock port
puts $handle "\nLane clock pins (loads of the clk port inside the lane)"
foreach lane $lanes {
    set times {}
    set pins [[get_nets $lane/clk] connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_hierarchical] || [$pin is_top_level_port] || ![string match $lane/* [get_full_name $pin]]} continue
        if {[get_property $pin direction] ne "input"} continue
        lappend times [get_property $pin arrival_max_rise]
    }
    $pins finish
    if {![llength $times]} { error "clock insertion: no load of $lane/clk" }
    set pin_arrival [tcl::mathfunc::max {*}$times]
    puts $handle [format "  %-8s %8.1f" $lane $pin_arrival]
    puts [format "%s clock pin: %.1f ps" $lane $pin_arrival]
}

# Skew inside each level, and the units that set it. A unit is the first
# instance in a sink's path, with the instance below it where that is one too,
# and the indices taken out: g_pipe[].u_pipe, u_collector, u_issue.u_inflight.
proc unit_of {name} {
    regsub {^u_lane\d+/} $name {} name
    set parts [split [string range $name 0 [expr {[string last / $name] - 1}]] .]
    if {[llength $parts] == 1} {
        set unit "(registers of the level itself)"
    } elseif {[llength $parts] > 2 && [regexp {^[ug]_} [lindex $parts 1]]} {
        set unit [join [lrange $parts 0 1] .]
    } else {
        set unit [lindex $parts 0]
    }
    regsub -all {\[\d+\]} $unit {[]} unit
    regsub {_reg$} $unit {} unit
    return $unit
}
puts $handle "\nSkew inside each level on clk, and its units (earliest first)"
set levels [dict create]
foreach entry [dict get $arrivals clk] { dict lappend levels [lindex $entry 2] $entry }
foreach level [lsort [dict keys $levels]] {
    set entries [dict get $levels $level]
    lassign [spread $entries] low mean high count
    puts $handle [format "\n%-8s %6d sinks %8.1f to %8.1f ps, skew %6.1f ps" $level $count $low $high [expr {$high - $low}]]
    if {$level ne "top"} {
        figure ${level}_skew_ps [format %.1f [expr {$high - $low}]] none 1
    }
    set units [dict create]
    foreach entry $entries { dict lappend units [unit_of [lindex $entry 1]] $entry }
    set rows {}
    foreach unit [dict keys $units] { lappend rows [list $unit {*}[spread [dict get $units $unit]]] }
    foreach row [lsort -real -index 1 $rows] {
        lassign $row unit low mean high count
        puts $handle [format "  %-44s %6d %8.1f %8.1f %8.1f" $unit $count $low $mean $high]
    }
}

puts $handle "\nSinks without a clock arrival: [llength $unclocked]"
foreach name $unclocked { puts $handle "  $name" }
close $handle

figure sinks_without_clock [llength $unclocked] 0 [expr {[llength $unclocked] == 0}]
puts "sinks: $flop_count flop and $macro_count macro clock pins; report: $report"
finish "clock insertion"
