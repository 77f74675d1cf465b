# ============================================================================
# scan_order.tcl : scan chains re-ordered by clock-tree leaf
# ============================================================================

# ----------------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------------
# Walks a chain back from its scan output and returns its domain segments,
# each a list of flops from scan_in on, and the lockup latches between them.
# Placement repair puts buffers and inverter pairs into some links. These
# are passed, and their names are collected in the array given.
proc scan_chain_segments {chain passed_name} {
  upvar $passed_name passed
  set block   [ord::get_db_block]
  set scan_in "$::env(SCAN_IN_PORT)\[$chain\]"
  set net     [[$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"] getNet]
  set segment {}
  set segments {}
  set lockups {}
  set inverters 0
  set limit [llength [$block getInsts]]

  for {set steps 0} {$steps < $limit} {incr steps} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_in} {
        if {$inverters % 2} {
          error "scan_order: the link from $scan_in in chain $chain inverts"
        }
        return [list [lreverse [linsert $segments end [lreverse $segment]]] [lreverse $lockups]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan_order: chain $chain is open at net [$net getName]"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]

    if {[$inst findITerm SI] ne "NULL" || [string match scan_lockup_* [$inst getName]]} {
      if {$inverters % 2} {
        error "scan_order: the link from [$inst getName] in chain $chain inverts"
      }
      set inverters 0
    }
    if {[$inst findITerm SI] ne "NULL"} {
      lappend segment $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match scan_lockup_* [$inst getName]]} {
      lappend segments [lreverse $segment]
      set segment {}
      lappend lockups $inst
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set passed([$inst getName]) 1
      if {[string match *INV* $master]} {
        incr inverters
      }
      set net [[$inst getFirstInput] getNet]
    } else {
      error "scan_order: [$inst getName] ($master) drives chain $chain"
    }
    if {$net eq "NULL"} {
      error "scan_order: chain $chain is open at [$inst getName]"
    }
  }
  error "scan_order: chain $chain does not reach $scan_in"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Sorts {x y item} triples in serpentine bands of the given height and
# returns the items.
proc scan_serpentine {triples band} {
  set keyed {}
  foreach triple $triples {
    lassign $triple x y item
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  set items {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend items [lindex $entry 2]
  }
  return $items
}

proc scan_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc scan_leaf_changes {flops} {
  set changes 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[scan_leaf [lindex $flops $i]] ne [scan_leaf [lindex $flops [expr {$i - 1}]]]} {
      incr changes
    }
  }
  return $changes
}

# Flops of one leaf net stay together. The leaves follow a serpentine over
# their centroids, and the flops of a leaf a finer one. Both end flops of a
# segment keep their place, which leaves the scan ports, the lockup latches'
# data pins and the end of each chain as they were. Their leaves are taken
# first and last.
proc scan_leaf_order {flops} {
  if {[llength $flops] < 4} {
    return $flops
  }
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set first [lindex $flops 0]
  set last  [lindex $flops end]

  array set members {}
  foreach inst [lrange $flops 1 end-1] {
    lappend members([scan_leaf $inst]) $inst
  }

  set centroids {}
  foreach leaf [array names members] {
    set x 0.0
    set y 0.0
    foreach inst $members($leaf) {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set count [llength $members($leaf)]
    lappend centroids [list [expr {$x / $count}] [expr {$y / $count}] $leaf]
  }
  set leaves [scan_serpentine $centroids [expr {10.0 * $dbu}]]

  foreach {end position} [list $last end $first 0] {
    set index [lsearch -exact $leaves [scan_leaf $end]]
    if {$index >= 0} {
      set leaves [linsert [lreplace $leaves $index $index] $position [scan_leaf $end]]
    }
  }

  set order [list $first]
  foreach leaf $leaves {
    set places {}
    foreach inst $members($leaf) {
      lassign [$inst getLocation] x y
      lappend places [list $x $y $inst]
    }
    lappend order {*}[scan_serpentine $places [expr {2.0 * $dbu}]]
  }
  lappend order $last
  return $order
}

# ----------------------------------------------------------------------------
# Restitch
# ----------------------------------------------------------------------------
proc scan_order {report_file} {
  set block  [ord::get_db_block]
  set report [open $report_file w]
  set links  0
  set before 0
  set after  0
  set moved  0
  array set passed {}

  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lassign [scan_chain_segments $chain passed] segments lockups
    set index 0
    foreach flops $segments {
      set order [scan_leaf_order $flops]
      set changes_before [scan_leaf_changes $flops]
      set changes_after  [scan_leaf_changes $order]
      incr links  [expr {[llength $flops] - 1}]
      incr before $changes_before
      incr after  $changes_after

      set net [[[lindex $order 0] findITerm SI] getNet]
      foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne $net} {
          $si disconnect
          $si connect $net
        }
        set net [[$inst findITerm QN] getNet]
      }

      # Lockup latch on the leaf of the flop before it
      if {$index < [llength $lockups]} {
        set latch [[lindex $lockups $index] findITerm CLK]
        set clock [[[lindex $order end] findITerm CLK] getNet]
        set old [$latch getNet]
        if {$old ne $clock} {
          $latch disconnect
          $latch connect $clock
          set driver [net_driver $old]
          if {$driver ne ""} {
            set passed([[$driver getInst] getName]) 1
          }
          incr moved
        }
      }
      puts $report [format "chain %d segment %d flops %5d leaves %4d changes %5d before %5d after" \
        $chain $index [llength $flops] [llength [lsort -unique [lmap inst $flops {scan_leaf $inst}]]] \
        $changes_before $changes_after]
      incr index
    }
  }

  # Cells left without a load
  # A leaf buffer whose only sink was a lockup latch goes too.
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach name [array names passed] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set net [[$inst getFirstOutput] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set changed 1
      }
    }
  }
  close $report
  puts "scan_order: $links flop links, $before change leaf net before and $after after,\
    $moved lockup latches moved to their flop's leaf, $removed cells without a load removed"
}
