# ============================================================================
# views.tcl
# Hand-off views and pin order of the routed block
# ============================================================================
# VIEW_CORNER names the corner of a Liberty session and VIEW_MODE the mode of
# a constraints session. Left unset, the session writes the corner-free views,
# the pin order and the func constraints, which the others read.
set view_corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set view_mode   [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
if {$view_corner ne "" && $view_mode ne ""} { error "views: set VIEW_CORNER or VIEW_MODE, not both" }
if {$view_mode ni {"" shift}} { error "views: VIEW_MODE must be shift, not '$view_mode'" }
if {$view_corner eq ""} {
    set flow_corners {slow SS fast FF}
} elseif {$view_corner in {SS TT FF}} {
    set flow_corners [list $view_corner $view_corner]
} else {
    error "views: VIEW_CORNER must be SS, TT or FF, not '$view_corner'"
}
source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/extract.tcl
source $flow_root/flow/interfaces.tcl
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

# Port bits of a netlist's input, output and inout declarations
proc netlist_ports {netlist} {
    set count 0
    foreach {match msb lsb} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?\S+;} $netlist] {
        incr count [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
    }
    return $count
}

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

# Pins and cells of the database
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
set netlist_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { incr macros }
    if {[$master getName] ni [concat $tap_cell $fill_cells]} { incr netlist_cells }
}

# Timing sessions read the extracted parasitics at each loaded corner
proc read_parasitics {} {
    foreach corner [lsort -unique [dict keys $::flow_corners]] { read_spef -corner $corner $::spef }
}

