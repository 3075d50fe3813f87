# ============================================================================
# views_model_arc_shift.tcl
# Bad case: the worst sta0 setup arc 40 ps later
# ============================================================================
set lines [split [read_text $liberty] \n]
set pin ""
set type ""
set worst ""
for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
    } elseif {[string match sta0_* $pin] && $type eq "setup_rising" && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
        if {$worst eq "" || $value > [lindex $worst 1]} { set worst [list $i $value $head $tail $pin] }
    }
}
lassign $worst index value head tail pin
lset lines $index [format "%s%.5f%s" $head [expr {$value + 40.0}] $tail]
set liberty $case_dir/[file tail $liberty]
set handle [open $liberty w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "case: setup of $pin from $value to [expr {$value + 40.0}] ps in $liberty"
