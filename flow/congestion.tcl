# ============================================================================
# congestion.tcl : global route of the placed design for congestion
# ============================================================================

source $::env(FLOW_SCRIPTS)/views.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The route is a reading only: it is not saved, and placement stays as is.
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
report_wire_length -summary -global_route

estimate_parasitics -global_routing
source $::env(FLOW_SCRIPTS)/reports.tcl
report_stage route_estimate
