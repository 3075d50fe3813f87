# ============================================================================
# interface_slack.tcl
# Setup and hold slack of each interface
# ============================================================================
# One corner a session, SS or FF, as in the Liberty sessions of the views
set slack_corner [expr {[info exists ::env(SLACK_CORNER)] ? $::env(SLACK_CORNER) : ""}]
if {$slack_corner ni {SS FF}} { error "interface_slack: SLACK_CORNER must be SS or FF, not '$slack_corner'" }
set flow_corners [list $slack_corner $slack_corner]
source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/interfaces.tcl

# A failed run leaves no report of an earlier one behind
set report_file $flow_dir/reports/interface_slack_$slack_corner.txt
file delete -force $report_file

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------
# SLACK_STAGE names an earlier database for a trial. The views' SPEF is
# extracted from the final database, so it is read only with that one.
set stage   [expr {[info exists ::env(SLACK_STAGE)] && $::env(SLACK_STAGE) ne "" ? $::env(SLACK_STAGE) : "6_final"}]
set db_file $flow_dir/$stage.odb
if {![file readable $db_file]} { error "interface_slack: database $db_file cannot be read" }

if {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""} {
    set spef $::env(SLACK_SPEF)
    if {![file readable $spef]} { error "interface_slack: SPEF $spef cannot be read" }
} elseif {$stage eq "6_final" && [file exists $flow_dir/views/$design.spef]} {
    set spef $flow_dir/views/$design.spef
} else {
    set spef ""
}

read_lefs
load_stage $stage
set_parasitics
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted parasitics of [file normalize $spef]"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates, no extracted parasitics"
}

# The constraints choose the register nearest the mean clock arrival, from
# which the port budgets count, so they are read after the parasitics
read_constraints 1

# ----------------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------------
# Clock ports start no data path and are left out of the queries
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { lappend supplies [$bterm getName] }
}
set ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $supplies} continue
    set interface [port_interface $name]
    if {$interface eq ""} { error "interface_slack: port $name belongs to no interface" }
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    if {$direction ni {input output}} { error "interface_slack: port $name is $direction, not input or output" }
    dict lappend ports $interface,$direction $port
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets are read back from the constraints as the timer holds them, one
# port and side a line
set handle [file tempfile sdc_file]
close $handle
write_sdc -no_timestamp $sdc_file
set handle [open $sdc_file]
set sdc_text [string map [list "\\\n" " "] [read $handle]]
close $handle
file delete $sdc_file

array set delays {}
set references {}
foreach line [split $sdc_text \n] {
    if {![regexp {^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks\s+(\{[^\}]*\}|\S+)\](.*)\s\[get_ports\s+(\{[^\}]*\}|\S+)\]\s*$} \
            $line -> direction value clock options names]} continue
    set clock [lindex $clock 0]
    if {[regexp -- {-max\M} $options]} {
        set sides max
    } elseif {[regexp -- {-min\M} $options]} {
        set sides min
    } else {
        set sides {max min}
    }
    if {[regexp {\-reference_pin\s+\[get_pins\s+(\{[^\}]*\}|\S+)\]} $options -> reference]} {
        dict set references $clock [lindex $reference 0]
    }
    foreach name [expr {[string index $names 0] eq "\{" ? [lindex $names 0] : [list $names]}] {
        foreach side $sides { lappend delays($name,$side) $value }
        lappend delays($name,clock) $clock
    }
}
if {![array size delays]} { error "interface_slack: the constraints set no input or output delay" }

# Distinct maximum and minimum delays of a port list, as max/min
proc budget {port_list} {
    set text {}
    foreach side {max min} {
        set values {}
        foreach port $port_list {
            set name [get_full_name $port]
            if {[info exists ::delays($name,$side)]} {
                foreach value $::delays($name,$side) { lappend values [expr {round($value * 10) / 10.0}] }
            }
        }
        lappend text [expr {[llength $values] ? [join [lmap value [lsort -real -unique $values] { format %g $value }] ,] : "-"}]
    }
    expr {$text eq {- -} ? "none" : [join $text /]}
}

# ----------------------------------------------------------------------------
# Worst slack and violating endpoints
# ----------------------------------------------------------------------------
# The worst path of every path group first, then every violating endpoint.
# Path objects are taken apart before the next query frees them.
set path_limit [expr {[sta::endpoint_count] + 1}]

