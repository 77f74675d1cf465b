# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Net helpers
# ----------------------------------------------------------------------------
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Follows a net back through buffers, inverters and clock gates to its port.
proc scan_net_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return [list none ""]
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# SDFHx1 stores QN like DFFHQNx1, so a swap keeps every connection and adds
# SE and SI. The new cell takes the old name, so registers still pair by name.
proc scan_swap {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
  set enable [scan_port_net $::env(SCAN_ENABLE_PORT)]
  set swapped 0

  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFFHQN* $name]} {
      set inst_name [$inst getName]
      set nets {}
      foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
      }
      set flop [odb::dbInst_create $block $master "${inst_name}__scan"]
      odb::dbInst_destroy $inst
      $flop rename $inst_name
      foreach {pin net} $nets {
        if {$net ne "NULL"} {
          [$flop findITerm $pin] connect $net
        }
      }
      [$flop findITerm SE] connect $enable
      incr swapped
    } elseif {[$inst getMaster] ne $master && [[$inst getMaster] isSequential] && ![string match ICG* $name]
              && ![[$inst getMaster] isBlock]} {
      error "scan: [$inst getName] is a $name, which has no scan twin"
    }
  }

  # Every clock gate opens in shift, so the chains see each edge.
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set se [$inst findITerm SE]
      if {[$se getNet] ne $enable} {
        $se disconnect
        $se connect $enable
      }
      incr gates
    }
  }
  puts "scan: $swapped flops swapped to $::env(SCAN_FLOP), $gates clock gates on $::env(SCAN_ENABLE_PORT)"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Each domain is ordered in serpentine bands over the die. Every chain takes
# an even share of the domains listed before the last one in SCAN_DOMAINS,
# in that order, and is filled up to the common length from the last
# domain, whose clock times the scan outputs. A chain that crosses domains
# gets a lockup latch, clocked like the flop before it, at each change.
proc scan_stitch {report_file} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set band   [expr {10.0 * $dbu}]
  set chains $::env(SCAN_CHAINS)
  set async  {}
  foreach port [split $::env(SCAN_ASYNC_INPUTS)] {
    if {$port ne ""} {
      lappend async $port
    }
  }

  # Flops by domain
  set flops {}
  array set domain_of {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SCAN_FLOP)} {
      continue
    }
    # Spare flops have their clock tied low and belong to no chain
    if {[string match "spare_*" [$inst getName]]} {
      continue
    }
    lassign [scan_net_source [[$inst findITerm CLK] getNet]] kind source
    if {$kind ne "port" || [lsearch -exact $::env(SCAN_DOMAINS) $source] < 0} {
      error "scan: no clock port of SCAN_DOMAINS reaches [$inst getName]"
    }
    set domain_of($inst) $source
    lappend flops $inst
  }

  # First stages of synchronizers: D straight from another domain or an
  # asynchronous input. A chain may not end on one, nor on an entry of a
  # FIFO that is read in another domain (SCAN_END_AVOID), since the scan
  # output would then carry that entry out of its domain.
  array set first_stage {}
  array set no_end {}
  foreach inst $flops {
    set first_stage($inst) 0
    set no_end($inst) 0
    foreach pattern $::env(SCAN_END_AVOID) {
      if {[string match $pattern [$inst getName]]} {
        set no_end($inst) 1
      }
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [scan_net_source $net] kind source
    if {$kind eq "port" && [lsearch -exact $async $source] >= 0} {
      set first_stage($inst) 1
    } elseif {$kind eq "inst" && [info exists domain_of($source)] && $domain_of($source) ne $domain_of($inst)} {
      set first_stage($inst) 1
    }
    if {$first_stage($inst)} {
      set no_end($inst) 1
    }
  }

  # Order
  array set order {}
  foreach domain $::env(SCAN_DOMAINS) {
    set keyed {}
    foreach inst $flops {
      if {$domain_of($inst) eq $domain} {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
      }
    }
    set order($domain) {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order($domain) [lindex $item 2]
    }
  }
  set out_domain [lindex $::env(SCAN_DOMAINS) end]
  set lead {}
  foreach domain [lrange $::env(SCAN_DOMAINS) 0 end-1] {
    lappend lead {*}$order($domain)
  }
  set tail $order($out_domain)

  # Cut into chains
  set total [expr {[llength $lead] + [llength $tail]}]
  set lead_total [llength $lead]
  set lists {}
  set lead_start 0
  set tail_start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set lead_length [expr {$lead_total / $chains + ($chain < $lead_total % $chains ? 1 : 0)}]
    set tail_length [expr {$length - $lead_length}]
    if {$tail_length < 1} {
      error "scan: chain $chain gets no $out_domain flop to end on"
    }
    set members [concat \
      [lrange $lead $lead_start [expr {$lead_start + $lead_length - 1}]] \
      [lrange $tail $tail_start [expr {$tail_start + $tail_length - 1}]]]
    incr lead_start $lead_length
    incr tail_start $tail_length

    # A chain that would end on a first stage or a FIFO entry swaps its end
    # with the nearest flop of the same domain that is neither.
    set last [lindex $members end]
    if {$no_end($last)} {
      for {set i [expr {[llength $members] - 2}]} {$i >= 0} {incr i -1} {
        set candidate [lindex $members $i]
        if {!$no_end($candidate) && $domain_of($candidate) eq $domain_of($last)} {
          set members [lreplace $members $i $i $last]
          set members [lreplace $members end end $candidate]
          break
        }
      }
      if {$no_end([lindex $members end])} {
        error "scan: chain $chain can only end on a synchronizer's first stage or a FIFO entry"
      }
    }
    lappend lists $members
  }

  # Connect
  set report [open $report_file w]
  set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP)]
  set lockups 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $lists $chain]
    set previous_net [scan_port_net "$::env(SCAN_IN_PORT)\[$chain\]"]
    set previous ""
    set domains {}
    foreach inst $members {
      if {$previous ne "" && $domain_of($previous) ne $domain_of($inst)} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_[llength $domains]"]
        lassign [$previous getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $previous_net
        set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_[llength $domains]_q"]
        [$latch findITerm Q] connect $previous_net
        incr lockups
      }
      if {[lsearch -exact $domains $domain_of($inst)] < 0} {
        lappend domains $domain_of($inst)
      }
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous_net
      set previous_net [scan_output_net $inst QN]
      set previous $inst
    }

    # The scan output leaves its tie for the last flop's QN.
    set bterm [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
    $bterm connect $previous_net
    puts $report [format "chain %d length %d domains %s first %s last %s" $chain [llength $members] \
      [join $domains ,] [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
  close $report
  set firsts 0
  foreach inst $flops {
    incr firsts $first_stage($inst)
  }
  puts "scan: $total flops in $chains chains, $lockups lockup latches, $firsts synchronizer first stages kept off chain ends"
}