if {$view_corner eq "" && $view_mode eq ""} {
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
    # Netlists
    # ------------------------------------------------------------------------
    # Taps and fill have no function and no simulation model
    write_verilog -remove_cells [concat $tap_cell $fill_cells] $view_dir/$design.v
    set netlist [read_text $view_dir/$design.v]
    check_count $view_dir/$design.v "port bits" [netlist_ports $netlist] $signal_pins
    check_count $view_dir/$design.v "macro instances" \
        [regexp -all -line "^\\s*$macro_name\\s" $netlist] $macros

    write_verilog -include_pwr_gnd -remove_cells [concat $tap_cell $fill_cells] $view_dir/${design}_pg.v
    set netlist [read_text $view_dir/${design}_pg.v]
    check_count $view_dir/${design}_pg.v "port bits" [netlist_ports $netlist] [expr {$signal_pins + [llength $supply_pins]}]
    foreach supply $supply_pins {
        check_count $view_dir/${design}_pg.v "$supply connections" \
            [regexp -all -- "\\.$supply\\($supply\\)" $netlist] $netlist_cells
    }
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
        set interface [port_interface $name]
        if {$interface eq ""} { error "views: pin $name belongs to no interface" }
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
        dict lappend edge_pins $edge [list $along $name $interface [string tolower [$bterm getIoType]] \
            [[$box getTechLayer] getName] $x $y]
    }
    set handle [open $view_dir/${design}_pins.csv w]
    puts $handle "# Generated by flow/views.tcl (make views) from 6_final.odb; do not edit"
    puts $handle "pin,interface,direction,edge,layer,x_um,y_um,order"
    foreach edge {north south west east} {
        if {![dict exists $edge_pins $edge]} continue
        set order 0
        foreach pin [lsort -real -index 0 [dict get $edge_pins $edge]] {
            lassign $pin along name interface direction layer x y
            puts $handle [format "%s,%s,%s,%s,%s,%.3f,%.3f,%d" $name $interface $direction $edge $layer $x $y [incr order]]
        }
    }
    close $handle
    check_count $view_dir/${design}_pins.csv "pins" \
        [view_lines $view_dir/${design}_pins.csv {^[^,#]+,[^,]+,(input|output|inout),}] $signal_pins

    # ------------------------------------------------------------------------
    # Parasitics
    # ------------------------------------------------------------------------
    # Extraction rewrites the wires of the loaded database, so it comes after
    # the abstract and the netlists
    extract $spef
    set spef_nets [view_lines $spef {^\*D_NET }]
    if {$spef_nets == 0} { error "views: $spef holds no net" }
    puts "views: [file tail $spef] holds $spef_nets nets"
    read_parasitics

    # ------------------------------------------------------------------------
    # Constraints
    # ------------------------------------------------------------------------
    # The port budgets count from the register nearest the mean clock arrival,
    # chosen at both corners as in the flow's own final stage
    set ::clock_tree_built 1
    read_sdc $flow_root/constraints/lsq_func.sdc
    set sdc $view_dir/${design}_func.sdc
    write_sdc -no_timestamp $sdc
    foreach {command expected} {create_clock 2 set_case_analysis 2} {
        check_count $sdc $command [view_lines $sdc "^$command "] $expected
    }
    check_count $sdc "test pins held low" [view_lines $sdc {^set_case_analysis 0 }] 2
    if {[view_lines $sdc {^set_input_delay .*-reference_pin }] == 0} {
        error "views: $sdc holds no port budget from the clock arrival"
    }

    # write_timing_model adds the delay of the clock port's driving cell to
    # every arc (about 25 ps), which a top would take as hold margin. The
    # models are therefore written from a copy without set_driving_cell.
    file mkdir $model_sdc_dir
    file copy -force $flow_root/constraints/lsq_func.sdc $model_sdc_dir
    set lines [split [read_text $flow_root/constraints/lsq_common.sdc] \n]
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    if {[llength $kept] == [llength $lines]} { error "views: lsq_common.sdc has no set_driving_cell to remove" }
    set handle [open $model_sdc_dir/lsq_common.sdc w]
    puts -nonewline $handle [join $kept \n]
    close $handle
} elseif {$view_mode eq "shift"} {
    # ------------------------------------------------------------------------
    # Shift constraints
    # ------------------------------------------------------------------------
    # A session holds one mode's port budgets, since an input delay with a
    # reference pin can be neither replaced nor removed
    read_parasitics
    set ::clock_tree_built 1
    read_sdc $flow_root/constraints/lsq_shift.sdc
    set sdc $view_dir/${design}_shift.sdc
    write_sdc -no_timestamp $sdc
    foreach {command expected} {create_clock 2 set_case_analysis 2} {
        check_count $sdc $command [view_lines $sdc "^$command "] $expected
    }
    check_count $sdc "test pins held high" [view_lines $sdc {^set_case_analysis 1 }] 2
    if {[view_lines $sdc {^set_input_delay .*-reference_pin }] == 0} {
        error "views: $sdc holds no port budget from the clock arrival"
    }
} else {
    # ------------------------------------------------------------------------
    # Timing model
    # ------------------------------------------------------------------------
    # One corner a session, because with several corners loaded the fast model
    # took the slow corner's clock-to-output
    read_parasitics
    set ::clock_tree_built 1
    read_sdc $model_sdc_dir/lsq_func.sdc

    # write_timing_model sets the SDC's timing derates aside, so its models
    # held nominal delays, 14 to 54 ps off the block's own setup, hold and
    # clock-to-output at SS. The delays are therefore written as SDF, scaled
    # by the derates of the written func SDC and read back in their place.
    set derates {}
    foreach line [split [read_text $view_dir/${design}_func.sdc] \n] {
        if {![string match set_timing_derate* $line]} continue
        if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side factor]} {
            dict set derates * $side $factor
        } elseif {[regexp {^set_timing_derate -cell_delay -(early|late) ([0-9.]+) \[get_lib_cells \{[^/]+/([^\}]+)\}\]$} $line -> side factor cell]} {
            dict set derates $cell $side $factor
        } else {
            error "views: derate form not carried into the model: $line"
        }
    }
    if {![dict exists $derates * early] || ![dict exists $derates * late]} { error "views: the func SDC holds no global derates" }

    set sdf $model_sdc_dir/${design}_$view_corner.sdf
    write_sdf -no_timestamp -no_version $sdf
    set input  [open $sdf]
    set output [open $sdf.derated w]
    set factors [dict get $derates *]
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> cell]} {
            set factors [dict get $derates [expr {[dict exists $derates $cell] ? $cell : "*"}]]
        } elseif {[regexp {^\s*\((IOPATH|INTERCONNECT) } $line -> kind]} {
            set scale [expr {$kind eq "IOPATH" ? $factors : [dict get $derates *]}]
            set scaled ""
            set position 0
            foreach {triple low typical high} [regexp -all -inline -indices {\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)} $line] {
                append scaled [string range $line $position [expr {[lindex $triple 0] - 1}]]
                append scaled [format "(%.4f::%.4f)" [expr {[string range $line {*}$low] * [dict get $scale early]}] \
                                                     [expr {[string range $line {*}$high] * [dict get $scale late]}]]
                set position [expr {[lindex $triple 1] + 1}]
            }
            set line [append scaled [string range $line $position end]]
        }
        puts $output $line
    }
    close $input
    close $output
    unset_timing_derate
    # The writer adds an unconditional IOPATH beside the conditional ones of
    # some cells, which the reader cannot place. Each repeats the worst
    # conditional delays, which are read and scaled, so it never sets a path.
    suppress_message STA 191
    read_sdf $sdf.derated
    unsuppress_message STA 191
    file delete $sdf $sdf.derated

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
