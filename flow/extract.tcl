# ============================================================================
# extract.tcl
# Sign-off's extraction of a routed database
# ============================================================================
# Sign-off's cut resistance in ohms, then OpenRCX with the kit's rules.
# write_spef reports no error when extraction found no wires.
proc extract {spef} {
    foreach {layers resistance} {{V1 V2 V3} 17.2 {V4 V5} 11.8 {V6 V7} 8.2 {V8 V9} 6.3} {
        foreach layer $layers { [[ord::get_db_tech] findLayer $layer] setResistance $resistance }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    if {![file exists $spef] || [file size $spef] == 0} { error "extract: extraction wrote no nets to $spef" }
}
