# ============================================================================
# lsq_common.sdc
# Clocks, ports and crossings of lsq in every mode
# ============================================================================
# Units are ps and fF. The mode file sets the periods, the test pin values
# and the port budgets before it sources this file.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $lsq_core_period_ps [get_ports core_clk_i]
create_clock -name apb_clk  -period $lsq_apb_period_ps  [get_ports apb_clk_i]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
# Each mode holds the scan enable and the test mode at its own value: low in
# functional mode, high in shift so that the chains and the reset bypass are
# the timed paths.
set_case_analysis $lsq_scan_enable [get_ports scan_en_i]
set_case_analysis $lsq_test_mode   [get_ports test_mode_i]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The store data macro has only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set apb_reference  [at_mean_arrival apb_clk]

# Chain 15 runs through the APB domain, the other chains through the core
set core_scan_ports {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_ports "scan_in_i\[$chain\]" "scan_out_o\[$chain\]"
}
set apb_scan_ports {scan_in_i[15] scan_out_o[15]}

set port_groups {
    address   core   {ld*  sta*  std*}
    forward   core   {fwd*}
    drain     core   {drn*}
    dispatch  core   {flush*  disp*  cred*  ret*}
    apb       apb    {apb_p*}
    other     core   {scan_en_i  test_mode_i}
}
lappend port_groups other core $core_scan_ports other apb $apb_scan_ports

foreach {budget clock patterns} $port_groups {
    set reference [set ${clock}_reference]
    set inputs    [get_ports -quiet -filter "direction == input" $patterns]
    set outputs   [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay  {*}$reference -max $lsq_budget($budget) $inputs
        set_input_delay  {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $lsq_budget($budget) $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# A reset asserts asynchronously into its synchronizer and gates the ready and
# valid outputs at once, and its release is resynchronized. It therefore has
# no input delay and no hold check, and is bound to one period of its clock.
set_max_delay -ignore_clock_latency $lsq_core_period_ps -from [get_ports core_rst_ni]
set_false_path -hold -from [get_ports core_rst_ni]
set_max_delay -ignore_clock_latency $lsq_apb_period_ps -from [get_ports apb_rst_ni]
set_false_path -hold -from [get_ports apb_rst_ni]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# core_clk and apb_clk are asynchronous. Every crossing ends on a synchronizer
# or on data held stable under a synchronized handshake, so each direction is
# bound to one period of the destination clock and has no hold check.
set_max_delay -ignore_clock_latency $lsq_apb_period_ps -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay -ignore_clock_latency $lsq_core_period_ps -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
