# ============================================================================
# check_targets.tcl
# Outline, utilization, Vt mix and hold buffer area
# ============================================================================
# openroad -no_init -exit tests/check_targets.tcl
# CHECK_DB names the database (default the final one), CHECK_FLOORPLAN the
# floorplan it started from, and CHECK_CASE a script sourced after loading.
source [file join [file dirname [info script]] .. flow config.tcl]

set db_file        [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/6_final.odb"}]
set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$flow_dir/floorplan.odb"}]
set max_slvt_share       0.28
set max_hold_share       0.10
set start_utilization    0.50
set passed 0
set failed 0

proc check {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS  $name: $detail"
    } else {
        incr ::failed
        puts "FAIL  $name: $detail"
    }
}

proc finish {} {
    puts "check_targets: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0 || $::passed == 0}]
}

foreach file [list $db_file $floorplan_file] {
    if {![file exists $file]} {
        check "database $file" 0 "missing"
        finish
    }
}

proc um2 {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

read_db $db_file
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------
# The floorplan holds the scan netlist before taps and repair
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
    set area [expr {$area + [um2 [$inst getMaster]]}]
}
set core [$floorplan_block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {$area / $core_area}]
check "starting utilization" [expr {abs($utilization - $start_utilization) <= 0.02}] \
    [format "%.1f%% of the core, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $start_utilization}]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
    set width  [ord::dbu_to_microns [$box dx]]
    set height [ord::dbu_to_microns [$box dy]]
    check "$name outline" [expr {abs($width / $height - 4.0) <= 0.01}] \
        [format "%.3f x %.3f um, %.3f to 1" $width $height [expr {$width / $height}]]
}

# ----------------------------------------------------------------------------
# Vt mix and hold buffers
# ----------------------------------------------------------------------------
# Fill, taps and macros are left out of the cell count and area. Hold
# buffers are the ones that timing repair names hold*.
set cells       0
set slvt        0
set cell_area   0.0
set hold_area   0.0
set hold_count  0
set final_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [um2 $master]
    if {![string match FILLER* $name]} { set final_area [expr {$final_area + $area}] }
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} { incr slvt }
    if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} $name]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "INFO  final utilization %.1f%% (cells, taps and macros over the core), %d standard cells" \
    [expr {100 * $final_area / $core_area}] $cells]

check "cells placed" [expr {$cells > 0}] "$cells standard cells"
set share [expr {double($slvt) / max($cells, 1)}]
check "SLVT share" [expr {$cells > 0 && $share <= $max_slvt_share}] \
    [format "%d of %d cells, %.1f%%, limit %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $max_slvt_share}]]
set share [expr {$hold_area / max($cell_area, 1e-9)}]
check "hold buffer area" [expr {$cells > 0 && $share < $max_hold_share}] \
    [format "%d buffers, %.1f of %.1f um2, %.1f%%, limit %.0f%%" $hold_count $hold_area $cell_area \
         [expr {100 * $share}] [expr {100 * $max_hold_share}]]
finish
