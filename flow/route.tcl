# ============================================================================
# route.tcl
# Detailed routing of signals on M2 to M7
# ============================================================================
set flow_corners {slow SS fast FF}
source [file join [file dirname [info script]] setup.tcl]

read_lefs
load_stage grt
set_parasitics
read_constraints 1
set reports $flow_dir/reports
file mkdir $reports

# The guides of the global route stage are read back, since a database
# keeps no guides
read_guides $flow_dir/grt.guide

# The layers are those of set_routing_layers, M2 to M7. The router runs
# until it converges, and keeps the marker report of every iteration, so
# that a slow convergence can be located while it runs.
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1

write_stage route
