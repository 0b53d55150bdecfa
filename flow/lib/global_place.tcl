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

# Port buffers beside their pins, where the setup asks for it. Placed by their
# loads, the buffers of the load controls sat 130 um from their pins, and a
# hold buffer put in at such a pin drove that whole wire (R10). Ports named in
# port_buffers_stay keep the placer's spot: the test enables drive trees across
# the die, and scan_en's buffer at its pin cost 5.9 ps of setup (R12 trial).
if {[info exists port_buffers_at_pins] && $port_buffers_at_pins} {
    if {![info exists port_buffers_stay]} { set port_buffers_stay {} }
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} { continue }
        if {[$port getName] in $port_buffers_stay} { continue }
        set buffer [[lindex [$net getITerms] 0] getInst]
        if {![string match {input*} [$buffer getName]] && ![string match {output*} [$buffer getName]]} { continue }
        set pin [[lindex [$port getBPins] 0] getBBox]
        set width [[$buffer getMaster] getWidth]
        set height [[$buffer getMaster] getHeight]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        $buffer setLocation $x $y
        incr moved
    }
    puts "port buffers moved beside their pins: $moved"
}

# Scan chains by location
stitch_scan_chains

# Cells added by repair join the supplies
global_connect

report_stage 3_1_global
write_db $out/3_1_global.odb
