# ============================================================================
# functional_eco.tcl : functional patch on a routed database
# ============================================================================

# Release 1.1's stage is eco1. A later release gives its own name in
# ECO_STAGE, and its settings under that name (ECO2_START_ODB and so on).
set stage eco1
if {[info exists ::env(ECO_STAGE)] && $::env(ECO_STAGE) ne ""} {
  set stage $::env(ECO_STAGE)
}
set setting [string toupper $stage]
set save_steps [expr {[info exists ::env(${setting}_SAVE_STEPS)] && $::env(${setting}_SAVE_STEPS) ne ""}]

source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(${setting}_START_ODB)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/modes.tcl
source $::env(FLOW_SCRIPTS)/reports.tcl

set results $::env(${setting}_RESULTS)
set final   $::env(${setting}_FINAL)
set reports $::env(${setting}_REPORTS)
set top     $::env(DESIGN_NAME)
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing of the start database
# ----------------------------------------------------------------------------
time_extracted_wires $results/${stage}_start.spef
report_scenes ${stage}_start
report_clock_trees ${stage}_start

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
# The edits come from eco_patch.py: the cone cells of the changed registers
# that the database lacks, the new drivers of their D pins, and the cells
# that then drive nothing.
set ::eco_added     {}
set ::eco_removed   {}
set ::eco_registers {}
set ::eco_nets      [dict create]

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

# An added register is the layout's scan flop, which stores QN as the
# synthesized flop does. Its clock, scan enable and scan input are joined
# once it is placed.
proc eco_add_register {name master connections clock} {
  set block [ord::get_db_block]
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_FLOP)] $name]
  foreach {pin net} $connections {
    set iterm [$flop findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $::env(SCAN_FLOP) has no pin $pin for $name ($master)"
    }
    $iterm connect [eco_net $net]
  }
  lappend ::eco_added $flop
  lappend ::eco_registers [list $flop $clock]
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
source $::env(${setting}_EDITS)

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
# Clock and scan of the added registers
# ----------------------------------------------------------------------------
# Follows a clock net back through buffers and inverters to its port. A
# clock gate on the way makes the net gated, and it is not taken.
proc eco_clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] getFirstInput] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc eco_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The chain's last flop, and the pin where the path to the scan output is
# cut for a flop added after it. The cut moves back from the port past
# buffers and inverters whose output leads to the port alone. Repair often
# shares the first of them with the flop's functional loads, which must
# keep their driver.
proc eco_chain_tail {chain} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  set net [$bterm getNet]
  set load $bterm
  set alone 1
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "eco: scan chain $chain is open at net [$net getName]"
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return [list $inst $load]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      error "eco: [$inst getName] drives scan output $chain"
    }
    set sinks [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$alone && $sinks == 1} {
      set load [$inst getFirstInput]
    } else {
      set alone 0
    }
    set net [[$inst getFirstInput] getNet]
  }
  error "eco: scan output $chain has no flop within 64 cells"
}

