# ============================================================================
# cts.tcl
# Clock trunk, local trees, and timing repair at two corners
# ============================================================================
set flow_corners {slow SS fast FF}
source [file join [file dirname [info script]] setup.tcl]

read_lefs
load_stage place
set_parasitics
read_constraints
set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $flow_dir/reports
file mkdir $reports
set stage_start [clock seconds]

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

proc log_step {name} {
    puts [format "cts: %-36s %5d s" $name [expr {[clock seconds] - $::stage_start}]]
}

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
# Clock gates cloned by cluster
# ----------------------------------------------------------------------------
# The registers of one gate spread over much of the strip, and no buffer may
# stand below a gate. Each gate is therefore cloned, one copy for every
# cluster of at most gate_cluster_flops registers within gate_cluster_span,
# placed at the middle of its cluster. Clusters come from cutting the
# register set across its wider side, in proportion to the copies needed.
proc split_cluster {members limit span} {
    set count [llength $members]
    set xs [lsort -integer [lmap member $members { lindex $member 1 }]]
    set ys [lsort -integer [lmap member $members { lindex $member 2 }]]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set wide   [expr {max($width, $height)}]
    if {$count == 1 || ($count <= $limit && $wide <= $span)} { return [list $members] }
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $members]
    set copies [expr {max(($count + $limit - 1) / $limit, int(ceil(double($wide) / $span)), 2)}]
    set cut    [expr {max(1, int(round(double($count) * ($copies / 2) / $copies)))}]
    return [concat [split_cluster [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
                   [split_cluster [lrange $sorted $cut end] $limit $span]]
}

proc centroid {members} {
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
    }
    list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}

set clock_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend clock_gates $inst }
}
set originals $clock_gates
foreach inst $originals {
    set gated_net [[$inst findITerm GCLK] getNet]
    set members {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend members [list $iterm $x $y]
    }
    set copy 0
    foreach cluster [split_cluster $members $gate_cluster_flops [dbu $gate_cluster_span]] {
        if {$copy == 0} {
            set gate $inst
        } else {
            set name [$inst getName]_copy$copy
            set gate [odb::dbInst_create $block [$inst getMaster] $name]
            foreach pin {CLK ENA SE} { [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet] }
            set copy_net [odb::dbNet_create $block ${name}_gclk]
            $copy_net setSigType CLOCK
            [$gate findITerm GCLK] connect $copy_net
            foreach member $cluster {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
            lappend clock_gates $gate
        }
        foreach {limit size} $clock_gate_sizes {
            if {[llength $cluster] <= $limit} break
        }
        $gate swapMaster [$db findMaster ICG${size}_ASAP7_75t_L]
        $gate setLocation {*}[centroid $cluster]
        $gate setPlacementStatus PLACED
        incr copy
    }
}
log_step "[llength $originals] gates, [llength $clock_gates] copies"

# ----------------------------------------------------------------------------
# Test enable of the gates
# ----------------------------------------------------------------------------
# Cloning put every copy's SE pin on its gate's branch of scan_en_i, whose
# loads then spread along the strip: routed, these pins reached 0.72 ns of
# slew at the slow corner against 0.20 ns estimated at placement. The SE pins
# are therefore regrouped by location, each cluster behind a buffer of its
# own fed from the port, and repair below buffers the port's net.
set test_enable [[$block findBTerm scan_en_i] getNet]
set enable_pins {}
foreach gate $clock_gates {
    set iterm [$gate findITerm SE]
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    lappend enable_pins [list $iterm $x $y]
}
set enable_buffers 0
foreach cluster [split_cluster $enable_pins $gate_cluster_flops [dbu $gate_cluster_span]] {
    lassign [centroid $cluster] x y
    set name test_enable_$enable_buffers
    set buffer [odb::dbInst_create $block [$db findMaster $delay_buffer] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $test_enable
    [$buffer findITerm Y] connect $net
    foreach member $cluster { [lindex $member 0] connect $net }
    incr enable_buffers
}
log_step "$enable_buffers test enable buffers"

# ----------------------------------------------------------------------------
# Enable nets
# ----------------------------------------------------------------------------
# The copies share their gate's enable, which now runs across the strip
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
log_step "enable repair"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The root buffer stands in the middle of the strip, above the clock pin, so
# that it drives both halves of a binary trunk alike. The trunk runs along
# the middle of the strip and ends at the middle of each slice. The free
# flops of a slice hang on the net of its trunk end, and its clock gates on
# a gate tap fed from trunk level gate_tap_level, which makes up for the
# delay of the gate itself. Trunk buffers and taps are fixed where they are
# placed, so that legalization moves other cells out of their way.
set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_w  [um [$core dx]]
set taps    [expr {1 << $trunk_levels}]
set slice   [expr {$core_w / $taps}]
proc slice_of {x} {
    expr {min($::taps - 1, max(0, int(([um $x] - $::core_x0) / $::slice)))}
}

set trunk_y   [expr {$core_y0 + [um [$core dy]] / 2}]
set clock_net [[$block findBTerm core_clk_i] getNet]

# Fixed cells that a trunk buffer must not overlap
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} { lappend fixed_boxes [$inst getBBox] }
}
foreach blockage [$block getBlockages] { lappend fixed_boxes [$blockage getBBox] }
# Orientation of each row by its lower edge; rows that macros cut share one
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}

