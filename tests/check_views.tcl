# ============================================================================
# check_views.tcl
# Hand-off abstract and timing models against the final database
# ============================================================================
# openroad -no_init -exit tests/check_views.tcl
# Without CHECK_CORNER the abstract is checked, with CHECK_CORNER=SS or FF the
# Liberty model of that corner. CHECK_CASE names a script, sourced before the
# views are read, that puts a worse copy of one view in their place.
set check_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
if {$check_corner ni {"" SS FF}} { error "check_views: CHECK_CORNER must be SS or FF, not '$check_corner'" }
if {$check_corner ne ""} { set flow_corners [list $check_corner $check_corner] }
source [file join [file dirname [info script]] .. flow setup.tcl]
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} { set_thread_count $::env(THREADS) }

set view_dir     $flow_dir/views
set case_dir     $flow_dir/check_views
set db_file      $flow_dir/6_final.odb
set abstract     $view_dir/$design.lef
set pin_order    $view_dir/${design}_pins.csv
set liberty      $view_dir/${design}_$check_corner.lib
set spef         $view_dir/$design.spef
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
    puts "check_views: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0 || $::passed == 0}]
}

# The first few names of a list, for a failure line
proc first_of {items} {
    set shown [join [lrange $items 0 4] ", "]
    expr {[llength $items] > 5 ? "$shown, ..." : $shown}
}

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

foreach file [list $db_file $abstract $pin_order] {
    if {![file exists $file]} {
        check "view [file tail $file]" 0 "$file missing"
        finish
    }
}
if {$check_corner ne ""} {
    foreach file [list $liberty $spef] {
        if {![file exists $file]} {
            check "view [file tail $file]" 0 "$file missing"
            finish
        }
    }
}

read_lefs
read_db $db_file
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {dbu} { expr {$dbu / double([$::block getDbUnitsPerMicron])} }

if {[info exists ::env(CHECK_CASE)]} {
    file mkdir $case_dir
    source $::env(CHECK_CASE)
}

# The edge that a pin box touches, in um against a die from 0 0 to width height
proc pin_side {box width height} {
    lassign $box x0 y0 x1 y1
    foreach {side touches} [list north [expr {abs($y1 - $height) < 0.0005}] south [expr {abs($y0) < 0.0005}] \
                                 west [expr {abs($x0) < 0.0005}] east [expr {abs($x1 - $width) < 0.0005}]] {
        if {$touches} { return $side }
    }
    return none
}

proc same_box {box other} {
    foreach a $box b $other {
        if {abs($a - $b) > 0.0005} { return 0 }
    }
    return 1
}

