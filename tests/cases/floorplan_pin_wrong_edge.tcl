# ============================================================================
# floorplan_pin_wrong_edge.tcl
# Bad case: an APB pin moved to the west edge
# ============================================================================
set bterm [$block findBTerm apb_psel_i]
foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
set bpin  [odb::dbBPin_create $bterm]
set layer [[$db getTech] findLayer M4]
set y     [expr {[[$block getDieArea] yMax] / 2 / 48 * 48 + 12}]
odb::dbBox_create $bpin $layer 0 [expr {$y - 12}] 192 [expr {$y + 12}]
$bpin setPlacementStatus PLACED
