# ============================================================================
# eco.tcl    Slew, setup and hold repair on the routed database
# ============================================================================

source flow/lib/session.tcl
set ::clock_tree_built 1
load_stage $out/5_2_route.odb {SS FF} func
if {[file exists flow/$block/eco_setup.tcl]} { source flow/$block/eco_setup.tcl }
apply_dont_use
set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment
set_propagated_clock [all_clocks]
set block_db [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so one SPEF serves both corners
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/reports/5_3_eco_routed.spef
foreach corner {SS FF} {
    read_spef -corner $corner $out/reports/5_3_eco_routed.spef
}

set report $out/reports/5_3_eco.rpt
file delete $report
proc report_repair {label} {
    global report
    set handle [open $report a]
    puts $handle "\n$label"
    close $handle
    report_check_types -max_slew -max_capacitance -violators >> $report
    report_worst_slack -max -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_tns -digits 1 >> $report
}
report_repair "Before repair, extracted"

# ----------------------------------------------------------------------------
# Pins of every net before repair
# ----------------------------------------------------------------------------
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block_db getNets] {
    if {[$net isSpecial]} { continue }
    dict set pins_before [$net getName] [net_pins $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers
set masters [dict create]
foreach inst [$block_db getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
if {[info exists clock_balance_clock]} {
    source flow/lib/clock_balance.tcl
    balance_strays
    balance_clock
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
# Setup on the extracted routing, by sizing and threshold swaps only: new
# buffers need a tree from the global routes, which stopped in R10 (RSZ-0074).
# Extraction read -37 ps on the issue decision's path to uniform_read_enable,
# where the global route's estimate gave +14 ps (R12). Taking buffers out
# needs the same trees: on the lane's scan enable it stopped with RSZ-0074
# (R19 record).
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -repair_tns 100
# Flat timing counts port budgets from the mean arrival over every register of
# the block, lanes included, which comes earlier than the mean over the top's
# own registers. Input hold is repaired against an input that much earlier,
# and the constraint is put back afterwards.
if {[info exists eco_input_hold_offset]} {
    set input_ports [get_ports $eco_input_hold_ports]
    set_input_delay {*}[at_mean_arrival $eco_input_hold_clock] -min [expr {-$eco_input_hold_offset}] $input_ports
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2
if {[info exists eco_input_hold_offset]} {
    set_input_delay {*}[at_mean_arrival $eco_input_hold_clock] -min 0 $input_ports
}
report_repair "After repair, before the new route"

# Only new and resized cells are legalized: the rest are locked meanwhile
set locked {}
foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# A net whose pins changed, moved or took another master must be routed
# again. The router then starts from the guides of every net and trips over
# the old wires of the others (some 580,000 markers in its first pass), so
# every wire goes and the whole block is routed again.
set changed 0
foreach net [$block_db getNets] {
    if {[$net isSpecial]} { continue }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { incr changed }
}
puts "eco: $changed nets changed"

# Fill goes in ahead of the router, as in the route stage
filler_placement $fill_cells
global_connect
check_placement -verbose
if {$changed > 0} {
    foreach net [$block_db getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $out/reports/5_3_eco_congestion.rpt
    detailed_route -output_drc $out/reports/5_3_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}

write_db $out/5_3_eco.odb
