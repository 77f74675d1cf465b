# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

set sdc_mode func
# Releases 1.0 and 1.1: clk_core at 850 MHz
set sdc_grade 850mhz
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir clocks.sdc]

# Scan held off in functional mode, so the scan muxes and the clock gates'
# test enables pass functional data only.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir ports.sdc]
source [file join $constraints_dir crossings.sdc]
