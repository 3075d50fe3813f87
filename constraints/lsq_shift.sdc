# ============================================================================
# lsq_shift.sdc
# Scan shift mode constraints of lsq
# ============================================================================

# ----------------------------------------------------------------------------
# Mode values
# ----------------------------------------------------------------------------
set lsq_core_period_ps        10000
set lsq_apb_period_ps         10000
set lsq_scan_enable           1
set lsq_test_mode             1

# Port budgets, ps, inputs and outputs alike
set lsq_budget(address)       4000
set lsq_budget(forward)       4000
set lsq_budget(drain)         4000
set lsq_budget(dispatch)      4000
set lsq_budget(apb)           4000
set lsq_budget(other)         4000

source [file join [file dirname [info script]] lsq_common.sdc]
