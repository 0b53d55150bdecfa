# ============================================================================
# sdc_read_back.tcl    Block timed with its hand-off SDC
# ============================================================================

# Run once with the hand-off SDC (SDC set) and once with the project's own
# constraints. The figures and port slacks of both runs must agree.

source flow/lib/session.tcl
source flow/lib/mode_sdc.tcl
set corner $::env(CORNER)
set mode   $::env(MODE)
set sdc    [expr {[info exists ::env(SDC)] ? $::env(SDC) : ""}]

set ::clock_tree_built 1
read_db $out/6_finish.odb
read_libraries $corner
set_wire_parasitics
set spef $out/views/${block}_$corner.spef
if {![file readable $spef]} { error "sdc read-back: $spef is missing" }
read_spef $spef

if {$sdc eq ""} {
    read_mode_sdc constraints/${block}_$mode.sdc
} elseif {[file readable $sdc]} {
    read_sdc $sdc
} else {
    error "sdc read-back: $sdc is missing"
}
set_propagated_clock [all_clocks]

# Shift mode clock gates, as in the flat session
if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
    set_false_path -from [get_ports test_mode]
}

set unconstrained [sta::redirect_string_begin; check_setup -unconstrained_endpoints; sta::redirect_string_end]
puts "SDC [expr {$sdc eq "" ? "constraints/${block}_$mode.sdc" : $sdc}]"
puts [format "FIGURE setup_wns_ps %.3f" [worst_slack -max]]
puts [format "FIGURE setup_tns_ps %.3f" [total_negative_slack -max]]
puts [format "FIGURE hold_wns_ps %.3f" [worst_slack -min]]
puts [format "FIGURE hold_tns_ps %.3f" [total_negative_slack -min]]
puts [format "FIGURE check_setup_lines %d" [llength [split [string trim $unconstrained] "\n"]]]
puts [format "FIGURE max_slew_violations %d" [sta::max_slew_violation_count]]

# Slack at every port, which moves with any budget, driver or load
set names {}
foreach port [get_ports *] { lappend names [get_full_name $port] }
foreach name [lsort -dictionary $names] {
    set port [get_ports $name]
    puts [format "PORT %-20s %12s %12s" $name [get_property $port slack_max] [get_property $port slack_min]]
}
