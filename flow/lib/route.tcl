# ============================================================================
# route.tcl    Detailed route and antenna repair
# ============================================================================

source flow/lib/session.tcl
set ::clock_tree_built 1
load_stage $out/5_1_global_route.odb SS func
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
    error "no global route in $out/5_1_global_route.odb"
}

# Fill and decap go in ahead of the router, because decap placed on routed
# wires can break their spacing.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Each level's ECO stage takes out every wire and routes the block again, so
# this route serves only the ECO stage's extraction and stops after
# route_stage_end_iteration passes, with whatever violations are left. R18's
# top route spent passes 13 to 63 between 5 violations and 1, about three
# hours (R18 record).
detailed_route -output_drc $out/reports/5_2_route_drc.rpt -droute_end_iter $route_stage_end_iteration -verbose 1

# The kit's LEF has no antenna rules, so this finds nothing unless they appear
check_antennas -report_file $out/reports/5_2_antennas.rpt

write_db $out/5_2_route.odb
