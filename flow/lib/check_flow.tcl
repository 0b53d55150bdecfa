# ============================================================================
# check_flow.tcl    Constraint, macro and supply checks on a placed block
# ============================================================================

source flow/lib/session.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_1_global"}]
read_db $out/$stage.odb
read_libraries SS

set failures 0
set passes   0
proc verdict {ok text} {
    global failures passes
    if {$ok} { incr passes; puts "PASS: $text" } else { incr failures; puts "FAIL: $text" }
}

# ----------------------------------------------------------------------------
# Object queries that match nothing
# ----------------------------------------------------------------------------
# Each pattern of each query in the SDC is looked up on its own while the SDC
# is read, so that one dead name in a list of good ones is caught too.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set flags {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-filter -of_objects -regexp_filter}} {
                lappend flags $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend flags $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-of_objects" ni $flags} {
            foreach pattern $patterns {
                if {[llength [checked_QUERY -quiet {*}$flags $pattern]] == 0} {
                    lappend ::unmatched "QUERY $pattern"
                }
            }
        }
        return [checked_QUERY {*}$args]
    }]
}
read_mode func
foreach query $queries {
    rename $query {}
    rename checked_$query $query
}
verdict [expr {[llength $unmatched] == 0}] "every SDC query matches an object ([llength $unmatched] do not)"
foreach miss $unmatched { puts "    no match: $miss" }

# ----------------------------------------------------------------------------
# Unconstrained endpoints and missing clocks or port delays
# ----------------------------------------------------------------------------
proc read_report {file} {
    set handle [open $file]
    set text [string trim [read $handle]]
    close $handle
    return $text
}

set report $out/reports/check_setup
check_setup -verbose -no_clock -no_input_delay -no_output_delay -multiple_clock -loops \
    -generated_clocks > $report.rpt
check_setup -verbose -unconstrained_endpoints > $report.endpoints.rpt
set findings [split [read_report $report.rpt] \n]
foreach line [split [read_report $report.endpoints.rpt] \n] {
    set pin_name [string trim $line]
    if {[string match "Warning:*" $pin_name] || $pin_name eq ""} { continue }
    lappend findings "unconstrained endpoint $pin_name"
}
set findings [lsearch -all -inline -not $findings {}]
verdict [expr {[llength $findings] == 0}] \
    "no unconstrained endpoint, unclocked register or port without delay"
foreach line [lrange $findings 0 20] { puts "    $line" }

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------
# Every block lies inside the core on the site grid with an orientation that
# its LEF allows, and no two blocks overlap.
set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set site [[lindex [$block_db getRows] 0] getSite]
set site_step_x [$site getWidth]
set site_step_y [$site getHeight]
set boxes {}
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { continue }
    set name [$inst getName]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {([$box xMin] - [$core xMin]) % $site_step_x == 0 &&
                       ([$box yMin] - [$core yMin]) % $site_step_y == 0}]
    set orient [$inst getOrient]
    set allowed {R0}
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed MX MY R180 }
    if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    verdict [expr {$inside && $on_grid && $orient in $allowed && $fixed}] \
        "macro $name at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $orient is legal"
    foreach {other other_box} $boxes {
        set overlap [expr {min([$box xMax], [lindex $other_box 2]) > max([$box xMin], [lindex $other_box 0]) &&
                           min([$box yMax], [lindex $other_box 3]) > max([$box yMin], [lindex $other_box 1])}]
        if {$overlap} { verdict 0 "macro $name overlaps $other" }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict [expr {[llength $boxes] > 0}] "the block holds [expr {[llength $boxes] / 2}] macros"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block_db getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 5} { puts "    open supply pin: [$inst getName]/[[$pin getMTerm] getName]" }
        }
    }
}
verdict [expr {$open_supplies == 0}] "every supply pin is on a net ($open_supplies open)"
# Before legalization the cells sit off their rows, so only the grid and the
# fixed instances are judged then
set grid_args [expr {$stage eq "3_1_global" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    verdict [expr {![catch {check_power_grid -net $net {*}$grid_args}]}] "$net grid reaches every instance"
}

puts "$passes passed, $failures failed"
if {$failures} { exit 1 }
