# ============================================================================
# cts.tcl    Clock tree, then setup and hold repair
# ============================================================================

source flow/lib/session.tcl
load_stage $out/3_place.odb {SS FF} func
apply_dont_use
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]

# The platform's clock wire figure (51 ohm/um) is the thin layers'; the tree
# runs on M5 and above.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The RTL's ICGx1 takes 50 to 60 ps into a buffer and 170 ps into a macro
# clock pin, which no branch can spare under the insertion limit, so every gate
# takes the faster cell of the tree, and those that drive a macro clock pin
# directly (no tree is built below them) a stronger one.
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set master $cts_gate
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$sink getInst] getMaster] isBlock]} { set master $cts_macro_gate }
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr gate_count
}
puts "cts: $gate_count clock gates resized"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
if {[file exists flow/$block/clock.tcl]} {
    source flow/$block/clock.tcl
}
# Dummy loads stop the tree builder here (CTS-0118, no physical master for
# the inverter it picks), so balancing relies on buffers alone.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels \
    -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
if {[info exists cts_delay_chain_buffer]} {
    source flow/lib/delay_chains.tcl
    estimate_parasitics -placement
    rework_delay_chains $cts_delay_chain_buffer $cts_delay_chain_tolerance
}

# Port budgets count from the built tree's mean arrival, so the SDC is read again
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
set skew_report $out/reports/4_cts.skew.rpt
file delete $skew_report
foreach corner {SS FF} {
    report_clock_skew -setup -scenes $corner -digits 1 >> $skew_report
    report_clock_latency -scenes $corner -digits 1 >> $skew_report
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The hold margin covers the difference between the flow's estimate and the
# extracted layout, and the few picoseconds that flat timing adds inside a lane.
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 20
detailed_placement
# Mirroring runs in a new process, whose orientations are taken back, since in
# this session it did not repeat itself (flow/lib/mirror.tcl).
source flow/lib/mirror.tcl
mirror_in_new_session $out
check_placement -verbose
estimate_parasitics -placement
global_connect

report_stage 4_cts
write_db $out/4_cts.odb
