# ============================================================================
# views.tcl
# Hand-off views and pin order of the routed block
# ============================================================================
# VIEW_CORNER names the corner of a Liberty session. Left unset, the session
# writes the corner-free views and the pin order, which the others read.
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$view_corner eq ""} {
    set flow_corners {slow SS fast FF}
} elseif {$view_corner in {SS TT FF}} {
    set flow_corners [list $view_corner $view_corner]
} else {
    error "views: VIEW_CORNER must be SS, TT or FF, not '$view_corner'"
}
source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} { set_thread_count $::env(THREADS) }

read_lefs
load_stage 6_final
set block         [ord::get_db_block]
set view_dir      $flow_dir/views
set spef          $view_dir/$design.spef
set model_sdc_dir $view_dir/model_sdc
file mkdir $view_dir

# Every written view is read back, so that a step that wrote nothing stops the run
proc view_lines {file pattern} {
    if {![file exists $file]} { error "views: $file was not written" }
    set handle [open $file]
    set count [regexp -all -line -- $pattern [read $handle]]
    close $handle
    return $count
}

proc check_count {file what count expected} {
    if {$count != $expected} { error "views: $file holds $count $what, the database $expected" }
    puts "views: [file tail $file] holds $count $what"
}

# Pins and macros of the database
set signal_pins 0
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$bterm getName]
    } else {
        incr signal_pins
    }
}
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros }
}

if {$view_corner eq ""} {
    # ------------------------------------------------------------------------
    # Abstract
    # ------------------------------------------------------------------------
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    # A pin without shapes is still written, only without its PORT
    check_count $view_dir/$design.lef "signal pins" \
        [view_lines $view_dir/$design.lef {^\s+USE (SIGNAL|CLOCK|ANALOG|SCAN|RESET|TIEOFF) ;\n\s+PORT$}] $signal_pins
    check_count $view_dir/$design.lef "supply pins" \
        [view_lines $view_dir/$design.lef {^\s+USE (POWER|GROUND) ;\n\s+PORT$}] [llength $supply_pins]

    # ------------------------------------------------------------------------
    # Netlist
    # ------------------------------------------------------------------------
    write_verilog -remove_cells [concat $tap_cell $fill_cells] $view_dir/$design.v
    set handle [open $view_dir/$design.v]
    set netlist [read $handle]
    close $handle
    set netlist_pins 0
    foreach {match msb lsb} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?\S+;} $netlist] {
        incr netlist_pins [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
    }
    check_count $view_dir/$design.v "port bits" $netlist_pins $signal_pins
    check_count $view_dir/$design.v "macro instances" \
        [regexp -all -line "^\\s*$macro_name\\s" $netlist] $macros
    unset netlist

    # ------------------------------------------------------------------------
    # Pin order
    # ------------------------------------------------------------------------
    # Each edge counts from its west or south end, as the floorplan lists it
    set die [$block getDieArea]
    set edge_pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set boxes {}
        foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
        if {[llength $boxes] != 1} { error "views: pin $name has [llength $boxes] shapes, not one" }
        set box [lindex $boxes 0]
        if {[$box yMax] == [$die yMax]} {
            set edge north
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
        } elseif {[$box xMin] == [$die xMin]} {
            set edge west
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
        } else {
            error "views: pin $name is on no edge of the die"
        }
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set along [expr {$edge in {north south} ? $x : $y}]
        dict lappend edge_pins $edge [list $along $name [string tolower [$bterm getIoType]] \
            [[$box getTechLayer] getName] $x $y]
    }
    set handle [open $view_dir/${design}_pins.csv w]
    puts $handle "pin,direction,edge,layer,x_um,y_um,order"
    foreach edge {north south west east} {
        if {![dict exists $edge_pins $edge]} continue
        set order 0
        foreach pin [lsort -real -index 0 [dict get $edge_pins $edge]] {
            lassign $pin along name direction layer x y
            puts $handle [format "%s,%s,%s,%s,%.3f,%.3f,%d" $name $direction $edge $layer $x $y [incr order]]
        }
    }
    close $handle
    check_count $view_dir/${design}_pins.csv "pins" \
        [view_lines $view_dir/${design}_pins.csv {^[^,]+,(input|output|inout),}] $signal_pins

    # ------------------------------------------------------------------------
    # Parasitics
    # ------------------------------------------------------------------------
    # write_spef writes no file and reports no error when extraction found no wires
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    set spef_nets [view_lines $spef {^\*D_NET }]
    if {$spef_nets == 0} { error "views: $spef holds no net" }
    puts "views: [file tail $spef] holds $spef_nets nets"
    read_spef $spef

    # ------------------------------------------------------------------------
    # Constraints
    # ------------------------------------------------------------------------
    # The port budgets count from the register nearest the mean clock arrival,
    # chosen at both corners as in the flow's own final stage
    set ::clock_tree_built 1
    read_sdc $flow_root/constraints/lsq_func.sdc
    write_sdc -no_timestamp $view_dir/$design.sdc
    foreach {command expected} {create_clock 2 set_case_analysis 2} {
        check_count $view_dir/$design.sdc $command [view_lines $view_dir/$design.sdc "^$command "] $expected
    }
    if {[view_lines $view_dir/$design.sdc {^set_input_delay .*-reference_pin }] == 0} {
        error "views: $view_dir/$design.sdc holds no port budget from the clock arrival"
    }

    # write_timing_model adds the delay of the clock port's driving cell to
    # every arc (about 25 ps), which a top would take as hold margin. The
    # models are therefore written from a copy without set_driving_cell.
    file mkdir $model_sdc_dir
    file copy -force $flow_root/constraints/lsq_func.sdc $model_sdc_dir
    set handle [open $flow_root/constraints/lsq_common.sdc]
    set lines [split [read $handle] \n]
    close $handle
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    if {[llength $kept] == [llength $lines]} { error "views: lsq_common.sdc has no set_driving_cell to remove" }
    set handle [open $model_sdc_dir/lsq_common.sdc w]
    puts -nonewline $handle [join $kept \n]
    close $handle
} else {
    # ------------------------------------------------------------------------
    # Timing model
    # ------------------------------------------------------------------------
    # One corner a session, because with several corners loaded the fast model
    # took the slow corner's clock-to-output
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $model_sdc_dir/lsq_func.sdc
    set liberty $view_dir/${design}_$view_corner.lib
    write_timing_model -library_name ${design}_$view_corner -cell_name $design $liberty

    check_count $liberty cells [view_lines $liberty {^\s*cell\s*\(}] 1
    set liberty_pins [view_lines $liberty {^\s*pin\s*\(}]
    foreach supply $supply_pins {
        incr liberty_pins [expr {-[view_lines $liberty "^\\s*pin\\s*\\(\"?$supply\"?\\)"]}]
    }
    check_count $liberty "signal pins" $liberty_pins $signal_pins
    if {[view_lines $liberty {^\s*timing\s*\(}] == 0} { error "views: $liberty holds no timing arc" }
}
