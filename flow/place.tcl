# ============================================================================
# place.tcl
# Port buffers, electrical repair and legalization
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

read_lefs
load_stage gpl
set_parasitics
read_constraints
set reports $flow_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Sign-off's electrical check wants a buffer beside every switching port.
# buffer_ports leaves out the clock inputs and the inputs that drive
# nothing. The test pins carry no case analysis here, so they get one too.
buffer_ports -inputs -outputs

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
