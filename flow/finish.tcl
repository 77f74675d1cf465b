# ============================================================================
# finish.tcl : fillers, final database, netlist and parasitics
# ============================================================================

source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(RESULTS_DIR)/5_3_eco.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/modes.tcl
source $::env(FLOW_SCRIPTS)/reports.tcl

set final   $::env(FINAL_DIR)
set reports $::env(REPORTS_DIR)
set top     $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -report_file_name $reports/6_final_placement.txt

detailed_route -check_only -output_drc $reports/6_final_drc.rpt
set violations [count_markers $reports/6_final_drc.rpt]
puts "final: $violations router violations"

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
file mkdir $final
write_db  $final/$top.odb
write_def $final/$top.def
write_verilog $final/$top.v

time_extracted_wires $final/$top.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_trees 6_final
report_scenes 6_final
report_stage 6_final
report_wire_length -summary

free_scan_enable
report_check_types -max_slew -max_capacitance -violators > $reports/6_final_drv_scan_enable.txt
if {$violations > 0} {
  puts "final: the routed database has $violations router violations, see $reports/6_final_drc.rpt"
  exit 1
}
