# ============================================================================
# place.tcl    Repair and detailed placement of one block
# ============================================================================

source flow/lib/session.tcl
load_stage $out/3_1_global.odb SS func
apply_dont_use
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
estimate_parasitics -placement

# Electrical and setup repair
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
# Cells added by repair join the supplies
global_connect

report_stage 3_place
write_db $out/3_place.odb
