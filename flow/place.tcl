# ============================================================================
# place.tcl
# Timing-driven placement, scan stitching and legalization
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
# Electrical repair and legalization
# ----------------------------------------------------------------------------
# The margins cover the slew that legalization adds after repair
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_power_grid -net VDD
check_power_grid -net VSS

set handle [open $reports/place_summary.txt w]
puts $handle [format "utilization      %.3f" [utilization]]
puts $handle [format "instances        %d" [llength [[ord::get_db_block] getInsts]]]
puts $handle [format "setup wns ps     %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "setup tns ps     %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $handle

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout} -digits 1 \
    > $reports/place_paths.txt
write_cell_summary $reports/place_cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
source $flow_root/flow/path_groups.tcl
write_path_groups $reports/place_path_groups.txt

write_def $flow_dir/place.def
write_stage place
