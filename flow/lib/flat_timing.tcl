# ============================================================================
# flat_timing.tcl    Setup and hold across the hierarchy, one corner
# ============================================================================

source flow/lib/flat_session.tcl

proc ps {value} { return [format %.1f $value] }

# ----------------------------------------------------------------------------
# Endpoints left out of timing
# ----------------------------------------------------------------------------
set setup_text [sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops
    sta::redirect_string_end]

set section ""
set unconstrained {}
set unclocked {}
set loop {}
foreach line [split $setup_text "\n"] {
    if {[regexp {unconstrained endpoints} $line]} {
        set section unconstrained
    } elseif {[regexp {unclocked register} $line]} {
        set section unclocked
    } elseif {[regexp {combinational loop} $line]} {
        set section loop
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
        lappend $section $name
    } elseif {[string trim $line] ne ""} {
        error "flat timing: unread line from check_setup: $line"
    }
}

# A scan input with no net is open until the chains are stitched, which only
# the placed views may show. The gates' SE pins lose their checks in shift
# mode, where the session cuts the paths from test_mode.
set open_scan_inputs 0
set other_unconstrained {}
foreach name $unconstrained {
    set pin [sta::find_pin $name]
    if {[string match */SI $name] && $pin ne "NULL" && [$pin net] eq "NULL"} {
        incr open_scan_inputs
    } elseif {$name in $test_enable_pins} {
        continue
    } else {
        lappend other_unconstrained $name
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report $report_dir/flat_${mode}_$corner.rpt
report_tns -digits 1                                                      > $report
report_wns -digits 1                                                     >> $report
report_worst_slack -max -digits 1                                        >> $report
report_worst_slack -min -digits 1                                        >> $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1        >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1        >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators     >> $report
set handle [open $report a]
puts $handle "\nUnconstrained endpoints other than open scan inputs:"
foreach name $other_unconstrained { puts $handle "  $name" }
puts $handle "\nUnclocked register pins:"
foreach name $unclocked { puts $handle "  $name" }
close $handle

puts "Worst setup path"
report_checks -path_delay max -digits 1
puts "Worst hold path"
report_checks -path_delay min -digits 1

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
if {![string is double -strict $setup_wns] || ![string is double -strict $hold_wns]} {
    error "flat timing: no constrained path ($setup_wns, $hold_wns)"
}
set setup_tns [total_negative_slack -max]
set hold_tns  [total_negative_slack -min]

figure setup_wns_ps [ps $setup_wns] ">= 0" [expr {$setup_wns >= 0}]
figure setup_tns_ps [ps $setup_tns] ">= 0" [expr {$setup_tns >= 0}]
figure hold_wns_ps  [ps $hold_wns]  ">= 0" [expr {$hold_wns >= 0}]
figure hold_tns_ps  [ps $hold_tns]  ">= 0" [expr {$hold_tns >= 0}]
figure unconstrained_endpoints [llength $other_unconstrained] 0 [expr {[llength $other_unconstrained] == 0}]
figure open_scan_inputs $open_scan_inputs [expr {$sign_off ? 0 : "any"}] \
    [expr {!$sign_off || $open_scan_inputs == 0}]
figure unclocked_register_pins [llength $unclocked] 0 [expr {[llength $unclocked] == 0}]
figure combinational_loop_pins [llength $loop] 0 [expr {[llength $loop] == 0}]

# Nets from the top into a lane are seen whole only here
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
figure max_slew_violations $slew_misses 0 [expr {$slew_misses == 0}]
figure max_capacitance_violations $capacitance_misses 0 [expr {$capacitance_misses == 0}]

puts "report: $report"
finish "flat timing"
