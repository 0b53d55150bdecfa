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

detailed_route -output_drc $out/reports/5_2_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# The kit's LEF has no antenna rules, so this finds nothing unless they appear
check_antennas -report_file $out/reports/5_2_antennas.rpt

write_db $out/5_2_route.odb
