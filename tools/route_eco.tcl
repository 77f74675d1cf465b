# ============================================================================
# route_eco.tcl : routed timing repair by laypnr's own command
# ============================================================================

# repair_routed_timing repairs on extracted wires, reroutes the touched nets
# and takes back a round that makes timing worse.
repair_routed_timing \
  -rounds $::env(ECO_ROUNDS) \
  -setup_margin $::env(ECO_SETUP_SLACK_MARGIN) \
  -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_time_limit $::env(DROUTE_TIME_LIMIT)] \
  -skip_antennas
