# ============================================================================
# scan.tcl    Scan flop swap and chain stitching by odb
# ============================================================================

# The flow's scan_replace crashes on ASAP7, so each DFFHQN flop is rebuilt as
# an SDFHx1 of the same flavour under the same name. SE joins the scan enable
# port; SI stays open until the chains are stitched. Flops of other types (the
# reset synchronizers' set/reset flops) are left alone.
proc swap_scan_flops {enable_port} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(L|R|SL)$} $master -> vt]} { continue }
        set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
        set name [$inst getName]
        set data  [[$inst findITerm D] getNet]
        set clock [[$inst findITerm CLK] getNet]
        set output [[$inst findITerm QN] getNet]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        [$scan findITerm D]   connect $data
        [$scan findITerm CLK] connect $clock
        if {$output ne "NULL"} { [$scan findITerm QN] connect $output }
        [$scan findITerm SE]  connect $enable
        incr count
    }
    puts "scan: $count flops swapped to SDFHx1"
    return $count
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------

# Clock port behind a net, traced back through clock gates, buffers and
# inverters
proc scan_clock_port {net} {
    global scan_clock_ports
    set start $net
    set passed {}
    while {![info exists scan_clock_ports($net)]} {
        lappend passed $net
        set port [lindex [$net getBTerms] 0]
        if {$port ne ""} {
            set scan_clock_ports($net) [$port getName]
            break
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} { error "scan: clock net [$start getName] has no driver" }
        set inputs [scan_inputs $driver]
        if {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } elseif {[$driver findITerm GCLK] ne "NULL"} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            error "scan: clock net [$start getName] passes [$driver getName], neither buffer nor clock gate"
        }
    }
    foreach hop $passed { set scan_clock_ports($hop) $scan_clock_ports($net) }
    return $scan_clock_ports($net)
}

proc scan_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getInst] }
    }
    return NULL
}

proc scan_inputs {inst} {
    set inputs {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { lappend inputs $pin }
    }
    return $inputs
}

# A flop that samples another clock's flop through buffers or inverters only:
# a synchronizer's first stage, or a register that takes handshaked data.
# signoff's crossing check fails a chain that ends on a synchronizer.
proc scan_captures_crossing {inst port} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} { return 0 }
        set clock [$driver findITerm CLK]
        if {$clock ne "NULL" && [$driver findITerm GCLK] eq "NULL"} {
            return [expr {[$clock getNet] ne "NULL" && [scan_clock_port [$clock getNet]] ne $port}]
        }
        set inputs [scan_inputs $driver]
        if {[llength $inputs] != 1} { return 0 }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

