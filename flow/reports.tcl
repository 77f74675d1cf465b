# ============================================================================
# reports.tcl : timing, area and constraint reports of a stage
# ============================================================================

# Slack is in ps, the unit of the libraries. TNS counts each failing
# endpoint once, in the path group of its capturing clock.
proc report_stage {stage} {
  set reports $::env(REPORTS_DIR)

  # Worst and total slack by clock. Shift paths (from and to the scan ports,
  # and into scan inputs) are counted apart, as they only matter in shift.
  set scan_ports "^($::env(SCAN_IN_PORT)|$::env(SCAN_OUT_PORT))\\\["
  set table [open $reports/${stage}_slack.txt w]
  puts $table [format "%-12s %10s %12s %8s %10s %12s %8s" clock wns_ps tns_ps failing \
    logic_wns logic_tns failing]
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  foreach clock [lsort $clocks] {
    set all   [dict create worst {} total 0.0 failing 0]
    set logic [dict create worst {} total 0.0 failing 0]
    foreach end [find_timing_paths -path_group $clock -path_delay max -group_path_count 1000000 \
                   -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $end slack]
      set from [get_full_name [get_property $end startpoint]]
      set to   [get_full_name [get_property $end endpoint]]
      set kinds [list all]
      if {![regexp $scan_ports $from] && ![regexp $scan_ports $to] && ![string match */SI $to]} {
        lappend kinds logic
      }
      foreach kind $kinds {
        upvar 0 $kind sums
        if {[dict get $sums worst] eq ""} {
          dict set sums worst $slack
        }
        if {$slack < 0} {
          dict set sums total [expr {[dict get $sums total] + $slack}]
          dict incr sums failing
        }
      }
    }
    set line [format "%-12s" $clock]
    foreach sums [list $all $logic] {
      if {[dict get $sums worst] eq ""} {
        append line [format " %10s %12s %8s" none - -]
      } else {
        append line [format " %10.1f %12.1f %8d" [dict get $sums worst] [dict get $sums total] [dict get $sums failing]]
      }
    }
    puts $table $line
  }
  close $table
  puts [exec cat $reports/${stage}_slack.txt]

  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} \
    > $reports/${stage}_paths.txt
  check_setup -verbose > $reports/${stage}_setup_check.txt
  report_design_area > $reports/${stage}_area.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.txt

  # Cells by kind
  set counts [dict create cells 0 area 0.0 macros 0 taps 0 fillers 0 flops 0 lockups 0 slvt 0 buffers 0 \
                clock_cells 0 hold_cells 0 hold_area 0.0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
      dict incr counts fillers
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[string match hold* [$inst getName]]} {
      dict incr counts hold_cells
      dict set counts hold_area [expr {[dict get $counts hold_area] + $area}]
    }
    if {[$inst isCore] && [regexp {^(clkbuf|clkload|cts|clock)} [$inst getName]]} {
      dict incr counts clock_cells
    }
    if {[string match SDFH* $name]} { dict incr counts flops }
    if {[string match DLL* $name]} { dict incr counts lockups }
    if {[string match *_SL $name]} { dict incr counts slvt }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  }
  set out [open $reports/${stage}_cells.txt w]
  dict for {key value} $counts {
    puts $out [format "%-12s %12s" $key [expr {[string match *area $key] ? [format %.1f $value] : $value}]]
  }
  close $out
  puts [exec cat $reports/${stage}_cells.txt]
}

# Worst and total slack of each clock, at setup and hold, in every scene
proc report_scenes {stage} {
  set reports $::env(REPORTS_DIR)
  set table [open $reports/${stage}_scenes.txt w]
  puts $table [format "%-12s %-10s %10s %12s %8s %10s %12s %8s" scene clock setup_wns setup_tns failing \
    hold_wns hold_tns failing]
  set groups {}
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  foreach mode $::env(MODES) {
    foreach corner $::env(CORNERS) {
      set scene ${mode}_$corner
      foreach clock [lsort -unique $groups] {
        set line [format "%-12s %-10s" $scene $clock]
        foreach side {max min} {
          set worst {}
          set total 0.0
          set failing 0
          foreach end [find_timing_paths -scenes $scene -path_group $clock -path_delay $side \
                         -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
            set slack [get_property $end slack]
            if {$worst eq ""} {
              set worst $slack
            }
            if {$slack < 0} {
              set total [expr {$total + $slack}]
              incr failing
            }
          }
          if {$worst eq ""} {
            append line [format " %10s %12s %8s" none - -]
          } else {
            append line [format " %10.1f %12.1f %8d" $worst $total $failing]
          }
        }
        puts $table $line
      }
    }
  }
  close $table
  puts [exec cat $reports/${stage}_scenes.txt]

  foreach side {max min} {
    report_checks -path_delay $side -group_path_count 5 -fields {slew capacitance fanout} \
      > $reports/${stage}_paths_$side.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.txt
}

# Clock latency and skew in every scene
proc report_clock_trees {stage} {
  set reports $::env(REPORTS_DIR)
  set out [open $reports/${stage}_clocks.txt w]
  foreach mode $::env(MODES) {
    foreach corner $::env(CORNERS) {
      set scene ${mode}_$corner
      puts $out "scene $scene"
      with_output_to_variable latency {report_clock_latency -scenes $scene -digits 1}
      with_output_to_variable skew {report_clock_skew -scenes $scene -digits 1}
      puts $out $latency
      puts $out $skew
    }
  }
  close $out
}

# Markers in a report of the router's or the global router's checks
proc count_markers {file} {
  set count 0
  if {[file exists $file]} {
    set report [open $file]
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $report
  }
  return $count
}

# Congestion markers whose usage exceeds the physical tracks of the edge.
# A marker within them has only run into the adjustment that global
# routing reserves for the detailed router, which can still use those
# tracks. A marker without both figures counts as overflow.
proc count_overflow {file} {
  set count 0
  if {[file exists $file]} {
    set report [open $file]
    set open_marker 0
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count $open_marker
        set open_marker 1
      } elseif {$open_marker && [regexp {capacity:(\d+) usage:(\d+)} $line - capacity usage]} {
        incr count [expr {$usage > $capacity}]
        set open_marker 0
      }
    }
    incr count $open_marker
    close $report
  }
  return $count
}
