# ============================================================================
# views.tcl : technology, cell and macro views for each stage
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

foreach lib [concat $::env(PLACE_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