proc overlaps_fixed {x0 y0 x1 y1} {
    foreach box $::fixed_boxes {
        if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} { return 1 }
    }
    return 0
}

# A buffer snaps to the site grid with its row's orientation. A fixed one
# goes on the nearest site of its row, or of the rows next to it, that no
# fixed cell or blockage covers.
proc clock_buffer {name master x y input_net {status PLACED}} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set site   [dbu $::site_width]
    set row_y0 [$::core yMin]
    set row    [expr {max(0, min(int(([dbu $y] - $row_y0) / $height), [$::core dy] / $height - 1))}]
    set column [expr {max(0, ([dbu $x] - [$::core xMin] - $width / 2) / $site)}]
    set found [expr {$status eq "PLACED"}]
    set y0 [expr {$row_y0 + $row * $height}]
    set x0 [expr {[$::core xMin] + $column * $site}]
    foreach row_step [expr {$found ? {} : {0 1 -1 2 -2}}] {
        set y0 [expr {$row_y0 + ($row + $row_step) * $height}]
        if {$y0 < $row_y0 || $y0 + $height > [$::core yMax]} continue
        for {set step 0} {$step < 200 && !$found} {incr step} {
            foreach sign {1 -1} {
                set x0 [expr {[$::core xMin] + ($column + $sign * $step) * $site}]
                if {$x0 < [$::core xMin] || $x0 + $width > [$::core xMax]} continue
                if {![overlaps_fixed $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]} {
                    set found 1
                    break
                }
            }
        }
        if {$found} break
    }
    if {!$found} {
        set y0 [expr {$row_y0 + $row * $height}]
        set x0 [expr {[$::core xMin] + $column * $site}]
    }
    $inst setOrient [dict get $::row_orients $y0]
    $inst setLocation $x0 $y0
    $inst setPlacementStatus $status
    if {$status ne "PLACED"} { lappend ::fixed_boxes [$inst getBBox] }
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    return $net
}

set sinks {}
foreach iterm [$clock_net getITerms] { lappend sinks $iterm }
foreach iterm $sinks { $iterm disconnect }

set root_net   [clock_buffer clock_root $trunk_buffer [expr {$core_x0 + $core_w / 2}] $trunk_y $clock_net FIRM]
set level_nets [list $root_net]
set level_xs   [list [expr {$core_x0 + $core_w / 2}]]

# Halving the span at each level puts the ends at the middle of each slice
set span [expr {$core_w / 4}]
for {set level 1} {$level <= $trunk_levels} {incr level} {
    set next_nets {}
    set next_xs   {}
    foreach net $level_nets x $level_xs {
        foreach side {-1 1} {
            set child_x [expr {$x + $side * $span}]
            set name "clock_trunk_${level}_[llength $next_nets]"
            lappend next_nets [clock_buffer $name $trunk_buffer $child_x $trunk_y $net FIRM]
            lappend next_xs $child_x
        }
    }
    set level_nets $next_nets
    set level_xs   $next_xs
    if {$level == $gate_tap_level} { set gate_feeds $level_nets }
    set span [expr {$span / 2}]
}
set free_taps $level_nets

# Free flops join the trunk end of their slice. The gates of a slice share
# one gate tap at their middle.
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