if {$check_corner eq ""} {
    # ------------------------------------------------------------------------
    # Abstract
    # ------------------------------------------------------------------------
    # Pins hold {direction use {layer box ...}}, obstructions {layer {box ...}}
    set size {0 0}
    set pins {}
    set obstructions {}
    set pin ""
    set in_obs 0
    set layer ""
    foreach line [split [read_text $abstract] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            SIZE      { set size [list [lindex $words 1] [lindex $words 3]] }
            PIN       { set pin [lindex $words 1]; dict set pins $pin {"" "" {}} }
            DIRECTION { if {$pin ne ""} { dict set pins $pin [lreplace [dict get $pins $pin] 0 0 [lindex $words 1]] } }
            USE       { if {$pin ne ""} { dict set pins $pin [lreplace [dict get $pins $pin] 1 1 [lindex $words 1]] } }
            LAYER     { set layer [lindex $words 1] }
            RECT {
                set box [lrange $words 1 4]
                if {$in_obs} {
                    dict lappend obstructions $layer $box
                } elseif {$pin ne ""} {
                    set shapes [lindex [dict get $pins $pin] 2]
                    lappend shapes $layer $box
                    dict set pins $pin [lreplace [dict get $pins $pin] 2 2 $shapes]
                }
            }
            OBS       { set in_obs 1 }
            END {
                if {[lindex $words 1] eq $pin} { set pin "" }
                if {$in_obs && [llength $words] == 1} { set in_obs 0 }
            }
        }
    }

    set width  [um [$die dx]]
    set height [um [$die dy]]
    check "abstract size" [expr {abs([lindex $size 0] - $width) < 0.0005 && abs([lindex $size 1] - $height) < 0.0005}] \
        [format "%s by %s um, die %.3f by %.3f" {*}$size $width $height]

    # Signal pins: name, direction, side, layer and box
    set missing {}
    set wrong_direction {}
    set wrong_layer {}
    set wrong_side {}
    set wrong_box {}
    set signal_names {}
    set supply_boxes {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [[$box getTechLayer] getName] \
                    [list [um [expr {[$box xMin] - [$die xMin]}]] [um [expr {[$box yMin] - [$die yMin]}]] \
                          [um [expr {[$box xMax] - [$die xMin]}]] [um [expr {[$box yMax] - [$die yMin]}]]]
            }
        }
        if {[$bterm getSigType] in {POWER GROUND}} {
            dict set supply_boxes $name $boxes
            continue
        }
        lappend signal_names $name
        if {![dict exists $pins $name]} {
            lappend missing $name
            continue
        }
        lassign [dict get $pins $name] direction use shapes
        if {$direction ne [$bterm getIoType]} { lappend wrong_direction "$name $direction" }
        lassign $boxes db_layer db_box
        lassign $shapes lef_layer lef_box
        if {[llength $shapes] != 2 || $lef_layer ne $db_layer} { lappend wrong_layer "$name [join [dict keys $shapes] /] against $db_layer" }
        set db_side  [pin_side $db_box $width $height]
        set lef_side [expr {[llength $shapes] == 2 ? [pin_side $lef_box {*}$size] : "none"}]
        if {$lef_side ne $db_side} { lappend wrong_side "$name $lef_side against $db_side" }
        if {[llength $shapes] != 2 || ![same_box $lef_box $db_box]} { lappend wrong_box "$name {$lef_box} against {$db_box}" }
    }
    set extra {}
    dict for {name value} $pins {
        if {[lindex $value 1] ni {POWER GROUND} && $name ni $signal_names} { lappend extra $name }
    }
    set count [llength $signal_names]
    check "abstract signal pins" [expr {![llength $missing] && ![llength $extra]}] \
        [expr {[llength $missing] || [llength $extra] ? "[llength $missing] missing ([first_of $missing]), [llength $extra] not in the database ([first_of $extra])" : "the $count pins of the database"}]
    foreach {what wrong} [list direction $wrong_direction side $wrong_side layer $wrong_layer box $wrong_box] {
        check "abstract pin $what" [expr {![llength $wrong]}] \
            [expr {[llength $wrong] ? "[llength $wrong] of $count differ: [first_of $wrong]" : "every signal pin as placed"}]
    }

    # Supply pins on M9 as in the database
    dict for {name boxes} $supply_boxes {
        set problems {}
        if {![dict exists $pins $name]} {
            lappend problems missing
        } else {
            lassign [dict get $pins $name] direction use shapes
            set layers [lsort -unique [dict keys $shapes]]
            if {$layers ne "M9"} { lappend problems "layers $layers" }
            if {[llength $shapes] != [llength $boxes]} { lappend problems "[expr {[llength $shapes] / 2}] shapes, the database [expr {[llength $boxes] / 2}]" }
            foreach {db_layer db_box} $boxes {
                set found 0
                foreach {lef_layer lef_box} $shapes {
                    if {$lef_layer eq $db_layer && [same_box $lef_box $db_box]} { set found 1 }
                }
                if {!$found} { lappend problems "no shape at $db_layer {$db_box}" }
            }
        }
        check "abstract supply pin $name" [expr {![llength $problems]}] \
            [expr {[llength $problems] ? [first_of $problems] : "[expr {[llength $boxes] / 2}] straps on M9"}]
    }

    # Obstructions over the whole core on each signal layer
    set core_box [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
                       [um [expr {[$core xMax] - [$die xMin]}]] [um [expr {[$core yMax] - [$die yMin]}]]]
    set uncovered {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        set covered 0
        if {[dict exists $obstructions $layer]} {
            foreach box [dict get $obstructions $layer] {
                lassign $box x0 y0 x1 y1
                lassign $core_box c0 d0 c1 d1
                if {$x0 <= $c0 + 0.0005 && $y0 <= $d0 + 0.0005 && $x1 >= $c1 - 0.0005 && $y1 >= $d1 - 0.0005} { set covered 1 }
            }
        }
        if {!$covered} { lappend uncovered $layer }
    }
    check "abstract obstructions" [expr {![llength $uncovered]}] \
        [expr {[llength $uncovered] ? "core not covered on [join $uncovered {, }]" : "core covered on M1 to M7"}]
    finish
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# Arcs by {pin related_pin timing_type}, each a dict of rise and fall tables
# {index values}, with an empty index for a scalar, and the capacitance of
# each pin
set arcs {}
set pin_caps {}
set pin ""
foreach line [split [read_text $liberty] \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set pin $name
    } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)} $line -> value] && $pin ne ""} {
        dict set pin_caps $pin $value
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
        set related ""
        set type ""
        set edge ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\s*\(} $line -> table]} {
        # Transition tables are read past
        set edge [switch -- $table { cell_rise - rise_constraint { list rise } cell_fall - fall_constraint { list fall } default { list } }]
        set index {}
    } elseif {[regexp {^\s*index_1\s*\(\s*"([^"]*)"} $line -> numbers]} {
        set index [regexp -all -inline {[-0-9.eE+]+} $numbers]
    } elseif {[regexp {^\s*values\s*\(\s*"([^"]*)"} $line -> numbers] && $related ne "" && $edge ne ""} {
        dict set arcs [list $pin $related $type] $edge [list $index [regexp -all -inline {[-0-9.eE+]+} $numbers]]
    }
}

# Linear between two points of an axis, and beyond its ends as OpenSTA does
proc axis_step {index x} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    list $i [expr {($x - $x0) / ($x1 - $x0)}]
}

