# ============================================================================
# floorplan.tcl    fma_lane outline, banks, pins and power grid
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Two columns of two at the centre, facing a central operand collector: the
# west column is mirrored (MY) so its west-edge pins turn east, the east
# column stays at R0 with its pins facing west. Banks 0 and 1 form the west
# column, 2 and 3 the east one, each from north to south. The north banks sit
# on the next 2.16 um step above the south ones, which keeps them on rows.
proc snap {value grid} { return [expr {round($value / $grid) * $grid}] }

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend banks [$inst getName] }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} { error "floorplan: expected 4 banks, found [llength $banks]" }

set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
set bank_width  [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set centre_x    [expr {$die_width / 2.0}]
set west_x      [snap [expr {$centre_x - $collector_width / 2.0 - $bank_width}] 0.432]
set east_x      [snap [expr {$centre_x + $collector_width / 2.0}] 0.432]
set south_y     [snap [expr {$die_height / 2.0 - $bank_height}] 2.16]
set north_y     [snap [expr {$south_y + $bank_height + 1.08}] 2.16]

place_macro -macro_name [lindex $banks 0] -location [list $west_x $north_y] -orientation MY
place_macro -macro_name [lindex $banks 1] -location [list $west_x $south_y] -orientation MY
place_macro -macro_name [lindex $banks 2] -location [list $east_x $north_y] -orientation R0
place_macro -macro_name [lindex $banks 3] -location [list $east_x $south_y] -orientation R0

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The clock enters at the centre of the north edge, the load return and store
# data at the south edge next to pipe 1, every control from the top at north.
# The clock pin sits on an M5 track (0.012 um offset, 0.048 um pitch), or the
# router finds no access point for it at the top.
set pin_depth 0.4
set clock_x   [expr {[snap [expr {$centre_x - 0.012}] 0.048] + 0.012}]
place_pin -pin_name clk -layer $pin_layer_vertical -pin_size [list 0.024 $pin_depth] \
    -location [list $clock_x [expr {$die_height - $pin_depth / 2.0}]]

set south_pins {}
set north_pins {}
foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {$name eq "clk" || [$port getSigType] in {POWER GROUND}} { continue }
    if {[regexp {^(ld_valid|ld_data|ld_mask|st_data)} $name]} {
        lappend south_pins $name
    } else {
        lappend north_pins $name
    }
}
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $south_pins -region bottom:*

place_pins_by_placement -hor_layers M4 -ver_layers $pin_layer_vertical -min_distance 0.096

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, pins on the M6 straps. The M5 pitch
# of 2.16 um puts straps in the 4 um of rows beside the bank columns.
define_pdn_grid -name lane -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# The banks' M4 rails join the M5 straps that cross them
define_pdn_grid -name banks -macro -cells fakeregfile_128x64 -orient {R0 MY} \
    -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