set gate_taps {}
dict for {index members} $slice_gates {
    lassign [centroid $members] x y
    set feed [lindex $gate_feeds [expr {$index >> ($trunk_levels - $gate_tap_level)}]]
    set net  [clock_buffer clock_tap_gate_$index $tap_buffer [um $x] [um $y] $feed FIRM]
    foreach member $members { [lindex $member 0] connect $net }
    lappend gate_taps $net
}
log_step "trunk"

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------
# Only the listed nets get a tree: the trunk ends, the gate taps and the APB
# clock. The trunk stays as built, and no gated clock gets a tree.
set tree_nets    {}
set branch_roots {}
foreach net [concat $free_taps $gate_taps] {
    lappend tree_nets [$net getName]
    lappend branch_roots [[[$net getFirstOutput] getInst] getName]
}
lappend tree_nets [[[$block findBTerm apb_clk_i] getNet] getName]

estimate_parasitics -placement
# The net names are passed as one string, since a list would brace the
# escaped brackets
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $clock_buffers -root_buf $tap_buffer \
    -sink_clustering_enable -apply_ndr none
repair_clock_nets
log_step "local trees"

# ----------------------------------------------------------------------------
# Clock gate sizes
# ----------------------------------------------------------------------------
# Largest value of a timing property over the pins that an output drives
proc sink_worst {inst output property} {
    set worst 0.0
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin $property])}]
    }
    return $worst
}

# The size table assumes short wires. A copy whose slowest register clock
# pin is over gate_slew_ps at the slow corner moves up a size, which is
# checked again. The register pins are judged, not the gate's output, since
# sign-off reads the slew after the wire. This waits for the tree, since
# before it the gates see the slew of the bare clock net.
read_constraints 1
estimate_parasitics -placement
set gate_masters [lmap size {x1 x2 x3 x4 x5 x6p67DC x8DC} { set size ICG${size}_ASAP7_75t_L }]
for {set round 0} {$round < 6} {incr round} {
    set resized 0
    set largest 0
    foreach inst $clock_gates {
        if {[sink_worst $inst GCLK slew_max_rise] <= $gate_slew_ps} continue
        set index [lsearch -exact $gate_masters [[$inst getMaster] getName]]
        if {$index + 1 >= [llength $gate_masters]} {
            incr largest
            continue
        }
        $inst swapMaster [$db findMaster [lindex $gate_masters [expr {$index + 1}]]]
        incr resized
    }
    log_step "gate sizing round $round, $resized resized, $largest over at the largest size"
    if {$resized == 0} break
    estimate_parasitics -placement
}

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
set macro_buffers {}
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
    lappend macro_buffers [$block findInst $name]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Each trunk end and gate tap roots a branch, and each leaf buffer or gate
# copy drives a group of flops. Delay buffers go in front of the early
# branches until the mean arrival of each branch's flops is within half a
# buffer of the latest branch's. The leaf groups are then brought up to
# that same mean, so that the early flops of a branch close on the late
# ones. The target stays put, since a buffer can overshoot it.
estimate_parasitics -placement

# Flop clock pins below root, by the instance that drives them
proc leaf_groups {root} {
    set groups {}
    set nets [list [[$root findITerm Y] getNet]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        # Dummy loads of the tree builder drive nothing
        if {$net eq "NULL"} continue
        set driver [[$net getFirstOutput] getInst]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $name]} {
                dict lappend groups [$driver getName] [get_pins [$inst getName]/CLK]
            } elseif {[regexp {^(BUF|ICG)} $name]} {
                lappend nets [[$inst findITerm [expr {[string match ICG* $name] ? "GCLK" : "Y"}]] getNet]
            }
        }
    }
    return $groups
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    expr {$sum / max(1, [llength $pins])}
}

