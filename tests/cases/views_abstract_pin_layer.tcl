# ============================================================================
# views_abstract_pin_layer.tcl
# Bad case: a load port pin moved from M5 to M7
# ============================================================================
set lines [split [read_text $abstract] \n]
set pin ""
set moved {}
foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
    } elseif {$pin eq "ld1_valid_i" && [regexp {^\s*LAYER M5 ;} $line]} {
        set line [string map {M5 M7} $line]
    } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
    lappend moved $line
}
set abstract $case_dir/[file tail $abstract]
set handle [open $abstract w]
puts -nonewline $handle [join $moved \n]
close $handle
puts "case: ld1_valid_i moved to M7 in $abstract"
