# ============================================================================
# grt.tcl
# Global route and timing repair on its parasitics
# ============================================================================
set flow_corners {slow SS fast FF}
source [file join [file dirname [info script]] setup.tcl]

read_lefs
load_stage cts
set_parasitics
read_constraints 1
set reports $flow_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# M2 and M3 carry the pin access of dense rows, so they keep more of their
# tracks in reserve than the upper layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing
set handle [open $reports/global_route_before_repair.txt w]
write_slack_summary $handle
close $handle

# ----------------------------------------------------------------------------
# Repair with route parasitics
# ----------------------------------------------------------------------------
# Placement estimates miss the detours of the routed nets, so setup and
# hold are repaired again on the global route, and the moved cells are
# routed again incrementally
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -max_passes $setup_passes -repair_tns 0 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_incremental.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set handle [open $reports/global_route_summary.txt w]
puts $handle [format "utilization        %.3f" [utilization]]
puts $handle [format "instances          %d" [llength [[ord::get_db_block] getInsts]]]
write_slack_summary $handle
close $handle
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/global_route_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/global_route_hold_paths.txt
write_cell_summary $reports/global_route_cells.txt

# ASAP7's technology LEF carries no antenna rules, so this is expected to
# find nothing
check_antennas -report_file $reports/route_antennas.txt

write_stage grt
write_guides $flow_dir/grt.guide
