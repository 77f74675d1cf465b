# ============================================================================
# functional_eco.tcl : release 1.1 patch on the routed release 1.0 database
# ============================================================================

source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(ECO1_START_ODB)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/modes.tcl
source $::env(FLOW_SCRIPTS)/reports.tcl

set results $::env(ECO1_RESULTS)
set final   $::env(ECO1_FINAL)
set top     $::env(DESIGN_NAME)
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing of the start database
# ----------------------------------------------------------------------------
time_extracted_wires $results/eco1_start.spef
report_scenes eco1_start
report_clock_trees eco1_start

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
# The edits come from eco_patch.py: the cone cells of the changed registers
# that the database lacks, the new drivers of their D pins, and the cells
# that then drive nothing.
set ::eco_added   {}
set ::eco_removed {}
set ::eco_nets    [dict create]

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  dict set ::eco_nets $name 1
  return $net
}

proc eco_add_cell {name master connections origin} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master for $name ($origin)"
  }
  set inst [odb::dbInst_create $block $cell $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend ::eco_added $inst
}

proc eco_connect {name pin net} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [eco_net $net]
}

proc eco_remove_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::eco_nets [$net getName] 1
    }
  }
  lappend ::eco_removed $name
  odb::dbInst_destroy $inst
}

remove_fillers
global_route -start_incremental
source $::env(ECO1_EDITS)

# Nets left without a pin by the removed cells go too.
set emptied 0
foreach name [dict keys $::eco_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset ::eco_nets $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: [llength $::eco_added] cells added, [llength $::eco_removed] removed, $emptied nets emptied,\
  [dict size $::eco_nets] nets with changed pins"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the cells that it connects to: the
# drivers of its inputs, the loads of its output and the other new cells,
# which settle over a few rounds. The legalizer then moves only the new
# cells, into the free sites nearest to that point.
proc eco_anchor_points {inst} {
  set points {}
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} {
        continue
      }
      if {[lsearch -exact $::eco_added $peer] >= 0} {
        lappend neighbours $peer
      } elseif {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        lappend points [$peer getLocation]
      }
    }
  }
  return [list $points $neighbours]
}

set anchors [dict create]
set where   [dict create]
foreach inst $::eco_added {
  dict set anchors $inst [eco_anchor_points $inst]
  set points [lindex [dict get $anchors $inst] 0]
  if {[llength $points] == 0} {
    set die [$block getDieArea]
    set points [list [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]]
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  dict set where $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

for {set round 0} {$round < 20} {incr round} {
  foreach inst $::eco_added {
    lassign [dict get $anchors $inst] points neighbours
    foreach peer $neighbours {
      lappend points [dict get $where $peer]
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set where $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

foreach inst $::eco_added {
  lassign [dict get $where $inst] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Every cell of the start database stays where it is.
proc eco_lock_start_cells {} {
  set ::eco_locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked $inst
    }
  }
}

proc eco_unlock_start_cells {} {
  foreach inst $::eco_locked {
    $inst setPlacementStatus PLACED
  }
}

eco_lock_start_cells
detailed_placement
eco_unlock_start_cells

set moved 0.0
foreach inst $::eco_added {
  lassign [dict get $where $inst] x y
  lassign [$inst getLocation] lx ly
  set moved [expr {max($moved, abs($lx - $x) + abs($ly - $y))}]
}
puts [format "eco: new cells legalized, largest move from the mean point %.1f um" \
  [expr {$moved / [$block getDbUnitsPerMicron]}]]

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# Only nets whose pins changed lose their wires. The global router updates
# their guides and the detailed router routes them from what is left.
foreach name [dict keys $::eco_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

proc eco_detailed_route {report} {
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -droute_time_limit $::env(DROUTE_TIME_LIMIT) \
    -output_drc $report \
    -or_seed $::env(DROUTE_SEED)
}

eco_detailed_route $::env(ECO1_REPORTS)/eco1_route_drc.rpt
time_extracted_wires $results/eco1_route.spef
report_scenes eco1_route

# ----------------------------------------------------------------------------
# Repair of what the change breaks
# ----------------------------------------------------------------------------
# The start database met every limit in the flow's own timing, so any
# setup, hold or slew miss now lies on the changed logic. The repair adds
# or sizes cells only there, and moves no start cell.
set cells_before [llength [$block getInsts]]
global_route -start_incremental
source $::env(ECO1_REPAIR_TCL)
eco_lock_start_cells
detailed_placement
eco_unlock_start_cells
global_route -end_incremental
puts "eco: repair changed the cell count from $cells_before to [llength [$block getInsts]]"

eco_detailed_route $::env(ECO1_REPORTS)/eco1_repair_drc.rpt

# ----------------------------------------------------------------------------
# Fillers and final database
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -report_file_name $::env(ECO1_REPORTS)/eco1_placement.txt

detailed_route -check_only -output_drc $::env(ECO1_REPORTS)/eco1_final_drc.rpt
set violations [count_markers $::env(ECO1_REPORTS)/eco1_final_drc.rpt]
puts "eco: $violations router violations"

file mkdir $final
write_db  $final/$top.odb
write_def $final/$top.def
write_verilog $final/$top.v

time_extracted_wires $final/$top.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_trees eco1_final
report_scenes eco1_final
report_stage eco1_final

# ----------------------------------------------------------------------------
# Netlist for the equivalence check
# ----------------------------------------------------------------------------
# As for the placed netlist, the scan outputs, which the RTL ties low, are
# left out of a second netlist.
foreach bterm [$block getBTerms] {
  if {[string match "$::env(SCAN_OUT_PORT)\\\[*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $results/eco1_noscan.v

if {$violations > 0} {
  puts "eco: the patched database has $violations router violations"
  exit 1
}
