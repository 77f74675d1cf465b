# ============================================================================
# place.tcl : floorplan and placement of a small check netlist
# ============================================================================

foreach lef $::env(SMALL_LEFS) {
  read_lef $lef
}
read_verilog $::env(SMALL_VERILOG)
link_design pcc_slice

initialize_floorplan -die_area {0 0 30 30} -core_area {2.16 2.16 27.864 27.81} -site asap7sc7p5t
source $::env(SMALL_TRACKS)
place_pins -hor_layers M4 -ver_layers M5

# Cells start in a column at the core's center and are legalized from there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach inst [$block getInsts] {
  $inst setLocation [expr {int(15 * $dbu)}] [expr {int((6 + $index) * $dbu)}]
  $inst setPlacementStatus PLACED
  incr index
}
detailed_placement
write_def $::env(SMALL_DEF)
