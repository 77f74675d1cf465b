# ============================================================================
# corners.tcl : views of the slow and fast corners
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# The slow libraries are read first, so that cells link to them and the
# units are theirs. The SRAM views serve both corners.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
