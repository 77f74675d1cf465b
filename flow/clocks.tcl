# ============================================================================
# clocks.tcl : SRAM clock pins on the register trees
# ============================================================================

# Takes each macro's clock pin off its net and returns {iterm net} pairs.
proc detach_macro_clocks {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $::env(MACRO_CLOCK_PIN)]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clocks: [$inst getName] has no clock net"
    }
    lappend pins [list $iterm $net]
    $iterm disconnect
  }
  return $pins
}

# Leaf nets of a tree: nets reached from the root through buffers alone
# that drive register clock pins. Gated branches are left out, because the
# SRAMs run on the free clock.
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr registers
      } elseif {[string match BUF* [$master getName]]} {
        set out [[$iterm getInst] getFirstOutput]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Each macro clock pin gets a leaf buffer of its own, beside the nearest leaf
# buffer and on the net that feeds it. The pin then sees the same number of
# stages as the registers around it, with no deliberate offset. The buffer
# is larger than a register leaf's, since the pin weighs as much as a
# cluster of flops and may lie further off.
proc attach_macro_clocks {pins} {
  set block [ord::get_db_block]
  set report [open $::env(REPORTS_DIR)/sram_clocks.txt w]
  foreach pair $pins {
    lassign $pair iterm root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [tree_leaves $root] {
      set driver [net_driver $leaf]
      if {$driver eq "" || [$driver getInst] eq "NULL" || ![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    set inst [$iterm getInst]
    if {$best eq ""} {
      error "clocks: no leaf of [$root getName] for [$inst getName]"
    }
    set leaf_buffer [$best getInst]
    set feed [[$leaf_buffer getFirstInput] getNet]
    set name "[$inst getName]_clock"
    set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    set dbu [$block getDbUnitsPerMicron]
    lassign [$leaf_buffer getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer getFirstInput] connect $feed
    [$buffer getFirstOutput] connect $net
    $iterm connect $net
    puts $report [format "%-40s %-12s from leaf %-30s %8.1f um away" [$inst getName] \
      [[$buffer getMaster] getName] [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
  }
  close $report
  global_connect
}

# Pads a tree that ends well short of the common insertion delay with
# buffers at its root, so that all trees line up in shift mode. Returns the
# number of buffers added.
proc pad_clock_root {clock scene target} {
  set latency [mean_clock_arrival $clock $scene]
  set added 0
  set port [get_ports $clock]
  set step 0.0
  while {$latency + $step / 2 < $target && $added < 16} {
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    set name "${clock}_pad_$added"
    insert_buffer -net [$net getName] -buffer_cell $::env(CLOCK_PAD_BUFFER) -buffer_name $name -net_name ${name}_net
    incr added
    estimate_parasitics -placement
    set before $latency
    set latency [mean_clock_arrival $clock $scene]
    set step [expr {$latency - $before}]
    if {$step <= 0} {
      break
    }
  }
  puts [format "clocks: %s padded with %d buffers to %.1f ps" $clock $added $latency]
  return $added
}
