# ============================================================================
# scan.tcl
# Scan flop replacement on the synthesized netlist
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

read_lefs
read_verilog $flow_dir/1_synth.v
link_design $design
file mkdir $flow_dir/reports
write_cell_summary $flow_dir/reports/synth_cells.txt

# ----------------------------------------------------------------------------
# Swap DFFHQN for SDFH of the same drive
# ----------------------------------------------------------------------------
# The kit's scan_replace crashes on this library, so the swap is done here.
# SDFH has only QN, like DFFHQN, so the function is unchanged with SE low.
set db           [ord::get_db]
set block        [ord::get_db_block]
set scan_enable  [[$block findBTerm scan_en_i] getNet]
set swapped      0

foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} { error "no scan twin for $name" }

    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $master $inst_name]
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops replaced by SDFH"
write_cell_summary $flow_dir/reports/scan_cells.txt

write_stage scan
