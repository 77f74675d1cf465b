# ============================================================================
# config.mk : settings of the small floorplan-check case
# ============================================================================

# The case holds the macros and a few flops only, hence its utilization.
export CORE_UTILIZATION   = 33
export DIE_ASPECT         = 1.4
export MACRO_ROWS_HALO_X  = 2.0
export MACRO_ROWS_HALO_Y  = 2.0
export IO_PLACER_V        = M5 M7
export PIN_MIN_TRACKS     = 2
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export SCAN_CHAINS        = 8
export SCAN_FLOP          = SDFHx1_ASAP7_75t_L
export SCAN_LOCKUP        = DLLx1_ASAP7_75t_L
export SCAN_ENABLE_PORT   = scan_en
export SCAN_IN_PORT       = scan_in
export SCAN_OUT_PORT      = scan_out
