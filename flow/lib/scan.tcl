# ============================================================================
# scan.tcl    Scan flop swap by odb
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
