# ============================================================================
# route.tcl : detailed route
# ============================================================================

source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/modes.tcl
source $::env(FLOW_SCRIPTS)/reports.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The time limit stops a route that does not converge, with its violations
# left in the report for the diagnosis.
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -droute_time_limit $::env(DROUTE_TIME_LIMIT) \
  -output_drc $reports/5_2_route_drc.rpt \
  -or_seed $::env(DROUTE_SEED) \
  -verbose 1

write_db  $results/5_2_route.odb
write_def $results/5_2_route.def

detailed_route -check_only -output_drc $reports/5_2_route_check.rpt
puts "detailed route: [count_markers $reports/5_2_route_check.rpt] violations"
