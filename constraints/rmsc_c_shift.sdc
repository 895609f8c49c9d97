# ===========================================================================
# rmsc_c_shift.sdc : scan shift mode constraints, stepping C
# ===========================================================================

source [file join [file dirname [info script]] rmsc_shift.sdc]

# ---------------------------------------------------------------------------
# Stepping B margins, which stepping C meets from the start
# ---------------------------------------------------------------------------

set_clock_uncertainty -hold 0.06 [all_clocks]

set_max_transition 0.8 [current_design]
