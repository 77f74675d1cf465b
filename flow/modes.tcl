# ============================================================================
# modes.tcl : both modes at both corners, and stage settings
# ============================================================================

# Port budgets count from the mean clock arrival once ::clock_tree_built is
# set. The register nearest the mean is chosen as the constraints are read,
# by the wires known then, so a stage reads them again once its parasitics
# are estimated or extracted. Read on a bare database, the choice falls on
# a register near the root.
proc read_mode_constraints {} {
  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
  }
  set mode_sdc [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
  foreach mode $::env(MODES) {
    read_sdc -mode $mode [dict get $mode_sdc $mode]
    if {$::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $::env(MODES) 0]
}

read_mode_constraints

set corner_libs [dict create \
  slow [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] \
  fast [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)]]
foreach mode $::env(MODES) {
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
  }
}

source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
