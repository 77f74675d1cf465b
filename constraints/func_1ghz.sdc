# ============================================================================
# func_1ghz.sdc : functional mode constraints of the 1 GHz grade
# ============================================================================

# Release 1.2: clk_core at 1 GHz and clk_media at 500 MHz. The clock,
# port and crossing scripts are the ones that release 1.1 reads; only the
# grade differs. Shift mode is the same in every grade (shift.sdc).
set sdc_mode func
set sdc_grade 1ghz
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir clocks.sdc]

# Scan held off in functional mode, so the scan muxes and the clock gates'
# test enables pass functional data only.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir ports.sdc]
source [file join $constraints_dir crossings.sdc]
