# ============================================================================
# lsq_func.sdc
# Functional mode constraints of lsq
# ============================================================================

# ----------------------------------------------------------------------------
# Mode values
# ----------------------------------------------------------------------------
set lsq_core_period_ps        1176
set lsq_apb_period_ps         10000
set lsq_scan_enable           0
set lsq_test_mode             0

# Port budgets, ps, inputs and outputs alike
set lsq_budget(address)       530
set lsq_budget(forward)       590
set lsq_budget(drain)         470
set lsq_budget(dispatch)      650
set lsq_budget(apb)           4000
set lsq_budget(other)         470

source [file join [file dirname [info script]] lsq_common.sdc]
