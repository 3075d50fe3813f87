# ============================================================================
# floorplan_signal_layers_m8.tcl
# Bad case: settings that route signals on M8
# ============================================================================
set signal_layers {M2 M8}
