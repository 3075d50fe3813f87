# ============================================================================
# gpl.tcl
# Timing-driven global placement, write taps and scan stitching
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

read_lefs
load_stage pdn
set_parasitics
read_constraints
set reports $flow_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -skip_io

source $flow_root/flow/write_taps.tcl
source $flow_root/flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set flops 0
foreach chain $chains { incr flops [llength $chain] }

set handle [open $reports/gpl_summary.txt w]
puts $handle [format "utilization      %.3f" [utilization]]
puts $handle [format "instances        %d" [llength [[ord::get_db_block] getInsts]]]
puts $handle [format "write taps       %d" $taps]
puts $handle [format "scan chains      %d" [llength $chains]]
puts $handle [format "scan flops       %d" $flops]
close $handle

write_stage gpl