proc worst_slack {side direction port_list} {
    set through [expr {$direction eq "input" ? [list -from $port_list] : [list -to $port_list]}]
    set point   [expr {$direction eq "input" ? "startpoint" : "endpoint"}]
    set worst {}
    foreach path_end [find_timing_paths {*}$through -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path_end $point]]]
        }
    }
    if {![llength $worst]} { return {} }
    set violating {}
    foreach path_end [find_timing_paths {*}$through -path_delay $side -group_path_count $::path_limit \
                          -endpoint_path_count 1 -slack_max 0] {
        if {[sta::time_sta_ui [$path_end slack]] < 0} { dict set violating [get_full_name [$path_end pin]] 1 }
    }
    lappend worst [dict size $violating]
}

set columns {max input "setup from inputs" max output "setup to outputs"
             min input "hold from inputs"  min output "hold to outputs"}
set rows {}
set found 0
set unbudgeted {}
dict for {interface patterns} $interfaces {
    set row [list $interface]
    set clocks {}
    foreach direction {input output} {
        set port_list [expr {[dict exists $ports $interface,$direction] ? [dict get $ports $interface,$direction] : {}}]
        lappend row [budget $port_list]
        foreach port $port_list {
            set name [get_full_name $port]
            if {[info exists delays($name,clock)]} {
                lappend clocks {*}$delays($name,clock)
            } elseif {$direction eq "input"} {
                lappend unbudgeted $name
            }
        }
    }
    lappend row [expr {[llength $clocks] ? [join [lsort -unique $clocks] ,] : "none"}]
    foreach {side direction title} $columns {
        set port_list [expr {[dict exists $ports $interface,$direction] ? [dict get $ports $interface,$direction] : {}}]
        set result [expr {[llength $port_list] ? [worst_slack $side $direction $port_list] : {}}]
        if {[llength $result]} { incr found }
        lappend row $result
    }
    lappend rows $row
}
if {!$found} { error "interface_slack: no path from or to any port at $slack_corner" }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set port_width 4
foreach row $rows {
    foreach result [lrange $row 4 end] {
        if {[llength $result]} { set port_width [expr {max($port_width, [string length [lindex $result 1]])}] }
    }
}
set cell_format "%8s %-${port_width}s %5s"
set cell_width  [string length [format $cell_format "" "" ""]]

proc cell {result} {
    if {![llength $result]} { return [format $::cell_format none "" ""] }
    lassign $result slack port count
    format $::cell_format [format %.1f $slack] $port $count
}

set lines {}
lappend lines "Generated by flow/interface_slack.tcl from [file normalize $db_file]"
lappend lines "Parasitics: $parasitics"
lappend lines "Corner $slack_corner, constraints [file normalize $flow_sdc] as the flow reads them"
lappend lines "Slack in ps with the constraints' clock uncertainty. Budgets are the ports' maximum/minimum"
lappend lines "input and output delays in ps, counted from the clock arrival at the reference register."
dict for {clock reference} $references {
    lappend lines "Reference register of $clock: $reference"
}
lappend lines "An input or output slack names the port of the worst path and counts the violating endpoints."
lappend lines ""
set head [format "%-10s %-11s %-11s %-16s" "" "" "" ""]
set rule [format "%-10s %-11s %-11s %-16s" interface "in budget" "out budget" clocks]
foreach {side direction title} $columns {
    append head " " [format "%-${cell_width}s" $title]
    append rule " " [format $cell_format slack port viol]
}
lappend lines [string trimright $head] $rule
foreach row $rows {
    lassign $row interface input_budget output_budget clocks
    set line [format "%-10s %-11s %-11s %-16s" $interface $input_budget $output_budget $clocks]
    foreach result [lrange $row 4 end] { append line " " [cell $result] }
    lappend lines [string trimright $line]
}
if {[llength $unbudgeted]} {
    lappend lines "" "Inputs without input delay, timed only where a path exception binds them: [join $unbudgeted {, }]"
}

# An input's hold slack grows with its minimum input delay, and an output's
# shrinks by the hold that the receiving register needs past the reference
lappend lines "" "Hold margin at the top, ps from the clock arrival at the reference register:" \
    "earliest change of an input, and most hold that a register fed by an output may need" ""
lappend lines [format "%-10s %16s %16s" interface "earliest input" "output hold"]
foreach row $rows {
    lassign $row interface
    lassign [lrange $row 4 end] setup_in setup_out hold_in hold_out
    lappend lines [format "%-10s %16s %16s" $interface \
        [expr {[llength $hold_in] ? [format %.1f [expr {-[lindex $hold_in 0]}]] : "none"}] \
        [expr {[llength $hold_out] ? [format %.1f [lindex $hold_out 0]] : "none"}]]
}

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "interface_slack: report in $report_file"
