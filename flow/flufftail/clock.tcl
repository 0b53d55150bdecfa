# ============================================================================
# clock.tcl    flufftail clock branches ahead of the tree
# ============================================================================

# Every sink of clk except the four lane clock pins moves behind one buffer at
# the clock port. The tree builder then delays that branch as a whole to the
# lanes' insertion delay (max_clock_tree_path of their timing model), in place
# of a delay chain under each of the top's clock gates.
set layout     [ord::get_db_block]
set clock_net  [$layout findNet clk]
set branch_net [odb::dbNet_create $layout top_clock]
$branch_net setSigType CLOCK
set branch_root [odb::dbInst_create $layout [[ord::get_db] findMaster $cts_root_buffer] top_clock_root]
set moved 0
foreach sink [$clock_net getITerms] {
    if {[[[$sink getInst] getMaster] isBlock] || ![$sink isInputSignal]} { continue }
    $sink disconnect
    $sink connect $branch_net
    incr moved
}
[$branch_root findITerm A] connect $clock_net
[$branch_root findITerm Y] connect $branch_net

# Beside the clock port
set port_box [lindex [[lindex [[$layout findBTerm clk] getBPins] 0] getBoxes] 0]
$branch_root setLocation [expr {[$port_box xMin] - 2000}] [expr {[$port_box yMin] - 6000}]
$branch_root setPlacementStatus PLACED
global_connect
puts "clock: $moved sinks of clk moved to the top branch"
