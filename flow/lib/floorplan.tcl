# ============================================================================
# floorplan.tcl    Floorplan stage of one block
# ============================================================================

source flow/lib/session.tcl
source flow/lib/scan.tcl
read_lefs
read_libraries SS

# Netlist and scan flops
read_verilog $out/1_synth.v
link_design $block
swap_scan_flops $scan_enable_port

read_mode func
set_wire_parasitics

# Outline, macros, pins and grid
source flow/$block/floorplan.tcl

# Every supply pin reaches the grid
foreach net {VDD VSS} { check_power_grid -net $net }

report_stage 2_floorplan
write_db $out/2_floorplan.odb
