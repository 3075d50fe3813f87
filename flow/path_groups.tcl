# ============================================================================
# path_groups.tcl
# Failing setup paths grouped by start and end register
# ============================================================================
# Bit indices and mapped-flop suffixes are folded, so a bus of registers shows
# as one group with its endpoint count, worst slack and deepest logic.

proc register_name {pin} {
    set name [get_full_name $pin]
    regsub {/[A-Za-z0-9_]+$} $name {} name
    regsub {\$_.*$} $name {} name
    regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
    return $name
}

proc write_path_groups {file {limit 20000}} {
    set groups {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $limit \
                          -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
        # Pins run from the endpoint back through the startpoint into the clock
        set start [get_property $path_end startpoint]
        set depth [expr {[$start is_top_level_port] ? 0 : -1}]
        foreach pin [[$path_end path] pins] {
            if {$pin eq $start} break
            if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} { incr depth }
        }
        set key   [list [register_name $start] [register_name [get_property $path_end endpoint]]]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] count worst deepest
            dict set groups $key [list [incr count] [expr {min($worst, $slack)}] [expr {max($deepest, $depth)}]]
        } else {
            dict set groups $key [list 1 $slack $depth]
        }
    }

    set rows {}
    dict for {key value} $groups { lappend rows [concat $key $value] }
    set handle [open $file w]
    puts $handle [format "%-48s %-48s %9s %10s %6s" start end endpoints "slack ps" depth]
    foreach row [lsort -real -index 3 $rows] {
        lassign $row start end count worst depth
        puts $handle [format "%-48s %-48s %9d %10.1f %6d" $start $end $count $worst $depth]
    }
    close $handle
}
