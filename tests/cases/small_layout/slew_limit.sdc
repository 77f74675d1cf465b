# ============================================================================
# slew_limit.sdc : functional constraints with a clock-path slew limit
# ============================================================================

source [file join [file dirname [info script]] func.sdc]

# A limit of 5 ps, which no clock pin meets
set_max_transition 5 -clock_path [all_clocks]
