# ============================================================================
# load_layout.tcl : one corner and mode of a layout for timing
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
source $::env(CHECK_RC)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "CHECK parasitics spef $::env(CHECK_SPEF)"
} else {
  estimate_parasitics -placement
  puts "CHECK parasitics placement_estimate"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival only once the tree is
# built, as in the flow after clock tree synthesis.
if {$::env(CHECK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)

# Clocks stay ideal on a layout without trees, as in the flow up to
# clock tree synthesis.
if {$::env(CHECK_PROPAGATE)} {
  set_propagated_clock [all_clocks]
}
puts "CHECK clocks [expr {$::env(CHECK_PROPAGATE) ? "propagated" : "ideal"}]"
puts "CHECK loaded [llength [get_cells *]] instances, clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