proc table_value {table load} {
    lassign $table index values
    if {[llength $index] < 2} { return [lindex $values 0] }
    lassign [axis_step $index $load] i f
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    expr {$y0 + ($y1 - $y0) * $f}
}

# ----------------------------------------------------------------------------
# Driving cell of the constraints
# ----------------------------------------------------------------------------
# The model is written without set_driving_cell. The check puts the SDC's
# driving cell back in front of the model's pins, as OpenSTA counts an input
# driver: its delay into the pin's capacitance less its delay into none, at
# zero input transition, from the kit's table of this corner.
if {![regexp -line {^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)} \
        [read_text $flow_root/constraints/lsq_common.sdc] -> drive_cell drive_pin]} {
    check "driving cell" 0 "no set_driving_cell in lsq_common.sdc"
    finish
}
set drive_tables {}
foreach lib [corner_libs $check_corner] {
    if {[file extension $lib] eq ".gz"} {
        set handle [open $lib rb]
        set text [zlib gunzip [read $handle]]
        close $handle
    } else {
        set text [read_text $lib]
    }
    set start [string first "cell ($drive_cell)" $text]
    if {$start < 0} continue
    set end  [string first "\n  cell (" $text [expr {$start + 1}]]
    set cell [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set from [string first "pin ($drive_pin)" $cell]
    foreach {table edge} {cell_rise rise cell_fall fall rise_transition rise_slew fall_transition fall_slew} {
        set pattern [string map [list TABLE $table] {TABLE\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);\s*values\s*\(([^;]*)\);}]
        if {[regexp $pattern [string range $cell $from end] -> slews loads rows]} {
            set slews [regexp -all -inline {[-0-9.eE+]+} $slews]
            set loads [regexp -all -inline {[-0-9.eE+]+} $loads]
            dict set drive_tables $edge [list $slews $loads [lmap row [regexp -all -inline {"[^"]*"} $rows] { regexp -all -inline {[-0-9.eE+]+} $row }]]
        }
    }
    break
}
if {[dict size $drive_tables] != 4} {
    check "driving cell" 0 "no delay tables of $drive_cell in the $check_corner libraries"
    finish
}

proc drive_table {edge load} {
    lassign [dict get $::drive_tables $edge] slews loads rows
    lassign [axis_step $slews 0.0] i f
    lassign [axis_step $loads $load] j g
    set value 0.0
    foreach {di wi} [list 0 [expr {1 - $f}] 1 $f] {
        foreach {dj wj} [list 0 [expr {1 - $g}] 1 $g] {
            set value [expr {$value + $wi * $wj * [lindex $rows [expr {$i + $di}] [expr {$j + $dj}]]}]
        }
    }
    return $value
}

proc drive_delay {pin edge} {
    expr {[drive_table $edge [dict get $::pin_caps $pin]] - [drive_table $edge 0.0]}
}

proc drive_slew {pin} {
    set load [dict get $::pin_caps $pin]
    expr {max([drive_table rise_slew $load], [drive_table fall_slew $load])}
}

# ----------------------------------------------------------------------------
# Block's own timing
# ----------------------------------------------------------------------------
# Interfaces of the pin order
set interfaces {}
foreach line [split [read_text $pin_order] \n] {
    if {[string match #* $line] || $line eq "" || [string match pin,* $line]} continue
    lassign [split $line ,] name interface direction
    dict set interfaces $name [list $interface $direction]
}

read_spef $spef
set ::clock_tree_built 1
read_sdc $flow_root/constraints/lsq_func.sdc
sta::worst_slack_cmd max

set port_clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set port_clocks [get_full_name $source] [get_name $clock]
        set clock_ports([get_name $clock]) [get_full_name $source]
    }
}

# Clocks that launch the data at a port
proc launch_clocks {port} {
    set clocks {}
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                if {[regexp {^\S+ \S+ \S+ (\S+) [v^]} [[$paths next] tag] -> clock]} { lappend clocks $clock }
            }
            $paths finish
        }
    }
    lsort -unique $clocks
}

