# ============================================================================
# make_odb.tcl : database of a spare case with the stage's dont_touch
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CASE_DEF)

# Spare gates, tie cells and tie nets keep dont_touch, spare flops do not
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_.+_(hi|lo)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# A cell named by CASE_FREE loses its flag, as a stage that forgot to set it again would leave it
foreach name [split [expr {[info exists ::env(CASE_FREE)] ? $::env(CASE_FREE) : ""}]] {
  [$block findInst $name] setDoNotTouch 0
}
write_db $::env(CASE_ODB)
