# ============================================================================
# shift.sdc : scan shift of the chain with scan_en held at its port
# ============================================================================

source [file join [file dirname [info script]] shift_gated.sdc]

# Held at the port instead, so the gate passes no rising edge
unset_case_analysis [get_pins {u_reg0/SE u_reg1/SE u_reg2/SE}]
set_case_analysis 1 [get_ports scan_en]