# Delay of a path from its start point. The edge from an input port to its
# first load holds the port's driving cell.
proc from_start {path} {
    expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[$path start_path] arrival]]}
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# Ports are grouped by interface and by the clock that launches their data.
# Clock ports are left out, and so are the resets, which maximum delays
# without clock latency bind in place of setup and hold.
set resets {core_rst_ni apb_rst_ni}
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { lappend supplies [$bterm getName] }
}
set groups {}
set unmatched {}
set untimed {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $port_clocks $name] || $name in $resets || $name in $supplies} continue
    if {![dict exists $interfaces $name]} {
        lappend unmatched "$name in no interface"
        continue
    }
    lassign [dict get $interfaces $name] interface direction
    set type [expr {$direction eq "input" ? "setup_rising" : "rising_edge"}]
    set model_clocks {}
    dict for {clock_port clock} $port_clocks {
        if {[dict exists $arcs [list $name $clock_port $type]]} { lappend model_clocks $clock }
    }
    # A port without arcs must have no path either
    if {![llength $model_clocks]} {
        set ends [expr {$direction eq "input" ? [find_timing_paths -from $port -path_delay min_max] \
                                               : [find_timing_paths -to $port -path_delay min_max]}]
        if {[llength $ends]} {
            lappend unmatched "$name has no $type arc but a path"
        } else {
            lappend untimed $name
        }
        continue
    }
    set clocks [launch_clocks $port]
    foreach clock $model_clocks {
        if {$clock ni $clocks} {
            lappend unmatched "$name has a $type arc from $clock, which does not launch its data"
            continue
        }
        dict lappend groups [list $interface $clock $direction] $port
    }
}
check "model arcs at $check_corner" [expr {![llength $unmatched]}] \
    [expr {[llength $unmatched] ? "[llength $unmatched] ports differ: [first_of $unmatched]" : "an arc for every timed port and clock"}]
puts "INFO  [llength $untimed] ports have neither a path nor an arc: [first_of $untimed]"

# ----------------------------------------------------------------------------
# Model against the block's own timing
# ----------------------------------------------------------------------------
# The model times its pins from a step, the block's own timing from the
# driving cell's transition. A first stage's delay moves by at most this
# much per ps of input transition in the kit's buffers (integration notes,
# section 3.3).
set slew_sensitivity 0.32

