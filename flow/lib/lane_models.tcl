# ============================================================================
# lane_models.tcl    Slack at the lane pins, flat or on models
# ============================================================================

# SESSION=flat times the top with the lanes' netlists (flat_session.tcl).
# SESSION=model reads the hand-off views under VIEW_ROOT/BLOCK/views instead:
# the top's netlist, SPEF and SDC, and the lane's model of the corner and mode.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set session [setting SESSION model]

if {$session eq "flat"} {
    source flow/lib/flat_session.tcl
} elseif {$session eq "model"} {
    source flow/lib/kit.tcl
    set corner     [setting CORNER SS]
    set mode       [setting MODE func]
    set views      [setting VIEW_ROOT build]
    set report_dir [setting REPORT_DIR build/timing_checks]
    file mkdir $report_dir
    if {$corner ni {SS TT FF}} { error "lane models: CORNER must be SS, TT or FF, not $corner" }
    if {$mode ni {func shift}} { error "lane models: MODE must be func or shift, not $mode" }
    set session_label "lane models $mode $corner"

    set misses 0
    proc figure {name value limit ok} {
        global misses session_label
        if {!$ok} { incr misses }
        puts [format "FIGURE %-28s %12s   limit %-8s %s   %s" $name $value $limit \
            [expr {$ok ? "PASS" : "FAIL"}] $session_label]
    }
    proc require_file {path} {
        if {![file readable $path]} { error "lane models: $path is missing or unreadable" }
        return $path
    }

    # Libraries of one corner, the lane's model of the mode
    suppress_msg 1212
    foreach lib [cell_libs $corner {LVT RVT SLVT}] { read_liberty [require_file $lib] }
    foreach macro $kit_macros { read_liberty [require_file [macro_lib $macro]] }
    set lane_model $views/fma_lane/views/fma_lane_$corner[expr {$mode eq "func" ? "" : "_$mode"}].lib
    read_liberty [require_file $lane_model]
    puts "lane model: $lane_model"

    # Top netlist with the lanes as leaf cells
    read_verilog [require_file $views/flufftail/views/flufftail.v]
    if {![link_design flufftail]} { error "lane models: flufftail does not link" }
    set lanes {}
    foreach cell [get_cells -filter "ref_name == fma_lane" *] {
        if {[get_property $cell is_hierarchical]} { error "lane models: [get_full_name $cell] is not a leaf" }
        if {[get_property $cell liberty_cell] in {"" NULL}} { error "lane models: [get_full_name $cell] has no model" }
        lappend lanes [get_full_name $cell]
    }
    set lanes [lsort $lanes]
    if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} { error "lane models: expected lanes u_lane0 to u_lane3, found {$lanes}" }
    set unmapped 0
    foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
        if {[get_property $cell liberty_cell] in {"" NULL}} { incr unmapped }
    }
    if {$unmapped} { error "lane models: $unmapped instances have no Liberty cell" }

    # Parasitics of the corner
    read_spef [require_file $views/flufftail/views/flufftail_$corner.spef]
    set annotation [sta::redirect_string_begin; report_parasitic_annotation; sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "lane models: no annotation summary from report_parasitic_annotation"
    }
    if {$unannotated} { error "lane models: $unannotated drivers lack parasitics" }

    # The SDC as handed off, resolved against this layout
    set ::clock_tree_built 1
    read_sdc [require_file $views/flufftail/views/flufftail_$mode.sdc]
    set_propagated_clock [all_clocks]

    # Shift mode clock gates, as in the flat session
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports test_mode]
        set_false_path -from [get_ports test_mode]
    }
} else {
    error "lane models: SESSION must be flat or model, not $session"
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
if {![string is double -strict $setup_wns] || ![string is double -strict $hold_wns]} {
    error "lane models: no constrained path ($setup_wns, $hold_wns)"
}
figure setup_wns_ps [format %.1f $setup_wns] none 1
figure setup_tns_ps [format %.1f [total_negative_slack -max]] none 1
figure hold_wns_ps  [format %.1f $hold_wns] none 1
figure hold_tns_ps  [format %.1f [total_negative_slack -min]] none 1

# ----------------------------------------------------------------------------
# Lane pins
# ----------------------------------------------------------------------------
# On a model the lane pin is the check or the arc itself. Flat, an input is
# read at its loads inside the lane and an output at its driver there, which
# carry the worst path through the pin.
proc inner_pins {lane port direction} {
    set found {}
    set net [get_nets -quiet $lane/$port]
    if {$net eq ""} { return $found }
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_hierarchical] || [$pin is_top_level_port]} continue
        if {![string match $lane/* [get_full_name $pin]]} continue
        set pin_direction [get_property $pin direction]
        if {($direction eq "input" && $pin_direction eq "input") || ($direction eq "output" && $pin_direction eq "output")} {
            lappend found $pin
        }
    }
    $pins finish
    return $found
}

proc pin_slack {pins side} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e29} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set table $report_dir/lane_pins_${session}_${mode}_$corner.tsv
set handle [open $table w]
puts $handle "lane\tpin\tdirection\tsetup_ps\thold_ps"
set rows 0
foreach lane $lanes {
    set ports {}
    foreach pin [get_pins -of_objects [get_cells $lane]] { lappend ports [get_full_name $pin] }
    foreach port [lsort -dictionary $ports] {
        set name [lindex [split $port /] end]
        if {$name in {clk VDD VSS}} continue
        set direction [get_property [get_pins $port] direction]
        if {$session eq "model"} {
            set pins [list [get_pins $port]]
        } else {
            set pins [inner_pins $lane $name $direction]
        }
        puts $handle [join [list $lane $name $direction [pin_slack $pins max] [pin_slack $pins min]] "\t"]
        incr rows
    }
}
close $handle
if {$rows == 0} { error "lane models: no lane pin found" }
puts "lane pins: $rows rows in $table"
