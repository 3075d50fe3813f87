# ============================================================================
# eco.tcl
# Timing repair and incremental reroute of the routed block
# ============================================================================
set flow_corners {slow SS fast FF}
source [file join [file dirname [info script]] setup.tcl]

read_lefs
set reports $flow_dir/reports
file mkdir $reports
set stage_start [clock seconds]

proc log_step {name} {
    puts [format "eco: %-40s %5d s" $name [expr {[clock seconds] - $::stage_start}]]
}

source $flow_root/flow/extract.tcl

# ----------------------------------------------------------------------------
# Extraction in a second session
# ----------------------------------------------------------------------------
# extract_parasitics rewrites every wire and drops the router's patches, and
# a session cannot read a second database (ORD-0047). A written database is
# therefore extracted by a second run of this script, which only writes the
# SPEF, and the database that is edited here is never extracted before it is
# written.
if {[info exists ::env(ECO_EXTRACT)]} {
    lassign $::env(ECO_EXTRACT) odb spef
    read_db $odb
    extract $spef
    log_step "extraction of [file tail $odb]"
    exit
}

# ----------------------------------------------------------------------------
# Detailed route in a second session
# ----------------------------------------------------------------------------
# The router stopped by DRT-1231 after some iterations keeps part of its
# data, and a later detailed_route in the same session stayed at 3,533
# markers after 20 iterations in pass 13. Every attempt after a failed one
# therefore runs in a session of its own, on the written database and
# guides, and writes the routed database and its marker count.
if {[info exists ::env(ECO_ROUTE)]} {
    lassign $::env(ECO_ROUTE) odb guides routed drc_report route_log
    read_db $odb
    set_parasitics
    read_guides $guides
    tee -file $route_log [list detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1]
    write_db $routed
    set handle [open $routed.markers w]
    puts $handle [detailed_route_num_drvs]
    close $handle
    log_step "route of [file tail $odb]"
    exit
}
# ----------------------------------------------------------------------------
# Later rounds in a session of their own
# ----------------------------------------------------------------------------
# A round routed in a second session leaves this session without that
# route's wires, and a session cannot read a second database. The next round
# then starts in a new session from the routed database, and the record so
# far goes with it in a state file. ECO_RESUME holds the database and the
# round.
set resume [expr {[info exists ::env(ECO_RESUME)] ? $::env(ECO_RESUME) : ""}]
set state_file $flow_dir/eco_state.tcl

set eco_script [file normalize [info script]]
proc extract_in_session {odb spef} {
    set ::env(ECO_EXTRACT) [list $odb $spef]
    exec openroad -no_init -exit $::eco_script >@ stdout 2>@ stderr
    unset ::env(ECO_EXTRACT)
}
set route_spef $flow_dir/eco_route.spef
if {$resume eq ""} { extract_in_session $flow_dir/route.odb $route_spef }

# ----------------------------------------------------------------------------
# Timing before repair
# ----------------------------------------------------------------------------
# Sign-off limits slew to 320 ps at SS. The SIMPLE libraries give their
# input pins no limit of their own and a default of 4,000 ps, so the limit
# is set on the design.
set max_slew_ps 320

# The port budgets follow the clock arrival, so the constraints are read
# again once the wires are annotated
proc read_parasitics {spef} {
    foreach corner [dict keys $::flow_corners] { read_spef -corner $corner $spef }
    read_constraints 1
    set_max_transition $::max_slew_ps [current_design]
}

# Slew and capacitance violators in a report of one corner
proc count_violators {file} {
    set counts {slew 0 capacitance 0}
    set check ""
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^max (slew|capacitance)$} $line -> check]} continue
        if {[string match *(VIOLATED)* $line]} {
            if {$check eq ""} { error "eco: violator outside a check in $file: $line" }
            dict incr counts $check
        }
    }
    close $handle
    return $counts
}

proc write_timing_summary {name} {
    set handle [open $::reports/eco_$name.txt w]
    puts $handle [format "instances          %d" [llength [[ord::get_db_block] getInsts]]]
    puts $handle [format "utilization        %.3f" [utilization]]
    write_slack_summary $handle
    set found 0
    foreach corner [dict keys $::flow_corners] {
        set file $::reports/eco_${name}_electrical_$corner.txt
        report_check_types -max_slew -max_capacitance -violators -scenes $corner > $file
        dict for {check count} [count_violators $file] {
            puts $handle [format "%-11s violators %-5s %6d" $check $corner $count]
            incr found $count
        }
    }
    close $handle
    set counted [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$counted > 0 && $found == 0} { error "eco: the tool counts $counted violators, the reports hold none" }
    report_checks -path_delay max -group_path_count 5 -digits 1 > $::reports/eco_${name}_paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $::reports/eco_${name}_hold_paths.txt
}

