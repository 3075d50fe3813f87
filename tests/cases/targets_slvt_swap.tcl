# ============================================================================
# targets_slvt_swap.tcl
# Bad case: a third of the cells moved to SLVT
# ============================================================================
set db      [ord::get_db]
set swapped 0
set count   0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_L $name] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
    incr count
    if {$count % 3} continue
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "case: $swapped cells moved to SLVT"
