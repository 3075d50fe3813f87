# ============================================================================
# check_clock.tcl
# Clock insertion delay and skew at the slow corner
# ============================================================================
# openroad -no_init -exit tests/check_clock.tcl
# CHECK_DB names the database (default the final one), CHECK_SPEF its slow
# corner parasitics, CHECK_REPORT the report file and CHECK_CASE a script
# sourced before timing that makes the tree worse.
source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_root/flow/path_groups.tcl

set db_file     [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/6_final.odb"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$flow_dir/reports/clock_report.txt"}]
set max_insertion_ps  350.0
set max_skew_ps       80.0
set macro_latency_ps  [expr {218.0 * 1.10}]

proc finish {passed failed} {
    puts "check_clock: $passed passed, $failed failed"
    exit [expr {$failed > 0 || $passed == 0}]
}

if {![file exists $db_file]} {
    puts "FAIL  database $db_file: missing"
    finish 0 1
}

read_lefs
read_db $db_file
set_parasitics
set_wire_rc -clock -layer M5
read_constraints 1
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

# ----------------------------------------------------------------------------
# Arrival at every clock pin
# ----------------------------------------------------------------------------
# A flop group folds the bit indices of a register. Each macro pin is listed
# on its own, with the internal latency of its view on top.
set block [ord::get_db_block]
set groups {}
set macro_rows {}
set missing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pins {}
        foreach name $macro_clock_names { lappend pins [$inst getName]/$name }
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        set pins [list [$inst getName]/CLK]
    } else {
        continue
    }
    foreach name $pins {
        set pin [get_pins $name]
        set clocks [get_property $pin clocks]
        set arrival [get_property $pin arrival_max_rise]
        if {![llength $clocks] || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend missing $name
            continue
        }
        set clock [get_name [lindex $clocks 0]]
        if {[$master isBlock]} {
            lappend macro_rows [list $name $clock $arrival]
            dict lappend groups $clock,macro $arrival
        } else {
            dict lappend groups $clock,[register_name $pin] $arrival
        }
    }
}

# ----------------------------------------------------------------------------
# Report and limits
# ----------------------------------------------------------------------------
set passed 0
set failed 0
proc check {name ok detail} {
    upvar passed passed failed failed
    if {$ok} {
        incr passed
        puts "PASS  $name: $detail"
    } else {
        incr failed
        puts "FAIL  $name: $detail"
    }
}

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle "Clock insertion delay at the slow corner, ps"
puts $handle ""
puts $handle [format "%-10s %-64s %6s %8s %8s %8s" clock "flop group" pins min mean max]
set extremes {}
dict for {key arrivals} $groups {
    lassign [split $key ,] clock group
    set sorted [lsort -real $arrivals]
    set low    [lindex $sorted 0]
    set high   [lindex $sorted end]
    set mean   [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$group ne "macro"} {
        puts $handle [format "%-10s %-64s %6d %8.1f %8.1f %8.1f" $clock $group [llength $arrivals] $low $mean $high]
    }
    if {[dict exists $extremes $clock]} {
        lassign [dict get $extremes $clock] clock_low clock_high
        set low  [expr {min($low, $clock_low)}]
        set high [expr {max($high, $clock_high)}]
    }
    dict set extremes $clock [list $low $high]
}

puts $handle ""
puts $handle [format "%-72s %-10s %10s %10s %10s" "macro clock pin" clock insertion internal "data out"]
foreach row [lsort -index 0 $macro_rows] {
    lassign $row name clock arrival
    puts $handle [format "%-72s %-10s %10.1f %10.1f %10.1f" $name $clock $arrival $macro_latency_ps \
        [expr {$arrival + $macro_latency_ps}]]
}

puts $handle ""
dict for {clock range} $extremes {
    lassign $range low high
    puts $handle [format "%-10s insertion %.1f to %.1f ps, skew %.1f ps" $clock $low $high [expr {$high - $low}]]
}
close $handle

check "clock pins timed" [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "no clock arrival at [llength $missing] pins, first [lindex $missing 0]" : "every flop and macro clock pin"}]
check "macro clock pins" [expr {[llength $macro_rows] == 2 * 16}] "[llength $macro_rows] of 32 on a clock"
dict for {clock range} $extremes {
    lassign $range low high
    check "$clock insertion" [expr {$high <= $max_insertion_ps}] [format "%.1f ps at most, limit %.0f" $high $max_insertion_ps]
    check "$clock skew" [expr {$high - $low <= $max_skew_ps}] [format "%.1f ps, limit %.0f" [expr {$high - $low}] $max_skew_ps]
}
puts "check_clock: report in $report_file"
finish $passed $failed
