# ------------------------------------------------------------------
# rscp_f1_shift.sdc : speed grade F1, scan shift mode, both clocks at
# 25 MHz
# ------------------------------------------------------------------

# Shift mode is A0's: the tester's rate does not follow the core period.
source [file join [file dirname [info script]] .. rscp_shift.sdc]

# ------------------------------------------------------------------
# Design slew limit
# ------------------------------------------------------------------

# Every data edge within 1.0 ns in this mode too.
set_max_transition 1.0 [current_design]
