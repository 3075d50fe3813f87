# ============================================================================
# pdn.tcl
# Power grid: rails, M8 and M9 straps, macro feeds
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

read_lefs
load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The M9 straps are the block's supply pins. Rails reach them by via stacks
# of three cuts a layer, so that the vertical tracks under a strap stay
# mostly free. The cut pitch is that of the V6 via rule: pdngen would take
# the LEF's 34 nm spacing, and the kit's deck wants 45 nm.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $strap(M9) width pitch offset
add_pdn_stripe -grid core -layer M9 -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 3 -cut_pitch 0.078

# ----------------------------------------------------------------------------
# M8 straps
# ----------------------------------------------------------------------------
# Every rail stack passes the M8 layer, so each M8 strap lies on a rail of
# its own net and is narrow enough for the other net's stacks, one row away,
# to pass beside it. The macro stacks' M6 pads are as tall as the strap is
# wide, and the deck allows 0.64 um. In the core grid, or built before it,
# the straps make pdngen drop the stacks of the rails beneath them and fail
# on those rails (PDN-0179). Built after it, they are not checked against
# its stacks, so that is done below.
define_pdn_grid -name mesh -voltage_domains Core -starts_with GROUND
lassign $strap(M8) width pitch offset

# A strap that the core's north edge would cut back leaves V8 and M8
# stubs under the deck's spacing and length, so the pairs stop a row short
# of the edge
set core_height [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dy]]
set strap_pairs [expr {int(floor(($core_height - $row_height - $width - $offset - $pitch / 2) / $pitch)) + 1}]
add_pdn_stripe -grid mesh -layer M8 -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $width}] -number_of_straps $strap_pairs

# Under an M9 strap of its net the strap holds the V8 cuts of the rail
# stack on its centre line. Its own cuts to M9 stand in two rows 0.2 um
# apart, clear of that row.
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.2}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The macro's supply pins are M4 bars across its width. M5 straps over the
# macro cross them and reach the M8 straps.
lassign $strap(macro_M5) width pitch offset
define_pdn_grid -macro -cells $macro_name -name macro -voltage_domains Core \
    -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macro -layer M5 -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $width}]
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

# ----------------------------------------------------------------------------
# V8 cut spacing
# ----------------------------------------------------------------------------
# The rail stacks' cut pitch also sets their V8 cuts 78 nm apart, and the
# deck wants 97 nm there. Their V8 arrays are respaced after pdngen,
# with the M9 pad kept to the strap's width. A placed via keeps the outline
# it was placed with, so the stacks' V8 vias are taken out first and placed
# again at the same points.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set v8_spacing [expr {round(0.057 * $dbu)}]
set narrow {}
foreach via [$block getVias] {
    if {![$via hasParams]} continue
    set params [$via getViaParams]
    if {[[$params getCutLayer] getName] eq "V8" && [$params getXCutSpacing] < $v8_spacing} { lappend narrow $via }
}

set placed {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] ni $narrow} continue
            lappend placed [list $swire [$box getBlockVia] {*}[$box getViaXY] [$box getWireShapeType]]
            odb::dbSBox_destroy $box
        }
    }
}

foreach via $narrow {
    set params [$via getViaParams]
    set growth [expr {([$params getNumCutCols] - 1) * ($v8_spacing - [$params getXCutSpacing]) / 2}]
    $params setXCutSpacing $v8_spacing
    $params setYCutSpacing $v8_spacing
    $params setXTopEnclosure [expr {[$params getXTopEnclosure] - $growth}]
    $via setViaParams $params
}
foreach placement $placed { odb::dbSBox_create {*}$placement }

# ----------------------------------------------------------------------------
# M8 strap check
# ----------------------------------------------------------------------------
# No rail of the other net may come within the M8 spacing of a strap, or its
# stack's V8 pad would touch the strap. No strap may be cut back by the
# core's edge.
set tech [ord::get_db_tech]
set clearance [expr {[[$tech findLayer M8] getSpacing] + [[$tech findLayer V8] getWidth] / 2}]
foreach net {VDD VSS} {
    set rails($net) {}
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails($net) [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {$layer eq "M8" && [$box getWireShapeType] eq "STRIPE"} {
                lappend straps($net) [list [$box yMin] [$box yMax]]
            }
        }
    }
}

set misplaced {}
set strap_width [expr {round([lindex $strap(M8) 0] * $dbu)}]
foreach {net other} {VDD VSS VSS VDD} {
    foreach strap_box [lsort -unique $straps($net)] {
        lassign $strap_box bottom top
        if {$top - $bottom != $strap_width} {
            lappend misplaced "$net at y [expr {double($bottom) / $dbu}] um cut back to [expr {double($top - $bottom) / $dbu}] um"
            continue
        }
        foreach rail [lsort -unique $rails($other)] {
            if {$rail > $bottom - $clearance && $rail < $top + $clearance} {
                lappend misplaced "$net at y [expr {double($bottom) / $dbu}] to [expr {double($top) / $dbu}] um"
                break
            }
        }
    }
}
if {[llength $misplaced]} {
    error "[llength $misplaced] M8 straps cut back or reaching the rail stacks of the other net: [lrange $misplaced 0 2]"
}

write_stage pdn
