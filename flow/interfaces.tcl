# ============================================================================
# interfaces.tcl
# Interfaces of the pin order and their ports
# ============================================================================
# Interfaces in the order of the interface specification, each with the
# patterns of its ports
set interfaces {
    core      {core_clk_i core_rst_ni}
    ld0       ld0_*
    ld1       ld1_*
    ld2       ld2_*
    sta0      sta0_*
    sta1      sta1_*
    std0      std0_*
    std1      std1_*
    fwd0      fwd0_*
    fwd1      fwd1_*
    fwd2      fwd2_*
    drain     drn_*
    flush     flush_*
    dispatch  {disp_* cred_*}
    retire    ret_*
    apb       apb_*
    scan      {scan_* test_mode_i}
}

# Interface of a port, empty for none
proc port_interface {name} {
    set found ""
    dict for {interface patterns} $::interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set found $interface }
        }
    }
    return $found
}
