# ============================================================================
# write_taps.tcl
# One buffer above its group for each shared macro input
# ============================================================================
# Sourced by gpl.tcl after global placement. Each write port's data,
# address and enable reach one macro in every group, so their nets run the
# length of the strip. Left alone they follow the macro row, where the
# macros block M2 to M4 and only M6 runs across, and global routing
# overflows there. Each macro input on such a net gets a buffer of its own
# just above its group's channel, so the long net runs above the row and
# only a short drop enters the channel.

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $hold_buffer]
set tap_width  [ord::dbu_to_microns [$tap_master getWidth]]

proc macro_group {inst} {
    regexp {g_read\\?\[(\d)\\?\]} [$inst getName] -> read
    return $read
}

set macros {}
set macro_top 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
}
set tap_y0 [expr {[ord::dbu_to_microns $macro_top] + $macro_halo + $row_height}]

# Shared inputs: nets that reach macros of more than one group
set shared {}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in $macro_clock_names} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set groups {}
        foreach load [$net getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} { lappend groups [macro_group [$load getInst]] }
        }
        if {[llength [lsort -unique $groups]] > 1} { dict lappend shared $inst $iterm }
    }
}

# Taps stand in rows above the pin edge, spread along the channel
set taps 0
dict for {inst iterms} $shared {
    set box [$inst getBBox]
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set columns 12
    set index 0
    foreach iterm $iterms {
        set column [expr {$index % $columns}]
        set row    [expr {$index / $columns}]
        set x [expr {[ord::dbu_to_microns $pin_x] + ($column - $columns / 2) * 2 * $tap_width}]
        set y [expr {$tap_y0 + $row * $row_height}]
        set name write_tap_$taps
        set tap [odb::dbInst_create $block $tap_master $name]
        $tap setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $tap setPlacementStatus PLACED
        set drop [odb::dbNet_create $block ${name}_net]
        set net [$iterm getNet]
        $iterm disconnect
        $iterm connect $drop
        [$tap findITerm A] connect $net
        [$tap findITerm Y] connect $drop
        incr index
        incr taps
    }
}
puts "write taps: $taps buffers above [dict size $shared] macros"