if {$resume eq ""} {
    load_stage route
} else {
    read_db [lindex $resume 0]
}
set_parasitics
read_constraints 1
set block [ord::get_db_block]

# Every net keeps its extracted parasitics until the repair changes it, and
# a changed net gets a placement estimate. Global route estimates would have
# the repair reroute each net as it changes.
proc annotate {spef} {
    estimate_parasitics -placement
    read_parasitics $spef
}
if {$resume eq ""} {
    annotate $route_spef
    write_timing_summary before
    log_step "timing before repair"
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
proc pin_list {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    lsort $pins
}

proc signal_nets {} {
    lmap net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set net
    }
}

# The tool's summary lines go to the repair record
set repair_lines {}
set record {}
set first_round 1
if {$resume ne ""} {
    source $state_file
    set first_round [lindex $resume 1]
}
proc run_repair {name command} {
    tee -variable output $command
    foreach line [split $output \n] {
        if {[regexp {^\[INFO RSZ-\d+\] (.*)} $line -> text]} { lappend ::repair_lines [format "%-14s %s" $name $text] }
    }
    log_step $name
}

# Signal nets named in a marker report
proc marker_nets {file} {
    set names {}
    if {![file exists $file]} { return $names }
    set handle [open $file]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend names [$net getName]
    }
    close $handle
    lsort -unique $names
}

proc destroy_wires {names} {
    set destroyed 0
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    return $destroyed
}

