# ============================================================================
# abstract.tcl : LEF abstract, timing model and SDC of one corner
# ============================================================================

# One session for each corner, so that no other corner's libraries leak
# into the model's arcs.
set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)
set top    $::env(DESIGN_NAME)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(VIEW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(FINAL_DIR)/$top.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The model is written without the ports' driving cells, which would be
# counted into every arc and hide hold at the top level.
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_spef $::env(FINAL_DIR)/$top.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
file mkdir $views
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
if {$corner eq [lindex $::env(CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
