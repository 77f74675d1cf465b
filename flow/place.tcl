# ============================================================================
# place.tcl : scan stitching and timing-driven global placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/views.tcl
read_db $::env(RESULTS_DIR)/2_2_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
# A quick placement without timing gives each flop a place, and the chains
# follow those places.
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

source $::env(FLOW_SCRIPTS)/scan.tcl
scan_stitch $reports/scan_chains.txt
write_db $results/3_1_scan.odb

# ----------------------------------------------------------------------------
# Spare cells (release 1.4)
# ----------------------------------------------------------------------------
# Islands of spare cells, made after the chains so that no spare flop joins
# one, and placed FIXED before the timing-driven placement places the
# design around them.
if {$::env(SPARE_STAGE) eq "1"} {
  source $::env(FLOW_SCRIPTS)/spares.tcl
  spare_islands $reports/spare_islands.txt
  write_db $results/3_2_spares.odb
  write_def $results/3_2_spares.def
}

# The bounds on the scan ports apply once the lockup latches exist, so the
# constraints are read again before timing drives the placement.
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -skip_initial_place \
  -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Every switching port gets a buffer of its own, so that its pin sees one
# known cell whatever the logic behind it. Ports under case analysis
# (scan_en) are left to repair_design.
buffer_ports

# buffer_ports leaves scan_en out, since func holds it by case analysis.
# With shift timing the gates' enables, the setup repair would otherwise
# hang logic on the port net, so the port gets a buffer of its own and its
# net is kept out of the repairs.
if {$::env(SCAN_ENABLE_BUFFER) ne ""} {
  set scan_enable_net [get_nets -of_objects [get_ports $::env(SCAN_ENABLE_PORT)]]
  insert_buffer -net [get_full_name $scan_enable_net] -buffer_cell $::env(SCAN_ENABLE_BUFFER) \
    -buffer_name scan_enable_port_buffer -net_name scan_enable_buffered
  set_dont_touch [get_nets -of_objects [get_ports $::env(SCAN_ENABLE_PORT)]]
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
global_connect
check_placement -report_file_name $reports/place_check.txt

write_db  $results/3_place.odb
write_def $results/3_place.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/reports.tcl
report_stage place

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The equivalence check holds scan_en at 0 and compares the design without
# its scan outputs, which the RTL ties low, so a second netlist leaves them out.
write_verilog $results/3_place.v
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match "$::env(SCAN_OUT_PORT)\\\[*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $results/3_place_noscan.v
