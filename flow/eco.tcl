# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/modes.tcl
source $::env(FLOW_SCRIPTS)/reports.tcl

set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
time_extracted_wires $results/5_3_route.spef
report_scenes 5_3_before_eco

# ----------------------------------------------------------------------------
# Limits and hold repair
# ----------------------------------------------------------------------------
# Extracted wires leave some SRAM inputs and port paths short of hold at
# the fast corner. The cells added for them are placed, routed
# incrementally and extracted again.
global_route -start_incremental

# The scan enable's tree was buffered on estimated wires, and its routed
# wires can leave a branch over the slew limit.
free_scan_enable
repair_design
read_mode_constraints

unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -droute_time_limit $::env(DROUTE_TIME_LIMIT) \
  -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
  -or_seed $::env(DROUTE_SEED)
time_extracted_wires $results/5_3_hold.spef

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------
# The router's own repair of the routed database reroutes and extracts the
# nets it touches, and takes back a round that makes timing worse.
if {[info exists ::env(ROUTE_ECO_TCL)] && $::env(ROUTE_ECO_TCL) ne ""} {
  source $::env(ROUTE_ECO_TCL)
}

write_db  $results/5_3_eco.odb
write_def $results/5_3_eco.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
time_extracted_wires $results/5_3_eco.spef
report_clock_trees 5_3_eco
report_scenes 5_3_eco
report_stage 5_3_eco
