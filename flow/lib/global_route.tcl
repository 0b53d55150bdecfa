# ============================================================================
# global_route.tcl    Global route and repair on its parasitics
# ============================================================================

source flow/lib/session.tcl
set ::clock_tree_built 1
load_stage $out/4_cts.odb {SS FF} func
apply_dont_use
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
pin_access
global_route -congestion_iterations $route_congestion_iterations -congestion_report_file $out/reports/5_1_congestion.rpt -verbose \
    {*}$route_congestion_flags
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
# A block may ask for margins on slew and capacitance, where extraction reads
# more than the global route's estimate
repair_design {*}[expr {[info exists repair_design_margins] ? $repair_design_margins : {}}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_repair.rpt \
    {*}$route_congestion_flags

estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $setup_margin
# A block may keep hold repair from trading setup away here: on the top, a hold
# buffer at the scan_en port delayed every scan enable and cost 32 ps of setup
# (R12). Hold that is left is repaired again on the extracted routing.
set hold_setup_flag [expr {[info exists hold_keeps_setup] && $hold_keeps_setup ? {} : {-allow_setup_violations}}]
repair_timing -hold -hold_margin $hold_margin {*}$hold_setup_flag -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_timing.rpt \
    {*}$route_congestion_flags

# The kit has no antenna rules and no diode cell, and repair_antennas drops the
# global route here (EST-0005 after it), so no antenna repair is run.
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_1_global_route
write_db $out/5_1_global_route.odb
