# ============================================================================
# floorplan.tcl    flufftail outline, lanes, strip macros, pins and grid
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin_y $die_width [expr {$die_height - $core_margin_y}]]
source $kit_dir/openRoad/make_tracks.tcl

proc snap {value grid} { return [expr {round($value / $grid) * $grid}] }

proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
    }
    return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Four lanes in a row at R0, u_lane0 at the west end
set lanes [instances_of fma_lane]
if {[llength $lanes] != 4} { error "floorplan: expected 4 lanes, found [llength $lanes]" }
set lane_x {}
foreach lane $lanes {
    set x [expr {$lane_end_margin + [llength $lane_x] * ($lane_width + $lane_channel)}]
    place_macro -macro_name $lane -location [list $x $south_margin] -orientation R0
    lappend lane_x $x
}

# ----------------------------------------------------------------------------
# Strip macros
# ----------------------------------------------------------------------------
# The macros stand upright, as in the lanes. Turned to R90 with their pins
# facing south, a few pins of each had no detailed route (R07), and the strip
# that routing needs holds them upright. The uniform file sits at the west end at MY,
# its pins facing east. The two queues stand back to back at the east end, the
# west one at R0 and the east one at MY, so that each faces the logic on its
# own side. Upright, a queue takes half the strip's height, and at the centre,
# where some 780 nets cross the strip, global routing then did not converge
# (R07). Few nets cross the strip at the east end.
set strip_top   $die_height
set centre_x    [expr {$die_width / 2.0}]
set uniform     [instances_of fakeregfile_64x64]
set queues      [instances_of fakeregfile_32x46]
set uniform_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_64x64] getHeight]]
set queue_master   [[ord::get_db] findMaster fakeregfile_32x46]
set queue_width    [ord::dbu_to_microns [$queue_master getWidth]]
set queue_height   [ord::dbu_to_microns [$queue_master getHeight]]

# Each macro's top edge sits below the core's, its rows of pins on the M4
# tracks as the lane's banks are
proc macro_y {height} {
    global strip_top core_margin_y macro_halo
    return [expr {floor(($strip_top - $core_margin_y - $macro_halo - $height) / 2.16) * 2.16}]
}

place_macro -macro_name $uniform -location [list [snap $uniform_x 0.432] [macro_y $uniform_height]] -orientation MY
place_macro -macro_name [lindex $queues 0] -orientation R0 \
    -location [list [snap [expr {$queue_centre_x - $queue_gap / 2.0 - $queue_width}] 0.432] [macro_y $queue_height]]
place_macro -macro_name [lindex $queues 1] -orientation MY \
    -location [list [snap [expr {$queue_centre_x + $queue_gap / 2.0}] 0.432] [macro_y $queue_height]]

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# The lanes leave no horizontal layer below M7, so a top cell placed in a
# channel can reach the strip only by climbing the channel, and its nets to
# other channels overflow across the lanes at global route (R06). The rows and
# taps in the channels are removed, which leaves them to the grid and to
# vertical routing.
set strip_bottom [expr {$south_margin + $lane_height}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channel_boxes {}
foreach west [lrange $lane_x 0 end-1] east [lrange $lane_x 1 end] {
    lappend channel_boxes [list [expr {round(($west + $lane_width) * $dbu)}] [expr {round($south_margin * $dbu)}] \
        [expr {round($east * $dbu)}] [expr {round($strip_bottom * $dbu)}]]
}
proc in_channel {box} {
    foreach channel $::channel_boxes {
        lassign $channel x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} { return 1 }
    }
    return 0
}
# A band along the lanes' north edges is kept free of cells as well. Every
# lane input is broadcast to the four lanes, so some 250 nets run the width
# of the die down to the lane pins, and with cells there global routing kept
# their trunks in the obstructed row of the pins and did not converge (R06).
lappend channel_boxes [list 0 [expr {round($strip_bottom * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round(($strip_bottom + $lane_pin_band) * $dbu)}]]
set removed_rows 0
foreach row [[ord::get_db_block] getRows] {
    if {[in_channel [$row getBBox]]} {
        odb::dbRow_destroy $row
        incr removed_rows
    }
}
set removed_taps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R" && [in_channel [$inst getBBox]]} {
        odb::dbInst_destroy $inst
        incr removed_taps
    }
}
puts "floorplan: $removed_rows rows and $removed_taps taps removed from the channels and the pin band"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_depth 0.4
# clk sits on the M7 track (0.016 um offset, 0.064 um pitch) nearest the
# centre. Off the track, its pin had no detailed route (R07).
place_pin -pin_name clk -layer $pin_layer_vertical -pin_size [list 0.032 $pin_depth] \
    -location [list [expr {[snap [expr {$centre_x - 0.016}] 0.064] + 0.016}] [expr {$die_height - $pin_depth / 2.0}]]

