# ============================================================================
# floorplan_m4_second_grid.tcl
# Bad case: a second M4 track grid half a pitch away
# ============================================================================
set grid [$block findTrackGrid [[$db getTech] findLayer M4]]
lassign [$grid getGridPatternY 0] origin count step
$grid addGridPatternY [expr {$origin + $step / 4}] $count $step
