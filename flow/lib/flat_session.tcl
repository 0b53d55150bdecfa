# ============================================================================
# flat_session.tcl    Flat sta session of the top and its lanes
# ============================================================================

# Any error below stops sta with a non-zero exit, so a check that sources this
# file never runs on a partly read design.

source flow/lib/kit.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# One line for each figure, and the exit status of the check
set misses 0
proc figure {name value limit ok} {
    global misses session_label
    if {!$ok} { incr misses }
    puts [format "FIGURE %-28s %12s   limit %-8s %s   %s" $name $value $limit \
        [expr {$ok ? "PASS" : "FAIL"}] $session_label]
}

proc finish {check} {
    global misses session_label
    puts [format "%s %s: %s" $check $session_label [expr {$misses ? "FAIL, $misses misses" : "PASS"}]]
    exit [expr {$misses ? 1 : 0}]
}

proc require_file {path} {
    if {![file readable $path]} { error "flat session: $path is missing or unreadable" }
    return $path
}

set corner     [setting CORNER SS]
set mode       [setting MODE func]
set views      [setting VIEWS final]
set report_dir [setting REPORT_DIR build/timing_checks]
file mkdir $report_dir

if {$corner ni {SS TT FF}} { error "flat session: CORNER must be SS, TT or FF, not $corner" }
if {$mode ni {func shift}} { error "flat session: MODE must be func or shift, not $mode" }

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so a block's single SPEF serves every
# corner unless the flow wrote one for the corner.
proc final_spef {block} {
    set corner_spef build/$block/6_finish_$::corner.spef
    return [expr {[file exists $corner_spef] ? $corner_spef : "build/$block/6_finish.spef"}]
}

# Final views are the routed netlists and extracted SPEF of each level. Placed
# views are written by placed_views.tcl from the placed databases and carry
# estimated parasitics, for developing the checks before routing.
switch -- $views {
    final {
        set top_netlist  [setting TOP_NETLIST  build/flufftail/6_finish.v]
        set lane_netlist [setting LANE_NETLIST build/fma_lane/6_finish.v]
        set top_spef     [setting TOP_SPEF     [final_spef flufftail]]
        set lane_spef    [setting LANE_SPEF    [final_spef fma_lane]]
        set sign_off     1
    }
    placed {
        set placed_dir   [setting PLACED_DIR build/timing_checks/placed]
        set top_netlist  [setting TOP_NETLIST  $placed_dir/flufftail.v]
        set lane_netlist [setting LANE_NETLIST $placed_dir/fma_lane.v]
        set top_spef     [setting TOP_SPEF     $placed_dir/flufftail_estimated.spef]
        set lane_spef    [setting LANE_SPEF    $placed_dir/fma_lane_estimated.spef]
        set sign_off     0
    }
    default { error "flat session: VIEWS must be final or placed, not $views" }
}

set session_label "flat $mode $corner"
if {!$sign_off} {
    append session_label " (placed views, estimated parasitics, NOT SIGN-OFF)"
    puts "NOTE: placed views with estimated parasitics and no clock tree: figures are NOT SIGN-OFF"
}
puts "views: $top_netlist $lane_netlist"
puts "parasitics: $top_spef $lane_spef"

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
# Standard cells come first, so that the SDC is read in their units (ps and
# fF). The lane's abstract is not read: its netlist stands in its place.
suppress_msg 1212
foreach lib [cell_libs $corner {LVT RVT SLVT}] { read_liberty [require_file $lib] }
foreach macro $kit_macros { read_liberty [require_file [macro_lib $macro]] }

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
read_verilog [require_file $lane_netlist]
read_verilog [require_file $top_netlist]
if {![link_design flufftail]} { error "flat session: flufftail does not link" }

set lanes {}
foreach cell [get_cells -filter "ref_name == fma_lane" *] { lappend lanes [get_full_name $cell] }
set lanes [lsort $lanes]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    error "flat session: expected lanes u_lane0 to u_lane3, found {$lanes}"
}
foreach lane $lanes {
    if {![get_property [get_cells $lane] is_hierarchical]} {
        error "flat session: $lane is a leaf cell, so the lane netlist did not define fma_lane"
    }
}

# Every leaf needs a timing view
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set unmapped {}
foreach cell $leaves {
    if {[get_property $cell liberty_cell] in {"" NULL}} { lappend unmapped [get_full_name $cell] }
}
if {[llength $unmapped]} {
    error "flat session: [llength $unmapped] instances have no Liberty cell, for example [lrange $unmapped 0 4]"
}
puts "linked: [llength $leaves] leaf instances, lanes $lanes"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef [require_file $top_spef]
foreach lane $lanes { read_spef -path $lane [require_file $lane_spef] }

set annotation [sta::redirect_string_begin; report_parasitic_annotation; sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation "\n"] {
    if {[regexp {Found (\d+) (partially )?unannotated drivers} $line -> count]} { incr unannotated $count }
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "flat session: no annotation summary from report_parasitic_annotation"
}
puts "parasitics: $unannotated drivers not fully annotated"
# Estimated parasitics leave the gated clock nets out, so only final views fail here.
if {$sign_off && $unannotated} { error "flat session: $unannotated drivers lack parasitics" }

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival over the propagated tree
set ::clock_tree_built 1
read_sdc [require_file constraints/flufftail_$mode.sdc]
set_propagated_clock [all_clocks]

# The lane SDC derates the banks' typical-only view, and the top SDC cannot name
# them because the top's own runs see the lane as an abstract.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Shift mode clock gates
# ----------------------------------------------------------------------------
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves every gated register of shift mode untimed. test_mode is therefore
# released from case analysis here and its paths are cut instead, as it stays
# at 1 throughout shift. It reaches only the gates' SE pins (checked below), and
# a gate passes the clock whatever its enable, so the clock paths are those of
# shift mode.
set test_enable_pins {}
if {$mode eq "shift"} {
    set nets [list [get_nets test_mode]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set pins [$net connected_pin_iterator]
            while {[$pins has_next]} {
                set pin [$pins next]
                if {[$pin is_hierarchical] || [$pin is_top_level_port]} continue
                set cell [$pin instance]
                set ref  [get_property $cell ref_name]
                if {[regexp {^(BUF|HB)} $ref]} {
                    if {[get_property $pin direction] eq "input"} {
                        lappend next [[get_pins -of_objects $cell -filter "direction == output"] net]
                    }
                } elseif {[string match ICG* $ref] && [get_property $pin lib_pin_name] eq "SE"} {
                    lappend test_enable_pins [get_full_name $pin]
                } else {
                    error "flat session: test_mode reaches [get_full_name $pin] ($ref), not only clock gate SE pins"
                }
            }
            $pins finish
        }
        set nets $next
    }
    if {![llength $test_enable_pins]} { error "flat session: test_mode reaches no clock gate" }
    unset_case_analysis [get_ports test_mode]
    set_false_path -from [get_ports test_mode]
    puts "shift mode: test_mode released from case analysis, it drives [llength $test_enable_pins] clock gate SE pins only"
}
