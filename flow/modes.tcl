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

# Extraction alone leaves the timer on its estimates, so the result goes
# through a SPEF file, one for both corners, and the port budgets are read
# again on the new wires.
proc time_extracted_wires {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  read_mode_constraints
}

# The timer gives a net under case analysis no slew, while sign-off
# measures the scan enable's tree with the case taken off. Reading the mode
# constraints again puts it back.
proc free_scan_enable {} {
  foreach mode $::env(MODES) {
    set_mode $mode
    unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  }
  set_mode [lindex $::env(MODES) 0]
}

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
