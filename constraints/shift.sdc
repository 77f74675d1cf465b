# ============================================================================
# shift.sdc : scan shift mode constraints
# ============================================================================

set sdc_mode shift
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir clocks.sdc]

# Scan held on for the whole shift, so only the chains are timed and the
# functional paths between domains end at the scan muxes.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir ports.sdc]