# Delay buffers in front of each group whose mean is early, as many as the
# gap holds at balance_step_ps each, but none that would take the group's
# latest flop past balance_ceiling_ps
set delay_count 0
proc delay_early {groups target} {
    set added 0
    dict for {name pins} $groups {
        set latest [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
        set count  [expr {int(($target - [mean_arrival $pins]) / $::balance_step_ps + 0.5)}]
        set room   [expr {int(($::balance_ceiling_ps - $latest) / $::balance_step_ps)}]
        set count  [expr {min($count, $room)}]
        if {$count <= 0} continue
        set inst   [$::block findInst $name]
        set input  [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        set status [expr {[$inst getPlacementStatus] eq "FIRM" ? "FIRM" : "PLACED"}]
        lassign [$input getAvgXY] found x y
        for {set step 0} {$step < $count} {incr step} {
            set net [clock_buffer clock_delay_$::delay_count $::delay_buffer [um $x] [um $y] [$input getNet] $status]
            $input disconnect
            $input connect $net
            incr ::delay_count
            incr added
        }
    }
    return $added
}

set branches {}
set leaves   {}
foreach name $branch_roots {
    set groups [leaf_groups [$block findInst $name]]
    dict set branches $name [concat {*}[dict values $groups]]
    set leaves [dict merge $leaves $groups]
}

# A group whose latest flop is past the ceiling gets a stronger driver, one
# size a round. With three rounds the last one still resized 8 groups, and
# after timing repair the latest flops (load queue entry IDs) stood 16 ps
# past the ceiling at the placement estimate.
set buffer_masters [lmap size {4 8 12f 16f} { set size BUFx${size}_ASAP7_75t_L }]
for {set round 0} {$round < 6} {incr round} {
    set resized 0
    dict for {name pins} $leaves {
        set latest [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
        if {$latest <= $balance_ceiling_ps} continue
        set inst   [$block findInst $name]
        set master [[$inst getMaster] getName]
        set sizes  [expr {[string match ICG* $master] ? $gate_masters : $buffer_masters}]
        set index  [lsearch -exact $sizes $master]
        if {$index < 0 || $index + 1 >= [llength $sizes]} continue
        $inst swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
        incr resized
    }
    log_step "late group round $round, $resized resized"
    if {$resized == 0} break
    estimate_parasitics -placement
}

dict for {name pins} $branches { puts [format "cts: branch %-24s %5d flops, mean %6.1f ps" $name [llength $pins] [mean_arrival $pins]] }
set target [tcl::mathfunc::max {*}[lmap pins [dict values $branches] { mean_arrival $pins }]]
foreach {level groups} [list branch $branches leaf $leaves] {
    for {set round 0} {$round < $balance_rounds} {incr round} {
        set added [delay_early $groups $target]
        log_step [format "%s round %d, target %.1f ps, %d added" $level $round $target $added]
        if {$added == 0} break
        estimate_parasitics -placement
    }
}

# ----------------------------------------------------------------------------
# Macro clock arrival
# ----------------------------------------------------------------------------
# A macro's two clock pins load its buffer with 50 fF, so a macro clocked
# from a leaf's parent came 25 ps after the latest flops. A macro whose pins
# arrive after the balance target moves its buffer one level up its branch,
# towards the trunk end, until it is on time.
proc macro_arrival {buffer} {
    sink_worst $buffer Y arrival_max_rise
}

for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach buffer $macro_buffers {
        if {[macro_arrival $buffer] <= $target} continue
        set input  [$buffer findITerm A]
        set driver [[[$input getNet] getFirstOutput] getInst]
        if {[string match clock_trunk_* [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} continue
        set upper [[$driver findITerm A] getNet]
        $input disconnect
        $input connect $upper
        incr moved
    }
    log_step "macro clock round $round, $moved moved up"
    if {$moved == 0} break
    estimate_parasitics -placement
}

# One level up can overshoot by 50 ps, which alone broke the skew limit
# (run S1, with AO32x1 left out). A macro more than a step early gets one
# delay buffer a round. A buffer in front of a macro buffer on a long wire
# adds 30 to 40 ps, more than balance_step_ps, so counting them from the
# gap as for flop groups overshot by as much again.
for {set round 0} {$round < 4} {incr round} {
    set added 0
    foreach buffer $macro_buffers {
        if {[macro_arrival $buffer] > $target - $balance_step_ps} continue
        set input [$buffer findITerm A]
        lassign [$input getAvgXY] found x y
        set net [clock_buffer clock_delay_$delay_count $delay_buffer [um $x] [um $y] [$input getNet]]
        $input disconnect
        $input connect $net
        incr delay_count
        incr added
    }
    log_step "macro clock delay round $round, $added added"
    if {$added == 0} break
    estimate_parasitics -placement
}
foreach buffer $macro_buffers {
    puts [format "cts: macro buffer %-24s %6.1f ps" [$buffer getName] [macro_arrival $buffer]]
}

# ----------------------------------------------------------------------------
# Timing repair with the tree built
# ----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew_before_repair.txt
set handle [open $reports/cts_summary_before_repair.txt w]
write_slack_summary $handle
close $handle
write_stage cts_tree
log_step "legalized tree"

# The last gasp phase ran past ten minutes at 1,200 failing endpoints at
# both corners, so setup repair stops after its passes
repair_timing -setup -setup_margin 0 -max_passes $setup_passes -repair_tns 0 -skip_last_gasp
log_step "setup repair"
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
log_step "hold repair"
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
log_step "done"