proc scan_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine over slices parallel to the pin edge, from the edge inwards,
# starting at the end nearer `start`. A slice is sqrt(2 * area / flops) thick,
# where the wire (area / slice + flops * slice / 2) is least, and never thinner
# than a row.
proc scan_serpentine {flops along depth edge start row_height} {
    set alongs {}
    set depths {}
    foreach flop $flops {
        lappend alongs [lindex $flop 0 $along]
        lappend depths [lindex $flop 0 $depth]
    }
    set width  [expr {[tcl::mathfunc::max {*}$alongs] - [tcl::mathfunc::min {*}$alongs] + $row_height}]
    set height [expr {[tcl::mathfunc::max {*}$depths] - [tcl::mathfunc::min {*}$depths] + $row_height}]
    set slice  [expr {max($row_height, int(sqrt(2.0 * $width * $height / [llength $flops])))}]
    set mean   [expr {[tcl::mathop::+ {*}$alongs] / [llength $flops]}]

    set keyed {}
    foreach flop $flops {
        set level [expr {abs([lindex $flop 0 $depth] - $edge) / $slice}]
        lappend keyed [list $level [lindex $flop 0 $along] $flop]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    set order {}
    set run {}
    set turn [expr {$start > $mean}]
    set level [lindex $keyed 0 0]
    foreach entry [concat $keyed [list {end}]] {
        if {[lindex $entry 0] ne $level} {
            if {$turn} { set run [lreverse $run] }
            lappend order {*}$run
            set run {}
            set turn [expr {!$turn}]
            set level [lindex $entry 0]
        }
        lappend run [lindex $entry 2]
    }
    return $order
}

# Flops of one clock gate in a run, the runs by their mean depth from the edge.
# A shift between flops of different gates crosses their skew, and each such
# hop took hold buffers at the top (R06).
proc scan_gate_runs {flops along depth edge start row_height} {
    set groups [dict create]
    foreach flop $flops {
        set gate [scan_driver [[[lindex $flop 1] findITerm CLK] getNet]]
        dict lappend groups [expr {$gate eq "NULL" ? "" : [$gate getName]}] $flop
    }
    set keyed {}
    dict for {gate members} $groups {
        set sum 0
        foreach flop $members { incr sum [expr {abs([lindex $flop 0 $depth] - $edge)}] }
        lappend keyed [list [expr {$sum / [llength $members]}] $members]
    }
    set order {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend order {*}[scan_serpentine [lindex $entry 1] $along $depth $edge $start $row_height]
    }
    return $order
}

# Buffer between a scan port and the chain, as buffer_ports gives the other
# ports, placed at the pin and legalized with the rest
proc scan_port_buffer {name input output point} {
    global scan_port_buffer
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $scan_port_buffer]
    set buffer [odb::dbInst_create $block $master $name]
    [lindex [scan_inputs $buffer] 0] connect $input
    foreach pin [$buffer getITerms] {
        if {[$pin isOutputSignal]} { $pin connect $output }
    }
    set core [$block getCoreArea]
    lassign $point x y
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Chains by location after global placement. Each clock's flops are split
# across its chains in stripes along the edge that holds the scan pins. A chain
# runs inwards through one half of its stripe and back through the other, so
# that it starts next to its scan_in pin and ends next to its scan_out pin.
proc stitch_scan_chains {} {
    global scan_chains scan_in_port scan_out_port out scan_by_gate
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    # Scan flops by clock port
    set domains [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm SI] eq "NULL" || [$master findMTerm CLK] eq "NULL"} { continue }
        if {[[$inst findITerm SI] getNet] ne "NULL"} { error "scan: [$inst getName] is stitched already" }
        set port [scan_clock_port [[$inst findITerm CLK] getNet]]
        dict lappend domains $port [list [scan_centre [$inst getBBox]] $inst]
    }
    foreach port [dict keys $domains] {
        if {![dict exists $scan_chains $port]} { error "scan: flops on $port, which has no chain" }
    }

    set table [open $out/reports/scan_chains.txt w]
    puts $table "# Scan chain order of [$block getName], written by stitch_scan_chains"
    puts $table "# chain index instance"
    set total_flops 0
    set total_wire  0.0
    dict for {port bits} $scan_chains {
        if {![dict exists $domains $port]} { error "scan: no scan flop on $port" }
        set flops [dict get $domains $port]

        # Pins and the edge that holds them
        set chains {}
        foreach bit $bits {
            set in_term  [$block findBTerm "$scan_in_port\[$bit\]"]
            set out_term [$block findBTerm "$scan_out_port\[$bit\]"]
            if {$in_term eq "NULL" || $out_term eq "NULL"} { error "scan: no port for chain $bit" }
            set in_point  [scan_centre [[lindex [$in_term getBPins] 0] getBBox]]
            set out_point [scan_centre [[lindex [$out_term getBPins] 0] getBBox]]
            lappend chains [list $bit $in_term $out_term $in_point $out_point]
        }
        lassign [lindex $chains 0 3] x y
        set gaps [list [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}] \
                       [expr {$y - [$die yMin]}] [expr {[$die yMax] - $y}]]
        set side  [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
        set along [expr {$side < 2}]
        set depth [expr {1 - $along}]
        set edge  [lindex [list [$die xMin] [$die xMax] [$die yMin] [$die yMax]] $side]

        # Stripes along the edge, in the order of their chains' pins
        set keyed {}
        foreach chain $chains {
            lappend keyed [list [expr {([lindex $chain 3 $along] + [lindex $chain 4 $along]) / 2}] $chain]
        }
        set chains [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
        set flops [lsort -integer -index [list 0 $along] $flops]
        set count [llength $flops]
        set stripes [llength $chains]

        for {set index 0} {$index < $stripes} {incr index} {
            lassign [lindex $chains $index] bit in_term out_term in_point out_point
            set stripe [lrange $flops [expr {$index * $count / $stripes}] \
                                      [expr {($index + 1) * $count / $stripes - 1}]]

            # Inward half next to scan_in, outward half next to scan_out
            set half [expr {[llength $stripe] / 2}]
            set first  [lrange $stripe 0 [expr {$half - 1}]]
            set second [lrange $stripe $half end]
            set in_along  [lindex $in_point $along]
            set out_along [lindex $out_point $along]
            if {$in_along > $out_along} {
                lassign [list $second $first] first second
            }
            set runs [expr {[info exists scan_by_gate] && $scan_by_gate ? "scan_gate_runs" : "scan_serpentine"}]
            set order [concat \
                [$runs $first  $along $depth $edge $in_along  $row_height] \
                [lreverse [$runs $second $along $depth $edge $out_along $row_height]]]

            # The last flop never captures a crossing
            set last [expr {[llength $order] - 1}]
            while {$last >= 0 && [scan_captures_crossing [lindex $order $last 1] $port]} { incr last -1 }
            if {$last < 0} { error "scan: chain $bit holds only synchronizer flops" }
            if {$last < [llength $order] - 1} {
                puts "scan: chain $bit ends on [[lindex $order $last 1] getName], not on\
                      [[lindex $order end 1] getName], which captures another clock's data"
                set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
            }

            # scan_in to the first SI, each QN to the next SI, the last QN to scan_out
            set link [$in_term getNet]
            if {$link eq "NULL"} {
                set link [odb::dbNet_create $block [$in_term getName]]
                $in_term connect $link
            }
            set next [odb::dbNet_create $block "scan_in${bit}_buffered"]
            scan_port_buffer "scan_in${bit}_buffer" $link $next $in_point
            set link $next
            set wire 0
            set point $in_point
            set position 0
            foreach flop $order {
                lassign $flop centre inst
                [$inst findITerm SI] connect $link
                set output [$inst findITerm QN]
                set link [$output getNet]
                if {$link eq "NULL"} {
                    set link [odb::dbNet_create $block "[$inst getName]_scan"]
                    $output connect $link
                }
                incr wire [expr {abs([lindex $centre 0] - [lindex $point 0]) + abs([lindex $centre 1] - [lindex $point 1])}]
                set point $centre
                puts $table "$bit $position [string map {\\ {}} [$inst getName]]"
                incr position
            }
            incr wire [expr {abs([lindex $out_point 0] - [lindex $point 0]) + abs([lindex $out_point 1] - [lindex $point 1])}]

            # The scan_out port leaves its tie cell, which goes once it drives nothing
            set tied [$out_term getNet]
            if {$tied ne "NULL"} {
                $out_term disconnect
                set tie [scan_driver $tied]
                if {[$tied getName] eq [$out_term getName]} {
                    $tied rename "[expr {$tie eq "NULL" ? "scan_out${bit}" : [$tie getName]}]_tie"
                }
                if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1 && $tie ne "NULL"
                    && [llength [scan_inputs $tie]] == 0} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $tied
                }
            }
            set port_net [odb::dbNet_create $block [$out_term getName]]
            $out_term connect $port_net
            scan_port_buffer "scan_out${bit}_buffer" $link $port_net $out_point

            set microns [expr {[ord::dbu_to_microns $wire]}]
            puts [format "scan: chain %-3s %-8s %-13s -> %-13s %5d flops %7.0f um" \
                $bit $port [$in_term getName] [$out_term getName] [llength $order] $microns]
            incr total_flops [llength $order]
            set total_wire [expr {$total_wire + $microns}]
        }
    }
    close $table
    puts [format "scan: %d chains, %d flops, %.0f um from pin to pin" \
        [llength [concat {*}[dict values $scan_chains]]] $total_flops $total_wire]
}
