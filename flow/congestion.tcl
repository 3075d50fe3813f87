# ============================================================================
# congestion.tcl
# Global route guide density by routing cell
# ============================================================================
# Sourced by a stage with a globally routed database. Each guide takes one
# track in every routing cell that it crosses. The map is written as
# x0 y0 x1 y1 usage, in um, with usage over the tracks of M2 to M7.

# Routing cell that holds a coordinate
proc cell_index {coords value} {
    set low 0
    set high [expr {[llength $coords] - 2}]
    while {$low < $high} {
        set middle [expr {($low + $high + 1) / 2}]
        if {[lindex $coords $middle] <= $value} { set low $middle } else { set high [expr {$middle - 1}] }
    }
    return $low
}

proc write_congestion_map {file} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set grid  [$block getGCellGrid]
    set xs    [$grid getGridX]
    set ys    [$grid getGridY]
    set die   [$block getDieArea]
    lappend xs [$die xMax]
    lappend ys [$die yMax]
    set columns [expr {[llength $xs] - 1}]
    set rows    [expr {[llength $ys] - 1}]

    # Tracks of each routing layer that cross one routing cell
    set capacity 0.0
    set cell_w [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set cell_h [expr {[lindex $ys 1] - [lindex $ys 0]}]
    foreach name {M2 M3 M4 M5 M6 M7} {
        set layer [$tech findLayer $name]
        set span  [expr {[$layer getDirection] eq "HORIZONTAL" ? $cell_h : $cell_w}]
        set capacity [expr {$capacity + double($span) / [$layer getPitch]}]
    }

    array set usage {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set column0 [cell_index $xs [$box xMin]]
            set column1 [cell_index $xs [expr {[$box xMax] - 1}]]
            set row0    [cell_index $ys [$box yMin]]
            set row1    [cell_index $ys [expr {[$box yMax] - 1}]]
            for {set column $column0} {$column <= $column1} {incr column} {
                for {set row $row0} {$row <= $row1} {incr row} {
                    if {[info exists usage($column,$row)]} { incr usage($column,$row) } else { set usage($column,$row) 1 }
                }
            }
        }
    }

    set handle [open $file w]
    set peak 0.0
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set used [expr {[info exists usage($column,$row)] ? $usage($column,$row) : 0}]
            set share [expr {$used / $capacity}]
            set peak [expr {max($peak, $share)}]
            puts $handle [format "%.3f %.3f %.3f %.3f %.3f" \
                [ord::dbu_to_microns [lindex $xs $column]] [ord::dbu_to_microns [lindex $ys $row]] \
                [ord::dbu_to_microns [lindex $xs [expr {$column + 1}]]] [ord::dbu_to_microns [lindex $ys [expr {$row + 1}]]] \
                $share]
        }
    }
    close $handle
    return $peak
}