proc pins_matching {pattern} {
    set names {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$port getName]]} { lappend names [$port getName] }
    }
    return $names
}

# Scheduler link and core reset at the east end of the north edge, above the
# queues
set_io_pin_constraint -pin_names [pins_matching {^(sched_|rst_n$)}] \
    -region top:$scheduler_pin_west-[expr {$die_width - 2}]

# Register port and its clock and reset on the west edge of the strip
set_io_pin_constraint -pin_names [pins_matching {^(reg_|clk_reg$|rst_reg_n$)}] \
    -region left:$strip_bottom-$die_height

# Test ports on the east edge of the strip
set_io_pin_constraint -pin_names [pins_matching {^(test_mode|scan_en|scan_in|scan_out)}] \
    -region right:$strip_bottom-$die_height

# Each lane's load and store slices under that lane, the link controls at the
# centre channel
foreach x $lane_x lane {0 1 2 3} {
    set slice {}
    for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
        lappend slice "ld_data\[$bit\]" "st_data\[$bit\]"
    }
    lappend slice "ld_mask\[$lane\]"
    set_io_pin_constraint -pin_names $slice -region bottom:$x-[expr {$x + $lane_width}]
}
set channel_west [expr {[lindex $lane_x 1] + $lane_width}]
set_io_pin_constraint -pin_names [pins_matching {^(ld_valid|ld_warp|ld_reg|ld_credit|st_valid|st_credit)}] \
    -region bottom:$channel_west-[lindex $lane_x 2]

place_pins_by_placement -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.128

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5 and M6 wherever rows are (strip, channels
# and south margin), M8 straps over the whole die and M9 straps across them.
# The M5 straps start 1.38 um from the west edge, and end as far from the east
# one: on the edge (R07), the via stacks of the last one touched the M4 pins
# there. The top's own M6 straps sit in the gaps between the M8 pairs, so that
# the stacked vias from M5 to M8 cross no M6 strap; joined to M8 directly, the
# short M6 pieces in the channels stop pdngen (PDN-0179). The M8 straps are
# 1.5 um wide, for the current that crosses the die to the bumps (with 0.288 um
# M8 straps and M9 pairs 25 um apart, R07's drop was 2.35% on VDD and 3.40% on
# VSS). M9 pairs repeat every 6 um at 1.8 um, under the deck's 2 um, so that
# each 16 um bump pad lands on two or three straps of its net: with pairs
# 12.5 um apart each pad fed one strap, and VSS dropped 2.14% at the far
# corner from its bumps (R08). Each via stack from M5 to M8 is held to six rows
# of cuts, so that its M6 pad stays within the deck's 640 nm.
# Stripe offsets count from the core origin
set m6_offset [expr {fmod($south_margin + $lane_strap_offset - $core_margin_y + $strap_pitch / 2, $strap_pitch)}]
set m8_width   1.5
set m8_spacing 1.0
set m8_offset  [expr {$m6_offset + 1.642}]
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.38
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 1.8   -spacing 1.2   -pitch 6.0  -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches keep the V6 to V8 arrays at the deck's spacing
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes: their M6 pins join the M8 straps through M7 straps over each lane. A
# via stack from M6 to M8 along the whole of a lane strap, under an M8 strap,
# made M7 bars 55 um wide, over the deck's 640 nm (R07).
define_pdn_grid -name lanes -macro -cells fma_lane -halo [list $block_halo $block_halo $block_halo $block_halo]
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 3.24
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch 0.078

# Strip macros: their M4 rails join the M5 straps that cross them
define_pdn_grid -name strip_macros -macro -cells {fakeregfile_32x46 fakeregfile_64x64} -orient {R0 MY} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid strip_macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis gives the top one tie cell of each kind. Its net ran from the reset
# synchronizer to a queue's mask pins, with a slew of 4.2 ns (R07): each tie pin
# gets a tie cell of its own, placed beside it.
repair_tie_fanout -separation 0.5 [join $synth_tie_high /]
repair_tie_fanout -separation 0.5 [join $synth_tie_low /]
