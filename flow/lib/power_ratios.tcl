# ============================================================================
# power_ratios.tcl    Standard-cell power of each bench run, typical
# ============================================================================

source flow/lib/flat_session.tcl

if {$corner ne "TT"} { error "power ratios: the limits hold at the typical corner, not $corner" }
set scope [setting VCD_SCOPE power_trace/bench/dut]
set runs  [setting POWER_RUNS ""]
foreach name {workload idle onepipe} {
    if {![dict exists $runs $name]} { error "power ratios: POWER_RUNS names no $name dump" }
}

# Limits of idle and one-pipe power against full load
set limits {idle 0.15 onepipe 0.60}

# The kit's leakiest cell (BUFx16f, SLVT) leaks about 0.1 uW at TT. A cell
# ten times over that is a bad reading: in one trial, 203 cells of an
# unchanged netlist read up to 0.39 mW each.
set leakage_bound 1e-6
set standard_cells {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    if {![string match fakeregfile_* [get_property $cell ref_name]]} { lappend standard_cells $cell }
}
set leaky_cells 0

# ----------------------------------------------------------------------------
# Power of each run
# ----------------------------------------------------------------------------
# Macros are left out: the limits cover standard cells, and the SRAMs are
# counted apart at their specified 1.0 mW.
set report $report_dir/power_TT.rpt
set handle [open $report w]
puts $handle "Power at TT over each run's measured window, $session_label"
close $handle

set groups {total sequential combinational clock macro pad}
set cell_power [dict create]
set annotated_pins {}
set unannotated_pins 0
foreach name {workload idle onepipe} {
    set dump [require_file [dict get $runs $name]]
    set text [sta::redirect_string_begin; read_vcd -scope $scope $dump; sta::redirect_string_end]
    if {![regexp {Annotated (\d+) pin activities} $text -> annotated] || $annotated == 0} {
        error "power ratios: $dump annotated no pin under $scope"
    }
    set coverage [sta::redirect_string_begin; report_activity_annotation; sta::redirect_string_end]
    if {![regexp {unannotated\s+(\d+)} $coverage -> unannotated]} {
        error "power ratios: no annotation summary for $dump"
    }
    # Each dump must set every pin that the one before set, or stale activity stays
    if {[llength $annotated_pins] && $annotated != [lindex $annotated_pins 0]} {
        error "power ratios: $dump annotated $annotated pins, the first dump [lindex $annotated_pins 0]"
    }
    lappend annotated_pins $annotated
    set unannotated_pins [expr {max($unannotated_pins, $unannotated)}]

    set values [sta::design_power [sta::cmd_scene]]
    if {[llength $values] != 24} { error "power ratios: design_power gave [llength $values] values, not 24" }
    set power [dict create]
    foreach group $groups index {0 4 8 12 16 20} {
        dict set power $group [lindex $values [expr {$index + 3}]]
    }
    set parts [expr {[dict get $power sequential] + [dict get $power combinational] + [dict get $power clock] \
        + [dict get $power macro] + [dict get $power pad]}]
    if {abs($parts - [dict get $power total]) > 1e-4 * [dict get $power total]} {
        error "power ratios: group powers do not add up to the total"
    }
    dict set cell_power $name [expr {[dict get $power total] - [dict get $power macro] - [dict get $power pad]}]

    set worst_leakage 0
    set worst_cell ""
    foreach cell $standard_cells {
        set leakage [lindex [sta::instance_power $cell [sta::cmd_scene]] 2]
        if {$leakage > $leakage_bound} { incr leaky_cells }
        if {$leakage > $worst_leakage} {
            set worst_leakage $leakage
            set worst_cell [get_full_name $cell]
        }
    }
    puts [format "leakage %-8s worst cell %s at %.3g W, %d cells over %.0e W so far" \
        $name $worst_cell $worst_leakage $leaky_cells $leakage_bound]

    puts [format "power %-8s total %8.3f mW, standard cells %8.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW; activity: %d pins from the dump, %d unannotated" \
        $name [expr {1e3 * [dict get $power total]}] [expr {1e3 * [dict get $cell_power $name]}] \
        [expr {1e3 * [dict get $power sequential]}] [expr {1e3 * [dict get $power combinational]}] \
        [expr {1e3 * [dict get $power clock]}] [expr {1e3 * [dict get $power macro]}] $annotated $unannotated]
    set handle [open $report a]
    puts $handle "\n$name: $dump"
    puts $handle $coverage
    close $handle
    report_power -digits 4 >> $report
}

# ----------------------------------------------------------------------------
# Ratios
# ----------------------------------------------------------------------------
set full [dict get $cell_power workload]
if {$full <= 0} { error "power ratios: full-load power is $full" }
figure full_load_cell_power_mw [format %.3f [expr {1e3 * $full}]] none 1
figure pins_without_activity $unannotated_pins 0 [expr {$unannotated_pins == 0}]
figure cells_over_leakage_bound $leaky_cells 0 [expr {$leaky_cells == 0}]
dict for {name limit} $limits {
    set ratio [expr {[dict get $cell_power $name] / $full}]
    figure ${name}_power_pct [format %.1f [expr {100 * $ratio}]] "<= [expr {round(100 * $limit)}]" \
        [expr {$ratio <= $limit}]
}
puts "report: $report"
finish "power ratios"
