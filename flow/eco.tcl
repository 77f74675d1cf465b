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

# Lockup latches beside their leaf
# The clock tree stage hangs each lockup latch on the leaf of the flop
# before it without moving it, so a latch that placement put far from that
# leaf gets a long clock wire and a slow edge. With ECO_LOCKUP_TO_LEAF_UM
# set, a latch farther than that from its leaf buffer moves beside it, and
# the wires of its three nets are routed again.
if {$::env(ECO_LOCKUP_TO_LEAF_UM) ne ""} {
  set block [ord::get_db_block]
  set limit [expr {$::env(ECO_LOCKUP_TO_LEAF_UM) * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set leaf ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq ""} {
      error "eco: no leaf buffer drives [$inst getName]"
    }
    lassign [$inst getLocation] x y
    lassign [$leaf getLocation] leaf_x leaf_y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > $limit} {
      $inst setLocation $leaf_x $leaf_y
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts [format "eco: %s moved %.1f um to its leaf buffer %s" [$inst getName] \
        [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double([$block getDbUnitsPerMicron])}] [$leaf getName]]
      incr moved
    }
  }
  puts "eco: $moved lockup latches moved beside their leaf buffers"
}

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
