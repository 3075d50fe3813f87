# ============================================================================
# pdn.tcl
# Power grid: rails, M8 and M9 straps, macro feeds
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

read_lefs
load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The M9 straps are the block's supply pins. Rails reach them by via stacks,
# limited to a few cuts so that the vertical tracks under a strap stay
# mostly free.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $strap(M9) width pitch offset
add_pdn_stripe -grid core -layer M9 -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 4

# The M8 straps form a grid of their own: in the core grid, pdngen drops the
# rail stacks between M8 straps and then fails on the unconnected rails
# (PDN-0179). Default via arrays between M8 and M9 break the deck's cut
# spacing.
define_pdn_grid -name mesh -voltage_domains Core
lassign $strap(M8) width pitch offset
add_pdn_stripe -grid mesh -layer M8 -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $width}]
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The macro's supply pins are M4 bars across its width. M5 straps over the
# macro cross them and reach the M8 straps.
lassign $strap(macro_M5) width pitch offset
define_pdn_grid -macro -cells $macro_name -name macro -voltage_domains Core \
    -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macro -layer M5 -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $width}]
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

write_stage pdn
