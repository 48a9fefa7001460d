# ===========================================================================
# floorplan_bad.tcl : edits that break the floorplan and scan targets
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# West macro of a pair turned upright, its pins away from the channel
set macro [$block findInst u_mem_array.u_ctx_data0.g_macro.u_sram.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0

# A scan flop moved against a macro, inside the keep-out
set box [$macro getBBox]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set moved $inst
        break
    }
}
$moved setLocation [expr {[$box xMax] + $dbu / 2}] [expr {[$box yMin] + 10 * $dbu}]

# The same flop cut out of its chain
[$moved findITerm SI] disconnect

# A descriptor pin moved from the west edge to the north edge
set bterm [$block findBTerm desc_valid]
set bpin [lindex [$bterm getBPins] 0]
set pin_box [lindex [$bpin getBoxes] 0]
set layer [$pin_box getTechLayer]
odb::dbBox_destroy $pin_box
set die [$block getDieArea]
odb::dbBox_create $bpin $layer [expr {[$die xMin] + 20 * $dbu}] [expr {[$die yMax] - 100}] \
    [expr {[$die xMin] + 20 * $dbu + 24}] [$die yMax]
