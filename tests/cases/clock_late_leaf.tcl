# ============================================================================
# clock_late_leaf.tcl
# Bad case: one macro clock leaf delayed by 400 ps
# ============================================================================
set macro  [lindex [get_cells -filter "ref_name == fakeregfile_32x46"] 0]
set pin    [get_pins [get_full_name $macro]/rclk]
set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
set cell   [get_cells -of_objects $driver]
set_assigned_delay -cell -from [get_pins [get_full_name $cell]/A] -to $driver 400
puts "case: [get_full_name $cell] delayed by 400 ps"