# Flops between a chain's scan output and its scan input, through
# buffers, inverters and lockup latches
proc eco_chain_length {chain} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set net [[$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"] getNet]
  set flops 0
  while {[$scan_in getNet] ne $net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "eco: scan chain $chain is open at net [$net getName]"
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif {[$inst findITerm D] ne "NULL"} {
      set net [[$inst findITerm D] getNet]
    } else {
      set net [[$inst getFirstInput] getNet]
    }
  }
  return $flops
}

if {[llength $::eco_registers] > 0} {
  source $::env(FLOW_SCRIPTS)/clocks.tcl
  source $::env(FLOW_SCRIPTS)/scan.tcl

  # Leaf nets: clock nets of scan flops, driven by a buffer, that reach
  # their port through buffers alone
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SCAN_FLOP) || [lsearch -exact $::eco_added $inst] >= 0} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict set leaves [$net getName] [list $net [$driver getInst] [eco_clock_port $net]]
  }

  set lengths {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lappend lengths [eco_chain_length $chain]
  }

  foreach entry $::eco_registers {
    lassign $entry flop clock

    # Nearest leaf of the register's clock
    set best ""
    foreach name [dict keys $leaves] {
      lassign [dict get $leaves $name] net buffer port
      if {$port ne $clock} {
        continue
      }
      set distance [eco_distance $flop $buffer]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net $buffer]
      }
    }
    if {$best eq ""} {
      error "eco: no ungated leaf net of $clock for [$flop getName]"
    }
    lassign $best distance leaf buffer
    [$flop findITerm CLK] connect $leaf
    dict set ::eco_nets [$leaf getName] 1
    puts [format "eco: %s clocked by leaf net %s, %.1f um from its buffer %s, which had %d sinks" \
      [$flop getName] [$leaf getName] $distance [$buffer getName] [expr {[llength [$leaf getITerms]] - 2}]]

    # Tail of the nearest chain that ends on the same clock. Its scan
    # output moves to the added flop, so no lockup latch is needed.
    set best ""
    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
      lassign [eco_chain_tail $chain] tail load
      if {[scan_net_source [[$tail findITerm CLK] getNet]] ne [list port $clock]} {
        continue
      }
      set distance [eco_distance $flop $tail]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $tail $load]
      }
    }
    if {$best eq ""} {
      error "eco: no scan chain ends on $clock"
    }
    lassign $best distance chain tail load
    set tail_net [[$tail findITerm QN] getNet]
    set flop_net [[$flop findITerm QN] getNet]
    $load disconnect
    $load connect $flop_net
    [$flop findITerm SI] connect $tail_net
    [$flop findITerm SE] connect [[$tail findITerm SE] getNet]
    foreach net [list $tail_net $flop_net [[$tail findITerm SE] getNet]] {
      dict set ::eco_nets [$net getName] 1
    }
    set length [expr {[lindex $lengths $chain] + 1}]
    lset lengths $chain $length
    puts [format "eco: %s stitched after %s, the tail of chain %d, %.1f um away; chain %d has %d flops" \
      [$flop getName] [$tail getName] $chain $distance $chain $length]
  }

  set report [open $reports/${stage}_scan_chains.txt w]
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set length [eco_chain_length $chain]
    if {$length != [lindex $lengths $chain]} {
      error "eco: chain $chain has $length flops after stitching, not [lindex $lengths $chain]"
    }
    puts $report "chain $chain length $length"
  }
  close $report
}

if {$save_steps} {
  write_db $results/${stage}_edits.odb
}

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

eco_detailed_route $reports/${stage}_route_drc.rpt
if {$save_steps} {
  write_db $results/${stage}_route.odb
}
time_extracted_wires $results/${stage}_route.spef
report_scenes ${stage}_route

# ----------------------------------------------------------------------------
# Repair of what the change breaks
# ----------------------------------------------------------------------------
# The start database met every limit in the flow's own timing, so any
# setup, hold or slew miss now lies on the changed logic. The repair adds
# or sizes cells only there, and moves no start cell.
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# Start cells keep their size where the stage asks for it: a wider cell
# leaves its site to the legalizer, and the start placement is frozen.
# The repair then buffers the new loads or sizes the new cells.
set keep_sizes [expr {[info exists ::env(${setting}_KEEP_START_SIZES)] && $::env(${setting}_KEEP_START_SIZES) ne ""}]
set kept {}
if {$keep_sizes} {
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::eco_added $inst] < 0 && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
}
source $::env(${setting}_REPAIR_TCL)
foreach inst $kept {
  $inst setDoNotTouch 0
}

eco_lock_start_cells
detailed_placement
eco_unlock_start_cells
global_route -end_incremental
puts "eco: repair changed the cell count from $cells_before to [llength [$block getInsts]]"

eco_detailed_route $reports/${stage}_repair_drc.rpt
if {$save_steps} {
  write_db $results/${stage}_repair.odb
}

# ----------------------------------------------------------------------------
# Fillers and final database
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -report_file_name $reports/${stage}_placement.txt

detailed_route -check_only -output_drc $reports/${stage}_final_drc.rpt
set violations [count_markers $reports/${stage}_final_drc.rpt]
puts "eco: $violations router violations"

file mkdir $final
write_db  $final/$top.odb
write_def $final/$top.def
write_verilog $final/$top.v

time_extracted_wires $final/$top.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_trees ${stage}_final
report_scenes ${stage}_final
report_stage ${stage}_final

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
write_verilog $results/${stage}_noscan.v

if {$violations > 0} {
  puts "eco: the patched database has $violations router violations"
  exit 1
}
