# ============================================================================
# cts.tcl
# Clock trunk, local trees, and timing repair at two corners
# ============================================================================
set flow_corners {slow SS fast FF}
source [file join [file dirname [info script]] setup.tcl]

read_lefs
load_stage place
set_parasitics
set_wire_rc -clock -layer M5
read_constraints
set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $flow_dir/reports
file mkdir $reports

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the flops. Their pins are taken off the clock here and joined to
# the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_names {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        lappend macro_clock_pins $iterm
    }
}

# ----------------------------------------------------------------------------
# Clock gates split by slice and sized to their loads
# ----------------------------------------------------------------------------
# The registers of one gate can spread over the whole strip. Each slice of
# the trunk gets its own copy of the gate, placed among the registers it
# clocks, so that no gated tree runs far from its tap.
set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_w  [um [$core dx]]
set taps    [expr {1 << $trunk_levels}]
set slice   [expr {$core_w / $taps}]
proc slice_of {x} {
    expr {min($::taps - 1, max(0, int(([um $x] - $::core_x0) / $::slice)))}
}

set clock_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend clock_gates $inst }
}
foreach inst $clock_gates {
    set gated_net [[$inst findITerm GCLK] getNet]
    set groups {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        dict lappend groups [slice_of $x] [list $iterm $x $y]
    }
    lassign [$inst getLocation] x y
    set home [slice_of $x]
    if {![dict exists $groups $home]} { set home [lindex [dict keys $groups] 0] }
    dict for {index members} $groups {
        if {$index == $home} {
            set gate $inst
        } else {
            set name [$inst getName]_slice$index
            set gate [odb::dbInst_create $block [$inst getMaster] $name]
            foreach pin {CLK ENA SE} { [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet] }
            set copy_net [odb::dbNet_create $block ${name}_gclk]
            $copy_net setSigType CLOCK
            [$gate findITerm GCLK] connect $copy_net
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
            lappend clock_gates $gate
        }
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
        }
        $gate setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $gate setPlacementStatus PLACED
    }
}

foreach inst $clock_gates {
    set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    foreach {limit size} $clock_gate_sizes {
        if {$loads <= $limit} break
    }
    $inst swapMaster [$db findMaster ICG${size}_ASAP7_75t_L]
}

# ----------------------------------------------------------------------------
# Enable nets
# ----------------------------------------------------------------------------
# The copies share their gate's enable, which now runs across the strip
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The root buffer stands over the clock pin and drives a binary trunk along
# the middle of the strip. The free flops of each slice hang on the net of a
# last-level trunk buffer, which gets a local tree. The clock gates are fed a
# level earlier, from gate taps on the level above, which makes up for the
# delay of the gate itself.
set trunk_y   [expr {[um [$core yMin]] + [um [$core dy]] / 2}]
set clock_net [[$block findBTerm core_clk_i] getNet]
set pin_box   [[$block findBTerm core_clk_i] getBBox]
set pin_x     [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y     [um [$core yMin]]

proc clock_buffer {name master x y input_net} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    return $net
}

set sinks {}
foreach iterm [$clock_net getITerms] { lappend sinks $iterm }
foreach iterm $sinks { $iterm disconnect }

set root_net   [clock_buffer clock_root $trunk_buffer $pin_x [expr {$pin_y + 1.0}] $clock_net]
set level_nets [list $root_net]
set level_xs   [list [expr {$core_x0 + $core_w / 2}]]

# Halving the span at each level puts the ends at the middle of each slice
set span [expr {$core_w / 4}]
for {set level 1} {$level <= $trunk_levels} {incr level} {
    set next_nets    {}
    set next_xs      {}
    set parent_nets  {}
    foreach net $level_nets x $level_xs {
        foreach side {-1 1} {
            set child_x [expr {$x + $side * $span}]
            set name "clock_trunk_${level}_[llength $next_nets]"
            lappend next_nets [clock_buffer $name $trunk_buffer $child_x $trunk_y $net]
            lappend next_xs $child_x
            lappend parent_nets $net
        }
    }
    set level_nets $next_nets
    set level_xs   $next_xs
    set span [expr {$span / 2}]
}
set free_taps $level_nets

# Free flops join the trunk end of their slice, and clock gates are
# gathered by slice
set slice_gates {}
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set index [slice_of $x]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        dict lappend slice_gates $index [list $iterm $x $y]
    } else {
        $iterm connect [lindex $free_taps $index]
    }
}

# Gate taps take up to gate_tap_loads clock gates each, in rows by height
dict for {index members} $slice_gates {
    set members [lsort -integer -index 2 $members]
    set groups  [expr {([llength $members] + $gate_tap_loads - 1) / $gate_tap_loads}]
    set size    [expr {([llength $members] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set chunk [lrange $members [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $chunk {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
        }
        set x [um [expr {$sum_x / [llength $chunk]}]]
        set y [um [expr {$sum_y / [llength $chunk]}]]
        set net [clock_buffer clock_tap_gate_${index}_$group $trunk_buffer $x $y [lindex $parent_nets $index]]
        foreach member $chunk { [lindex $member 0] connect $net }
    }
}

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------
# Only the listed nets get a tree: the trunk ends, the gated clocks and the
# APB clock. The trunk and the gate taps stay as built.
set tree_nets {}
foreach net $free_taps { lappend tree_nets [$net getName] }
foreach inst $clock_gates { lappend tree_nets [[[$inst findITerm GCLK] getNet] getName] }
lappend tree_nets [[[$block findBTerm apb_clk_i] getNet] getName]

estimate_parasitics -placement
# The net names are passed as one string, since a list would brace the
# escaped brackets
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $clock_buffers -root_buf $tap_buffer \
    -sink_clustering_enable -apply_ndr none
repair_clock_nets

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------
# Each macro gets a buffer of its own beside its clock pins, driven from the
# net that feeds the nearest leaf buffer of the free flops, so the macro is
# clocked with the registers around it. A leaf behind a clock gate would stop
# the macro's clock with the gate.
proc free_leaf {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[string match clock_trunk_${::trunk_levels}_* [$inst getName]]} { return 1 }
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves $net] || ![free_leaf $net]} continue
    set leaf [[$net getFirstOutput] getInst]
    lassign [$leaf getLocation] x y
    dict set leaves $net [list $x $y [[$leaf findITerm A] getNet]]
}

set macro_pins {}
foreach iterm $macro_clock_pins { dict lappend macro_pins [$iterm getInst] $iterm }
dict for {macro pins} $macro_pins {
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e18
    dict for {net leaf} $leaves {
        lassign $leaf x y parent
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $parent
            set best_distance $distance
        }
    }
    set name clock_macro_[llength [$block getInsts]]
    set net [clock_buffer $name $tap_buffer [um $pin_x] [um $pin_y] $best]
    foreach iterm $pins { $iterm connect $net }
}

# ----------------------------------------------------------------------------
# Timing repair with the tree built
# ----------------------------------------------------------------------------
read_constraints 1
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew_before_repair.txt

# The last gasp phase ran past ten minutes at 1,200 failing endpoints at
# both corners, so setup repair stops after its passes
repair_timing -setup -setup_margin 0 -max_passes $setup_passes -repair_tns 0 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set handle [open $reports/cts_summary.txt w]
puts $handle [format "utilization        %.3f" [utilization]]
puts $handle [format "instances          %d" [llength [$block getInsts]]]
write_slack_summary $handle
close $handle
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/cts_hold_paths.txt
write_cell_summary $reports/cts_cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

write_stage cts
