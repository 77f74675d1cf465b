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
file mkdir $::env(VIEWS_DIR)
foreach mode $::env(MODES) {
  write_sdc -mode $mode $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$mode.sdc
}
