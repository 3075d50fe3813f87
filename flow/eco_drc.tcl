# ============================================================================
# eco_drc.tcl
# Reroute of the nets left with router markers
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

read_lefs
load_stage eco
set reports $flow_dir/reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets named by the ECO stage's markers
# ----------------------------------------------------------------------------
# The ECO stage ends once its extraction shows no timing miss, and may leave
# a few shorts between a signal and a rail stack on M3. Only those signal
# nets lose their wires here, and the router takes them again along the
# guides that the database keeps, with every other wire in place.
set drc_report $reports/eco_drc.rpt
if {![file exists $drc_report]} { error "eco_drc: $drc_report not found" }
set handle [open $drc_report]
set text [read $handle]
close $handle

set markers [regexp -all {violation type:} $text]
set names {}
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_drc: marker net $name not in the database" }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend names $name
}
set names [lsort -unique $names]
puts "eco_drc: $markers markers on [llength $names] signal nets"
if {$markers > 0 && [llength $names] == 0} { error "eco_drc: no signal net among the markers" }

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
set route_drc $reports/eco_drc_route.rpt
if {[llength $names]} {
    foreach name $names {
        set net [$block findNet $name]
        if {[llength [$net getGuides]] == 0} { error "eco_drc: net $name has no guides" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    tee -file $reports/eco_drc_route.log [list detailed_route -output_drc $route_drc -droute_end_iter 20 -verbose 1]
    set left [detailed_route_num_drvs]
} else {
    set left 0
    close [open $route_drc w]
}
puts "eco_drc: $left markers left"

# ----------------------------------------------------------------------------
# Rail stacks at the remaining shorts
# ----------------------------------------------------------------------------
# A short that the router leaves between a signal and a rail stack lies on
# the stack's M3 pad, where three cut columns close about eight M3 tracks
# beside a pin. That one stack, from V2 to V8, is taken out: the rail and
# the M8 and M9 straps stay, and the rail is fed by its stacks under the
# next straps of its net, 6.21 um away on either side. Sign-off's ir check
# measures the drop with the stacks that are left.
set dbu [$block getDbUnitsPerMicron]
set row [expr {round($row_height * $dbu)}]
set handle [open $route_drc]
set route_text [read $handle]
close $handle

set removed 0
set open_markers 0
foreach entry [lrange [split [string map {"violation type:" \x01} $route_text] \x01] 1 end] {
    set lines [split [string trim $entry] \n]
    set type [string trim [lindex $lines 0]]
    set box_pattern {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
    if {![regexp {srcs:(.*)} [lindex $lines 1] -> sources] || ![regexp $box_pattern [lindex $lines 2] -> x0 y0 x1 y1 layer]} {
        error "eco_drc: marker not understood in $route_drc: [string trim $entry]"
    }
    set supplies {}
    set signals {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco_drc: marker net $name not in the database" }
        if {[$net getSigType] in {POWER GROUND}} { lappend supplies $net } else { lappend signals $net }
    }
    if {$type ne "Short" || [llength $supplies] != 1 || [llength $signals] != 1 || $layer ni {M3 M4}} {
        incr open_markers
        continue
    }
    set supply [lindex $supplies 0]
    set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
    set rail [expr {round(($y0 + $y1) / 2.0 * $dbu / $row) * $row}]

    # The M9 strap of the supply over the marker
    set span {}
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box xMin] <= $x && $x <= [$box xMax]} {
                set span [list [$box xMin] [$box xMax]]
            }
        }
    }
    if {$span eq ""} {
        incr open_markers
        continue
    }
    lassign $span strap_x0 strap_x1

    # The stack's cuts and pads lie on the rail's centre line inside the
    # strap's width, and are at most 0.08 um tall
    set stack {}
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {[$box getWireShapeType] eq "FOLLOWPIN"} continue
            set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {abs($centre_y - $rail) > 10 || [$box yMax] - [$box yMin] > 100} continue
            if {[$box xMin] < $strap_x0 - 100 || [$box xMax] > $strap_x1 + 100} continue
            lappend stack $box
        }
    }
    if {[llength $stack] == 0} { error "eco_drc: no rail stack at the short of [$supply getName] and [[lindex $signals 0] getName]" }
    foreach box $stack { odb::dbSBox_destroy $box }
    incr removed
    puts [format "eco_drc: rail stack of %s at x %.3f, y %.3f um taken out, %d shapes, short with %s" \
        [$supply getName] [expr {($strap_x0 + $strap_x1) / 2.0 / $dbu}] [expr {$rail / double($dbu)}] \
        [llength $stack] [[lindex $signals 0] getName]]
}
puts "eco_drc: $removed rail stacks taken out, $open_markers markers left open"

# Markers that remain go to sign-off's routing, DRC and LVS checks
if {$open_markers != 0} {
    puts "WARNING eco_drc: $open_markers violations left, see $route_drc"
}

write_stage eco_drc
