# ============================================================================
# picture.tcl : PNG of the placed layout
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# Cells and macros under the M5, M8 and M9 straps, without the rails that
# would hide them.
set options {}
foreach layer {M1 M2 M3 M4 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1400 {*}$options $::env(REPORTS_DIR)/3_place.png
