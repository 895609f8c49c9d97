# ===========================================================================
# rmsc_c_func.sdc : functional mode constraints, stepping C
# ===========================================================================

source [file join [file dirname [info script]] rmsc_func.sdc]

# ---------------------------------------------------------------------------
# Stepping B margins, which stepping C meets from the start
# ---------------------------------------------------------------------------

set_clock_uncertainty -hold 0.06 [all_clocks]

set_max_transition 0.8 [current_design]
