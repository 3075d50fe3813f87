# ============================================================================
# views_abstract_pin_side.tcl
# Bad case: an APB pin moved to the west edge
# ============================================================================
set lines [split [read_text $abstract] \n]
set pin ""
set moved {}
foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
    } elseif {$pin eq "apb_psel_i" && [regexp {^(\s*)RECT } $line -> indent]} {
        set line [format "%sRECT  0 40.8 0.192 40.824 ;" $indent]
    } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
    lappend moved $line
}
set abstract $case_dir/[file tail $abstract]
set handle [open $abstract w]
puts -nonewline $handle [join $moved \n]
close $handle
puts "case: apb_psel_i moved to the west edge in $abstract"
