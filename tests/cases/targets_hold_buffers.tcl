# ============================================================================
# targets_hold_buffers.tcl
# Bad case: every buffer counted as a wide hold buffer
# ============================================================================
set wide    [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    $inst rename hold_case_$renamed
    $inst swapMaster $wide
    incr renamed
}
puts "case: $renamed buffers renamed as hold buffers and widened"
