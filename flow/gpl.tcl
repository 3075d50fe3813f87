# ============================================================================
# gpl.tcl
# Timing-driven global placement, write taps and scan stitching
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

read_lefs
load_stage pdn
set_parasitics
read_constraints
set reports $flow_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Gaps beside the drain group
# ----------------------------------------------------------------------------
# Left free, global placement puts the write registers, the live-value table
# and the drain's read select in the gaps on either side of the drain group,
# next to the macro pins, so the write broadcast runs along the row past the
# group, where only M6 crosses, and global routing overflowed at its east
# edge. The row band of both gaps is blocked while global placement runs.
# The blockages go again afterwards, so that the taps there keep their rows.
set block [ord::get_db_block]
set halo  [ord::microns_to_dbu $macro_halo]
set groups {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {g_read\\?\[(\d)\\?\]} [$inst getName] -> read
    set box [$inst getBBox]
    if {![dict exists $groups $read]} { dict set groups $read [list [$box xMin] [$box xMax] 0] }
    lassign [dict get $groups $read] x0 x1 top
    dict set groups $read [list [expr {min($x0, [$box xMin] - $halo)}] [expr {max($x1, [$box xMax] + $halo)}] \
        [expr {max($top, [$box yMax] + $halo)}]]
}
set drain_read [expr {[llength $macro_read_order] - 1}]
set slot [lsearch $macro_read_order $drain_read]
lassign [dict get $groups $drain_read] drain_x0 drain_x1 row_top
set gap_blockages {}
foreach neighbour [list [expr {$slot - 1}] [expr {$slot + 1}]] {
    if {$neighbour < 0 || $neighbour >= [llength $macro_read_order]} continue
    lassign [dict get $groups [lindex $macro_read_order $neighbour]] other_x0 other_x1
    set gap [expr {$neighbour < $slot ? [list $other_x1 $drain_x0] : [list $drain_x1 $other_x0]}]
    lappend gap_blockages [odb::dbBlockage_create $block [lindex $gap 0] [[$block getCoreArea] yMin] [lindex $gap 1] $row_top]
    puts [format "gpl: gap %.2f to %.2f um blocked up to %.2f um" \
        [ord::dbu_to_microns [lindex $gap 0]] [ord::dbu_to_microns [lindex $gap 1]] [ord::dbu_to_microns $row_top]]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -skip_io
foreach blockage $gap_blockages { odb::dbBlockage_destroy $blockage }

source $flow_root/flow/write_taps.tcl
source $flow_root/flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set flops 0
foreach chain $chains { incr flops [llength $chain] }

set handle [open $reports/gpl_summary.txt w]
puts $handle [format "utilization      %.3f" [utilization]]
puts $handle [format "instances        %d" [llength [[ord::get_db_block] getInsts]]]
puts $handle [format "write taps       %d" $taps]
puts $handle [format "scan chains      %d" [llength $chains]]
puts $handle [format "scan flops       %d" $flops]
close $handle

write_stage gpl
