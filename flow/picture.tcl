# ============================================================================
# picture.tcl : PNG of a placed or routed layout
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# A placed layout shows its cells and macros under the M5, M8 and M9
# straps, without the rails that would hide them. A routed one shows every
# layer.
set options {}
if {$::env(PICTURE_LAYERS) eq "placed"} {
  foreach layer {M1 M2 M3 M4 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -width 1400 {*}$options $::env(PICTURE_PNG)
