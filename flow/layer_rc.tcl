# ============================================================================
# layer_rc.tcl
# Wire resistance and capacitance per layer from extraction
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

read_lefs
load_stage route

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Sign-off's rules and cut resistance, with segments kept unmerged so that
# each routed shape carries its own resistance and capacitance. A segment's
# capacitance includes its coupling.
foreach {layers resistance} {{V1 V2 V3} 17.2 {V4 V5} 11.8 {V6 V7} 8.2 {V8 V9} 6.3} {
    foreach layer $layers { [[ord::get_db_tech] findLayer $layer] setResistance $resistance }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -max_res 0 -no_merge_via_res

# ----------------------------------------------------------------------------
# Sums by net type and layer
# ----------------------------------------------------------------------------
# Cut resistance is summed under its own row and also in the net type's
# total, so that the total gives resistance per micron of wire with the
# cuts that the wire needs. Placement estimates have no cuts, and in pass 13
# cuts carried about half of the extracted resistance.
set sums {}
foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach rseg [$net getRSegs] {
        set shape [$wire getShape [$rseg getShapeId]]
        if {[$shape isSegment]} {
            set layer  [[$shape getTechLayer] getName]
            set length [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY])}]]
        } else {
            set layer  cuts
            set length 0.0
        }
        foreach key [list "$type $layer" "$type all"] {
            if {![dict exists $sums $key]} { dict set sums $key {0.0 0.0 0.0} }
            lassign [dict get $sums $key] total_length total_resistance total_capacitance
            dict set sums $key [list [expr {$total_length + $length}] \
                                     [expr {$total_resistance + [$rseg getResistance 0]}] \
                                     [expr {$total_capacitance + [$rseg getCapacitance 0 1.0]}]]
        }
    }
}
if {[dict size $sums] == 0} { error "layer_rc: no routed segments in the database" }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Units of set_layer_rc: kilohm and femtofarad per micron
file mkdir $flow_dir/reports
set handle [open $flow_dir/reports/layer_rc.txt w]
puts $handle [format "%-7s %-5s %12s %14s %14s %14s" type layer length_um kohm kohm_per_um ff_per_um]
foreach key [lsort [dict keys $sums]] {
    lassign [dict get $sums $key] total_length total_resistance total_capacitance
    set kohm [expr {$total_resistance / 1000.0}]
    if {$total_length > 0} {
        puts $handle [format "%-7s %-5s %12.1f %14.1f %14.4e %14.4e" {*}$key $total_length $kohm \
            [expr {$kohm / $total_length}] [expr {$total_capacitance / $total_length}]]
    } else {
        puts $handle [format "%-7s %-5s %12s %14.1f %14s %14s" {*}$key - $kohm - -]
    }
}
close $handle
