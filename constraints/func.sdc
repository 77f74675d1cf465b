# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

set sdc_mode func
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir clocks.sdc]

# Scan held off in functional mode, so the scan muxes and the clock gates'
# test enables pass functional data only.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir ports.sdc]
source [file join $constraints_dir crossings.sdc]
