# ============================================================================
# global_place.tcl    Timing-driven global placement of one block
# ============================================================================

source flow/lib/session.tcl
source flow/lib/scan.tcl
load_stage $out/2_floorplan.odb SS func
apply_dont_use
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]

# A buffer at every port gives the level above a fixed pin load and drive
buffer_ports

# The cells start again from the centre: from the pin-placement positions the
# timing-driven passes never trigger.
global_placement -density $place_density -timing_driven -routability_driven -force_center_initial_place

# Scan chains by location
stitch_scan_chains

# Cells added by repair join the supplies
global_connect

report_stage 3_1_global
write_db $out/3_1_global.odb
