# ============================================================================
# lsq_csr_ready_no_reset.sed
# Deliberate test bug: PREADY flop left out of the reset
# ============================================================================
# The first clear of ready_q is the one under the APB reset
0,/^ *ready_q *<= 1'b0;$/{//d}
