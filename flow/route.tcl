# ============================================================================
# route.tcl
# Global and detailed routing of signals on M2 to M7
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
set handle [open $reports/global_route_summary.txt w]
write_slack_summary $handle
close $handle
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/global_route_paths.txt

# ASAP7's technology LEF carries no antenna rules, so this is expected to
# find nothing
check_antennas -report_file $reports/route_antennas.txt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The layers are those of set_routing_layers, M2 to M7
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

write_stage route
