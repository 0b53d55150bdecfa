# ============================================================================
# lane_input_slew.tcl    Lane timing at the top's slew guarantee
# ============================================================================

# The final lane in the flow's constraints, which give every data input the
# slew that the top guarantees at the lane pins, one corner a session. Shift
# mode is left out: its case analysis holds the clock gates' SE at 1, where
# OpenSTA passes no clock edge, so no mean arrival exists for the port budgets.
set ::env(BLOCK) fma_lane
source flow/lib/session.tcl
set corner $::env(CORNER)
set mode   func
if {![info exists lane_input_slew]} { error "lane input slew: the lane's setup gives no lane_input_slew" }

set ::clock_tree_built 1
read_db $out/6_finish.odb
read_libraries $corner
set_wire_parasitics
read_spef $out/6_finish.spef
read_mode $mode
set_propagated_clock [all_clocks]

# The slew must be what the SDC set, at every data input
set inputs [all_inputs -no_clocks]
set checked 0
foreach port $inputs {
    set slew [get_property $port slew_max]
    if {![string is double -strict $slew] || abs($slew - $lane_input_slew) > 1} {
        error "lane input slew: [get_full_name $port] has a slew of '$slew', not $lane_input_slew ps"
    }
    incr checked
}

set setup [worst_slack -max]
set hold  [worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    error "lane input slew: no constrained path ($setup, $hold)"
}
report_checks -path_delay max -through $inputs -digits 1
report_checks -path_delay min -through $inputs -digits 1
puts [format "FIGURE %s %-3s inputs %4d at %3d ps  setup %7.1f ps  hold %6.1f ps" \
    $mode $corner $checked $lane_input_slew $setup $hold]
# The lane's own wires from its pins must keep the kit's slew limit too
report_check_types -max_slew -violators -digits 1
set slew_misses [sta::max_slew_violation_count]
puts "FIGURE func $corner max slew misses $slew_misses"
set ok [expr {$setup >= 0 && $hold >= 0 && $slew_misses == 0}]
puts "lane input slew $mode $corner: [expr {$ok ? "PASS" : "FAIL"}]"
exit [expr {$ok ? 0 : 1}]
