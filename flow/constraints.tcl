# ============================================================================
# constraints.tcl : constraints of both modes as timed on the layout
# ============================================================================

source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(FINAL_DIR)/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/modes.tcl
read_spef $::env(FINAL_DIR)/$::env(DESIGN_NAME).spef
read_mode_constraints

# The written constraints hold the reference pins of the port budgets that
# the layout gave, so the top level can read them without the helper.
# Their driving cells are written with the slow library's name, which a
# session at another corner does not know, so the name is taken out and
# the cell is found in whichever corner is loaded.
file mkdir $::env(VIEWS_DIR)
foreach mode $::env(MODES) {
  set path $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$mode.sdc
  write_sdc -mode $mode $path

  set file [open $path]
  set text [read $file]
  close $file
  regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}
