# ============================================================================
# eco_repair.tcl : laypnr repair of the functional ECO's paths
# ============================================================================

# No start cell may move or change size, and the clock tree stays: cell
# moves, the last-gasp steps and resizing are all turned off.
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin 0 -skip_last_gasp -skip_cell_moves -skip_placing_again \
  -skip_size_down -skip_gate_cloning -skip_pin_swap

unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 0 -hold_missed_only -skip_cell_moves -skip_placing_again \
  -skip_size_down