# The router stops after 20 iterations here as in the route stage.
# The router can stop on a pin without access point (DRT-1231) on a net
# that the repair did not touch. That net's wire is removed too, and the
# router runs again in a second session. The result is the routed
# database's file, empty when this session holds the route, and the
# marker count.
proc route_changed {route_log drc_report} {
    set routed $::flow_dir/eco_routed.odb
    for {set attempt 1} {1} {incr attempt} {
        if {$attempt == 1} {
            set command [list detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1]
            if {![catch {tee -file $route_log $command} message]} { return [list "" [detailed_route_num_drvs]] }
        } else {
            write_db $::flow_dir/eco_unrouted.odb
            write_guides $::flow_dir/eco_unrouted.guide
            set ::env(ECO_ROUTE) [list $::flow_dir/eco_unrouted.odb $::flow_dir/eco_unrouted.guide $routed $drc_report $route_log]
            set failed [catch {exec openroad -no_init -exit $::eco_script >@ stdout 2>@ stderr} message]
            unset ::env(ECO_ROUTE)
            if {!$failed} {
                set handle [open $routed.markers]
                set markers [string trim [read $handle]]
                close $handle
                file delete $::flow_dir/eco_unrouted.odb $::flow_dir/eco_unrouted.guide $routed.markers
                return [list $routed $markers]
            }
        }
        set handle [open $route_log]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
        close $handle
        set nets {}
        # The router names a port PIN/<port>
        foreach {match pin} $pins {
            if {[string match PIN/* $pin]} {
                set term [$::block findBTerm [string range $pin 4 end]]
            } else {
                set term [$::block findITerm $pin]
            }
            if {$term ne "NULL" && [$term getNet] ne "NULL"} { lappend nets [[$term getNet] getName] }
        }
        set nets [lsort -unique $nets]
        if {$attempt > 3 || [llength $nets] == 0} { error "eco: detailed route failed: $message" }
        puts "eco: DRT-1231 on $nets, [destroy_wires $nets] wires removed"
    }
}

# Layer adjustments of the global route stage
foreach {layer adjustment} {M2 0.30 M3 0.25 M4 0.10 M5 0.10 M6 0.05 M7 0.05} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The repair judges the nets that it changes on placement estimates, and in
# pass 11 those read the worst path 135 ps better than its routed wires.
# Each round is therefore routed and extracted, and the next round repairs
# what the extraction still shows. The rounds stop once the extraction
# shows no setup, hold, slew or capacitance miss.
#
# Up to three rounds are the default. After one round, passes 14 to 16
# still showed 11 to 62 slew misses at SS. In pass 16 the design repair
# sized two scan successors of u_lq.bound_addr_q[66] and [75] up to
# SDFHx2, and the QN nets that drive them, judged from then on by a
# placement estimate, rose from 287 and 302 ps to 329 and 336 ps once
# routed. ECO_ROUNDS sets another count.
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
set routed ""
for {set round $first_round} {$round <= $eco_rounds} {incr round} {
    # Extraction of the last round's route. A resumed session read that
    # route from eco_round.odb, so its first round writes nothing.
    if {$round > 1} {
        if {$resume eq "" || $round > $first_round} { write_db $flow_dir/eco_round.odb }
        extract_in_session $flow_dir/eco_round.odb $flow_dir/eco_round.spef
        annotate $flow_dir/eco_round.spef
        write_timing_summary round[expr {$round - 1}]
        set misses [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0
                          || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
        log_step [format "round %d extracted, setup %.1f ps, hold %.1f ps" [expr {$round - 1}] \
            [sta::worst_slack -max] [sta::worst_slack -min]]
        if {!$misses} break
    }

    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets_before {}
    foreach net [signal_nets] { dict set nets_before [$net getName] [pin_list $net] }

    global_route -start_incremental

    # Unlike at the clock tree, hold buffers may not cost setup slack here.
    # Buffer removal is left out, since the incremental global router fails
    # to merge the routes of a removed buffer's nets when they come from the
    # detailed route (GRT-0703).
    run_repair "$round repair_design" [list repair_design -slew_margin 10 -cap_margin 10]
    run_repair "$round setup" [list repair_timing -setup -setup_margin 0 -max_passes $setup_passes -repair_tns 100 \
        -skip_last_gasp -skip_buffer_removal]

    # Setup repair can size a cell up, which loads the net that drives it,
    # so a second design repair follows it
    run_repair "$round repair_design after setup" [list repair_design -slew_margin 10 -cap_margin 10]
    run_repair "$round hold" [list repair_timing -hold -hold_margin $hold_margin]

    # Every other placed cell is locked, so legalization moves only the
    # cells that the repair added, resized or moved
    set added   0
    set resized 0
    set moved   0
    set locked  {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            incr added
            continue
        }
        lassign [dict get $cells_before $name] master x y
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {[list $x $y] ne [$inst getLocation]} {
            incr moved
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_connect
    check_placement -verbose
    log_step "round $round legalized $added added, $resized resized"

    # Nets of added, resized and moved cells, and nets whose pins changed
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set cell [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] 1
            }
        }
    }
    foreach net [signal_nets] {
        set name [$net getName]
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [pin_list $net]} {
            dict set changed $name 1
        }
    }

    # The route stage can end with a few markers between a signal and a
    # rail's via stack under an M9 strap. Those signal nets are routed
    # again from scratch with the changed ones in the first round.
    set marker_count 0
    if {$round == 1} {
        foreach name [marker_nets $reports/route_drc.rpt] {
            if {![dict exists $changed $name]} { incr marker_count }
            dict set changed $name 1
        }
    }
    puts "eco: round $round, $marker_count nets with route markers added to the changed nets"

    # The changed nets take the layers of the global route stage, where
    # long nets on the critical paths go to the upper layers
    global_route -end_incremental -congestion_iterations 5 -allow_congestion -resistance_aware -verbose
    log_step "round $round global route, [dict size $changed] changed nets"
    puts "eco: [destroy_wires [dict keys $changed]] wires of changed nets removed"
    lassign [route_changed $reports/eco_route_$round.log $reports/eco_drc.rpt] routed violations
    log_step "round $round detailed route, $violations violations"
    lappend record [list $round $added $resized $moved $marker_count [dict size $changed] $violations]

    # Hand-over to a new session, which writes the stage's results
    if {$round < $eco_rounds && $routed ne ""} {
        file rename -force $routed $flow_dir/eco_round.odb
        set handle [open $state_file w]
        foreach name {record repair_lines violations} { puts $handle [list set $name [set $name]] }
        close $handle
        puts "eco: round $round routed in a second session, round [expr {$round + 1}] starts in a new session"
        set ::env(ECO_RESUME) [list $flow_dir/eco_round.odb [expr {$round + 1}]]
        exec openroad -no_init -exit $eco_script >@ stdout 2>@ stderr
        exit
    }
}
file delete $flow_dir/eco_round.odb $flow_dir/eco_round.spef $state_file

set handle [open $reports/eco_repair.txt w]
puts $handle "round  added  resized  moved  marker nets  changed nets  route violations"
foreach row $record { puts $handle [format "%5d  %5d  %7d  %5d  %11d  %12d  %16d" {*}$row] }
foreach line $repair_lines { puts $handle $line }
close $handle

# Markers that remain are left to sign-off's routing, DRC and LVS checks,
# which fail on them, and their count is in the ECO record. Routing their
# nets again from scratch made them worse in the full run: 28 markers
# became 657 and came back down only to 35.
if {$violations != 0} {
    puts "WARNING eco: detailed route left $violations violations, see $reports/eco_drc.rpt"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Timing of the written database, extracted again. After a route in a
# second session this session still holds the same netlist, so it reads
# that route's extraction.
if {$routed eq ""} {
    write_stage eco
    extract $flow_dir/eco.spef
} else {
    file rename -force $routed $flow_dir/eco.odb
    extract_in_session $flow_dir/eco.odb $flow_dir/eco.spef
}
read_parasitics $flow_dir/eco.spef
write_timing_summary after
set handle [open $reports/eco_after.txt a]
puts $handle [format "route violations   %d" $violations]
close $handle
write_cell_summary $reports/eco_cells.txt
log_step "done"
