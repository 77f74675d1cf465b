# ============================================================================
# unchecked.sdc : scan shift with the gated register's scan input unchecked
# ============================================================================

source [file join [file dirname [info script]] shift.sdc]

# Wrongly taken off, so that no mode checks the hold cell's endpoint
set_false_path -hold -to [get_pins u_reg0/SI]
