# ============================================================================
# cts.tcl : clock trees, SRAM clocks and timing repair
# ============================================================================

source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FLOW_SCRIPTS)/modes.tcl
source $::env(FLOW_SCRIPTS)/reports.tcl
source $::env(FLOW_SCRIPTS)/clocks.tcl
source $::env(FLOW_SCRIPTS)/scan_order.tcl

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off the clock nets here and
# hung on the register trees once these are built.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set sram_clocks [detach_macro_clocks]

clock_tree_synthesis \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -no_inverters

attach_macro_clocks $sram_clocks

# ----------------------------------------------------------------------------
# Scan chains by leaf
# ----------------------------------------------------------------------------
# The chains were stitched before the trees existed. Flops of one leaf net
# are made neighbours here, ahead of any repair, since a shift path between
# two leaves needs hold cells and one within a leaf does not.
scan_order $reports/scan_order.txt

# ----------------------------------------------------------------------------
# Port budgets behind the tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode_constraints

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
# The small APB tree ends far earlier than the others. Padding it at the
# root lines it up with them, so shift paths between trees need no hold
# cells for it. Port budgets are read again for the new arrival.
set padded 0
foreach clock [all_clocks] {
  incr padded [pad_clock_root [get_name $clock] func_slow $::env(CTS_INSERTION_TARGET)]
}
if {$padded > 0} {
  read_mode_constraints
  estimate_parasitics -placement
}
report_clock_trees 4_1_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# scan_en is held constant in both modes, so it is buffered only when the
# repair is told to take ports under case analysis too.
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $::env(CTS_SETUP_SLACK_MARGIN)

# Hold repair works on all four scenes at once: the fast corner of both
# modes, the SRAM inputs and the shift paths between trees.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -report_file_name $reports/cts_check.txt

write_db  $results/4_cts.odb
write_def $results/4_cts.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_trees 4_cts
report_scenes 4_cts
report_stage 4_cts
