# ============================================================================
# views.tcl : hand-off views of the small two-clock netlist
# ============================================================================

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
foreach lef $::env(SMALL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SMALL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SMALL_VERILOG)
link_design pcc_slice

initialize_floorplan -die_area {0 0 30 30} -core_area {2.16 2.16 27.864 27.81} -site asap7sc7p5t
source $::env(SMALL_TRACKS)
place_pins -hor_layers M4 -ver_layers M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach inst [$block getInsts] {
  $inst setLocation [expr {int(15 * $dbu)}] [expr {int((6 + $index) * $dbu)}]
  $inst setPlacementStatus PLACED
  incr index
}
detailed_placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The wires are estimated from placement, which stands in for extraction.
set views $::env(SMALL_VIEWS)
source $::env(SMALL_RC)
estimate_parasitics -placement -spef_file $views/pcc_slice.spef
read_sdc $::env(SMALL_SDC)
set_propagated_clock [all_clocks]

write_verilog $views/pcc_slice.v
write_sdc -no_timestamp $views/pcc_slice_$::env(SMALL_MODE).sdc
write_timing_model -library_name pcc_slice_$::env(SMALL_CORNER) $views/pcc_slice_$::env(SMALL_CORNER).lib
write_abstract_lef -bloat_occupied_layers $views/pcc_slice.lef