# Worst arc of a group with the driving cells in front: setup counts the
# data port's driver in and the clock port's out, hold the reverse, and
# clock-to-output the clock port's driver at the SDC's output load
# Worst and best arc of a group, with the tolerance that goes with it: the
# first stage's response to the driving cell's transition at the clock pin
# and at the data pins, or at an output the model's whole rise from no load
# to the SDC's load, which the block sees through the port wire
proc model_group {ports clock type} {
    set clock_port $::clock_ports($clock)
    set clock_drive [drive_delay $clock_port rise]
    set worst ""
    set best ""
    set slack_ps [expr {$::slew_sensitivity * [drive_slew $clock_port]}]
    set extra 0.0
    foreach port $ports {
        set name [get_full_name $port]
        dict for {edge table} [dict get $::arcs [list $name $clock_port $type]] {
            switch -- $type {
                setup_rising { set value [expr {[table_value $table 0] + [drive_delay $name $edge] - $clock_drive}] }
                hold_rising  { set value [expr {[table_value $table 0] - [drive_delay $name $edge] + $clock_drive}] }
                rising_edge  {
                    set load [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
                    set value [expr {[table_value $table $load] + $clock_drive}]
                    set extra [expr {max($extra, [table_value $table $load] - [table_value $table 0])}]
                }
            }
            if {$worst eq "" || $value > $worst} { set worst $value }
            if {$best eq "" || $value < $best} { set best $value }
        }
        if {$type ne "rising_edge"} { set extra [expr {max($extra, $::slew_sensitivity * [drive_slew $name])}] }
    }
    list $worst $best [expr {$slack_ps + $extra}]
}

puts [format "\n%-10s %-8s %6s %-16s %9s %9s %7s %7s" interface clock ports quantity "model ps" "block ps" "diff" "allowed"]
dict for {key ports} [lsort -index 0 -stride 2 $groups] {
    lassign $key interface clock direction
    set rows {}
    if {$direction eq "input"} {
        foreach {quantity side type} {setup max setup_rising hold min hold_rising} {
            set path_end [lindex [find_timing_paths -from $ports -to [get_clocks $clock] -path_delay $side] 0]
            if {$path_end eq ""} {
                check "$interface $clock $quantity at $check_corner" 0 "no path in the block's own timing"
                continue
            }
            # Path objects are taken apart before the next timing query frees them
            set data    [from_start [$path_end path]]
            set latency [from_start [$path_end target_clk_path]]
            set margin  [sta::time_sta_ui [$path_end margin]]
            set block [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
            lassign [model_group $ports $clock $type] model best tolerance
            lappend rows $quantity $model $block $tolerance
        }
    } else {
        # Clock-to-output counts from the clock's rising edge at its port
        set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
        set spread {}
        foreach side {max min} {
            set path_end [lindex [find_timing_paths -from [get_clocks $clock] -to $ports -path_delay $side] 0]
            lappend spread [expr {[sta::time_sta_ui [[$path_end path] arrival]] - $edge}]
        }
        lassign $spread latest earliest
        lassign [model_group $ports $clock rising_edge] model best tolerance
        lappend rows clock-to-output $model $latest $tolerance
    }
    foreach {quantity model block tolerance} $rows {
        set difference [expr {$model - $block}]
        puts [format "%-10s %-8s %6d %-16s %9.1f %9.1f %7.1f %7.1f" $interface $clock [llength $ports] $quantity $model $block $difference $tolerance]
        check "$interface $clock $quantity at $check_corner" [expr {abs($difference) <= $tolerance}] \
            [format "model %.1f ps, block %.1f ps, %+.1f ps, %.1f ps allowed" $model $block $difference $tolerance]
    }
    # One table serves early and late, so a top reads the block's earliest
    # output as late as the model's earliest arc
    if {$direction eq "output"} {
        puts [format "INFO  %s %s earliest clock-to-output %.1f ps in the block, %.1f ps in the model" \
            $interface $clock $earliest $best]
    }
}
finish
