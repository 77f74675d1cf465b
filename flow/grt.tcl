# ============================================================================
# grt.tcl : global route and timing repair on routed estimates
# ============================================================================

source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/modes.tcl
source $::env(FLOW_SCRIPTS)/reports.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Congestion is let through here and judged below, so that a failed route
# still leaves its map and database for the diagnosis. A route without
# overflow writes no map, so the old one goes first.
file delete -force $reports/5_1_congestion.rpt
global_route -allow_congestion -verbose \
  -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
read_mode_constraints
report_scenes 5_1_grt_before_repair

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $::env(GRT_SETUP_SLACK_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

# The update after repair gets the rounds of the first route. With the
# three it takes by default, one gcell edge stayed a track over.
global_route -end_incremental -allow_congestion \
  -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/5_1_congestion.rpt
check_placement -report_file_name $reports/grt_check.txt

write_db  $results/5_1_grt.odb
write_def $results/5_1_grt.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_wire_length -summary -global_route
report_clock_trees 5_1_grt
report_scenes 5_1_grt
report_stage 5_1_grt

# Overflow ends the stage, because detailed routing never closes from there.
set markers  [count_markers $reports/5_1_congestion.rpt]
set overflow [count_overflow $reports/5_1_congestion.rpt]
puts "global route: $markers congested places, $overflow over the edge's tracks"
if {$overflow > 0} {
  puts "global route: overflow, see $reports/5_1_congestion.rpt"
  exit 1
}
