# ============================================================================
# spares.tcl : islands of spare cells
# ============================================================================

proc spare_um {dbu value} {
  return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Standard-cell area
# ----------------------------------------------------------------------------
# Row segments by row line: y (dbu) -> list of {x0 x1}, and each line's
# height and orientation. Rows are cut around macros and halos, so a line
# may hold several segments.
proc spare_rows {} {
  set block [ord::get_db_block]
  set lines {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    dict lappend lines $y [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient] \
                              [[$row getSite] getWidth]]
  }
  return $lines
}

# Is (x, y) inside a row segment?
proc spare_in_area {lines ys x y} {
  foreach line_y $ys {
    foreach seg [dict get $lines $line_y] {
      lassign $seg x0 x1 y1
      if {$y >= $line_y && $y < $y1 && $x >= $x0 && $x <= $x1} {
        return 1
      }
    }
  }
  return 0
}

# Nearest point of the area from (x, y) along one direction, or {} if none
# lies within limit.
proc spare_project {lines ys x y dx dy step limit} {
  for {set d $step} {$d <= $limit} {incr d $step} {
    set px [expr {$x + $dx * $d}]
    set py [expr {$y + $dy * $d}]
    if {[spare_in_area $lines $ys $px $py]} {
      return [list $px $py]
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Island plan
# ----------------------------------------------------------------------------
proc spare_plan {lines pitch} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set cx0 [$core xMin]; set cy0 [$core yMin]
  set cx1 [$core xMax]; set cy1 [$core yMax]
  set ys [lsort -integer [dict keys $lines]]
  set half [expr {$pitch / 2}]

  # Macros with the row gaps around them
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    }
  }

  # North band: the area above the highest macro top below the core top
  set top_macro $cy0
  foreach m $macros {
    lassign $m x0 y0 x1 y1
    if {$y1 < $cy1 && $y1 > $top_macro} {
      set top_macro $y1
    }
  }
  set band_y0 $cy1
  foreach line_y $ys {
    if {$line_y >= $top_macro && $line_y < $band_y0} {
      set band_y0 $line_y
    }
  }
  set north_y [expr {($band_y0 + $cy1) / 2}]

  # Channels: two macros side by side, nothing between them, the gap
  # narrower than the pitch and their common height taller than it. The
  # strip is the span of the rows between them.
  set channels {}
  foreach a $macros {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $macros {
      lassign $b bx0 by0 bx1 by1
      set gap [expr {$bx0 - $ax1}]
      set sy0 [expr {max($ay0, $by0)}]
      set sy1 [expr {min($ay1, $by1)}]
      if {$gap <= 0 || $gap >= $pitch || $sy1 - $sy0 <= $pitch} {
        continue
      }
      set between 0
      foreach c $macros {
        lassign $c qx0 qy0 qx1 qy1
        if {$qx0 >= $ax1 && $qx1 <= $bx0 && $qy1 > $sy0 && $qy0 < $sy1} {
          set between 1
        }
      }
      if {$between} {
        continue
      }
      # Row span inside the gap, at the strip's middle height
      set mid_y [expr {($sy0 + $sy1) / 2}]
      set rx0 $bx0; set rx1 $ax1
      foreach line_y $ys {
        foreach seg [dict get $lines $line_y] {
          lassign $seg x0 x1 y1
          if {$mid_y >= $line_y && $mid_y < $y1 && $x0 >= $ax1 && $x1 <= $bx0} {
            set rx0 [expr {min($rx0, $x0)}]
            set rx1 [expr {max($rx1, $x1)}]
          }
        }
      }
      if {$rx1 > $rx0} {
        lappend channels [list $rx0 $sy0 $rx1 $sy1 $ax1 $bx0]
      }
    }
  }

  set in_channel {apply {{channels x y} {
    foreach ch $channels {
      lassign $ch rx0 sy0 rx1 sy1 gx0 gx1
      if {$x >= $gx0 && $x <= $gx1 && $y >= $sy0 && $y <= $sy1} {
        return 1
      }
    }
    return 0
  }}}

  # Grid: one row of points on the north band's centre line, columns
  # centred on the core with at most half a pitch at each side
  set width [expr {$cx1 - $cx0}]
  set columns [expr {int(ceil(double($width) / $pitch))}]
  set x_first [expr {$cx0 + ($width - ($columns - 1) * $pitch) / 2}]
  set grid_rows {}
  for {set y $north_y} {$y > $cy0 - $half} {set y [expr {$y - $pitch}]} {
    lappend grid_rows [expr {max($y, $cy0)}]
  }

  set islands {}
  set moved {}
  for {set c 0} {$c < $columns} {incr c} {
    set x [expr {$x_first + $c * $pitch}]
    set r 0
    foreach y $grid_rows {
      set name [format "g%02d_%02d" $c $r]
      incr r
      if {[{*}$in_channel $channels $x $y]} {
        continue
      }
      if {[spare_in_area $lines $ys $x $y]} {
        lappend islands [list $name grid $x $y]
        continue
      }
      set k 0
      foreach dir {{-1 0} {1 0} {0 -1} {0 1}} {
        set p [spare_project $lines $ys $x $y {*}$dir [expr {$half / 20}] $half]
        if {$p ne {} && ![{*}$in_channel $channels {*}$p]} {
          lappend moved [list "${name}[lindex {w e s n} $k]" grid {*}$p]
        }
        incr k
      }
    }
  }

  # Channel columns
  set n 0
  foreach ch $channels {
    lassign $ch rx0 sy0 rx1 sy1
    set x [expr {($rx0 + $rx1) / 2}]
    set k 0
    for {set y [expr {$sy1 - $half}]} {$y > $sy0} {set y [expr {$y - $pitch}]} {
      lappend islands [list [format "c%d_%d" $n $k] channel $x $y]
      incr k
    }
    incr n
  }

  # Moved grid points, unless an island already stands within half a pitch
  foreach m $moved {
    lassign $m name kind x y
    set near 0
    foreach i $islands {
      lassign $i - - ix iy
      if {abs($ix - $x) + abs($iy - $y) < $half} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend islands $m
    }
  }

  # Units: the mean place of their registers
  foreach unit [split $::env(SPARE_UNITS)] {
    if {$unit eq ""} {
      continue
    }
    set sx 0.0; set sy 0.0; set count 0
    foreach inst [$block getInsts] {
      if {[string match "${unit}.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
        set box [$inst getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count == 0} {
      error "spares: no register of unit $unit"
    }
    lappend islands [list [regsub {^u_} $unit ""] unit [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
  }
  return [list $islands $channels $north_y]
}

# ----------------------------------------------------------------------------
# Island cells
# ----------------------------------------------------------------------------
# The mix in two lines of about equal width, widest cells first; each line
# takes one tie cell.
proc spare_lines {} {
  set db [ord::get_db]
  set cells {}
  foreach entry [split $::env(SPARE_MIX)] {
    if {$entry eq ""} {
      continue
    }
    lassign [split $entry :] kind master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    for {set i 1} {$i <= $count} {incr i} {
      lappend cells [list ${kind}_$i $master [$master getWidth]]
    }
  }
  foreach {kind var} {tiehi SPARE_TIEHI tielo SPARE_TIELO} {
    set master [$db findMaster $::env($var)]
    if {$master eq "NULL"} {
      error "spares: no cell $::env($var)"
    }
    set ties($kind) [list ${kind}_1 $master [$master getWidth]]
  }
  set lines {{} {}}
  set widths {0 0}
  foreach cell [lsort -index 2 -integer -decreasing $cells] {
    set i [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset lines $i [concat [lindex $lines $i] [list $cell]]
    lset widths $i [expr {[lindex $widths $i] + [lindex $cell 2]}]
  }
  lset lines 0 [concat [lindex $lines 0] [list $ties(tiehi)]]
  lset lines 1 [concat [lindex $lines 1] [list $ties(tielo)]]
  lset widths 0 [expr {[lindex $widths 0] + [lindex $ties(tiehi) 2]}]
  lset widths 1 [expr {[lindex $widths 1] + [lindex $ties(tielo) 2]}]
  return [list $lines [expr {max([lindex $widths 0], [lindex $widths 1])}]]
}

# Free spans of a row line: its segments less the fixed cells and the
# islands already placed.
proc spare_free {lines line_y taken} {
  set spans {}
  foreach seg [dict get $lines $line_y] {
    lassign $seg x0 x1
    set cuts {}
    if {[dict exists $taken $line_y]} {
      set cuts [lsort -integer -index 0 [dict get $taken $line_y]]
    }
    set start $x0
    foreach cut $cuts {
      lassign $cut a b
      if {$b <= $start || $a >= $x1} {
        continue
      }
      if {$a > $start} {
        lappend spans [list $start $a]
      }
      set start [expr {max($start, $b)}]
    }
    if {$start < $x1} {
      lappend spans [list $start $x1]
    }
  }
  return $spans
}

# Place of an island of width w on two row lines next to (tx, ty): the
# lower-left corner nearest to it, on the site grid, clear of fixed cells.
proc spare_fit {lines ys taken tx ty w site reach} {
  set best {}
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set y0 [lindex $ys $i]
    set y1 [lindex $ys [expr {$i + 1}]]
    set height [expr {[lindex [lindex [dict get $lines $y0] 0] 2] - $y0}]
    if {$y1 != $y0 + $height} {
      continue
    }
    set cy [expr {$y1}]
    if {abs($cy - $ty) > $reach} {
      continue
    }
    foreach a [spare_free $lines $y0 $taken] {
      foreach b [spare_free $lines $y1 $taken] {
        set lo [expr {max([lindex $a 0], [lindex $b 0])}]
        set hi [expr {min([lindex $a 1], [lindex $b 1]) - $w}]
        if {$hi < $lo} {
          continue
        }
        # The site grid of the segment that starts at lo
        set x [expr {min(max($tx - $w / 2, $lo), $hi)}]
        set x [expr {$lo + (($x - $lo) / $site) * $site}]
        set d [expr {abs($x + $w / 2 - $tx) + abs($cy - $ty)}]
        if {$best eq {} || $d < [lindex $best 0]} {
          set best [list $d $x $y0 $y1]
        }
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------
proc spare_islands {report_file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
  set lines [spare_rows]
  set ys    [lsort -integer [dict keys $lines]]
  lassign [spare_plan $lines $pitch] islands channels north_y
  lassign [spare_lines] cell_lines width
  set site [lindex [lindex [dict get $lines [lindex $ys 0]] 0] 4]

  # Fixed cells already in the rows (taps): row line -> spans
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    foreach line_y $ys {
      if {$line_y >= [$box yMin] && $line_y < [$box yMax]} {
        dict lappend taken $line_y [list [$box xMin] [$box xMax]]
      }
    }
  }

  # NAND2 and AOI22 inputs go high, every other input low
  set tiehi_pins {NAND2* AOI22*}
  set out [open $report_file w]
  puts $out "# Spare islands: name kind x_um y_um (lower-left of the island) cells"
  puts $out [format "# pitch %.2f um, north band centre line %.2f um, island %.3f x 0.540 um" \
             [spare_um $dbu $pitch] [spare_um $dbu $north_y] [spare_um $dbu $width]]
  foreach ch $channels {
    lassign $ch rx0 sy0 rx1 sy1
    puts $out [format "# channel %.2f to %.2f um, %.2f to %.2f um high" [spare_um $dbu $rx0] \
               [spare_um $dbu $rx1] [spare_um $dbu $sy0] [spare_um $dbu $sy1]]
  }
  set made 0
  foreach island $islands {
    lassign $island name where tx ty
    set fit [spare_fit $lines $ys $taken $tx $ty $width $site $pitch]
    if {$fit eq {}} {
      error "spares: no place for island $name near [spare_um $dbu $tx] [spare_um $dbu $ty] um"
    }
    lassign $fit d x y0 y1
    set row_y [list $y0 $y1]
    foreach line_y $row_y {
      dict lappend taken $line_y [list $x [expr {$x + $width}]]
    }

    # Cells and their tie nets
    set hi [odb::dbNet_create $block "spare_${name}_hi"]
    set lo [odb::dbNet_create $block "spare_${name}_lo"]
    foreach line $cell_lines line_y $row_y {
      set orient [lindex [lindex [dict get $lines $line_y] 0] 3]
      set cx $x
      foreach cell $line {
        lassign $cell kind master cell_width
        set inst [odb::dbInst_create $block $master "spare_${name}_$kind"]
        $inst setOrient $orient
        $inst setLocation $cx $line_y
        # FIRM is what DEF writes as FIXED
        $inst setPlacementStatus FIRM
        set cx [expr {$cx + $cell_width}]
        incr made
        if {[string match tie* $kind]} {
          foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
              [$inst findITerm [$mterm getName]] connect [expr {[string match tiehi* $kind] ? $hi : $lo}]
            }
          }
          $inst setDoNotTouch 1
          continue
        }
        set net $lo
        foreach pattern $tiehi_pins {
          if {[string match $pattern [$master getName]]} {
            set net $hi
          }
        }
        # The flop's CLK has use CLOCK, and must be tied as well
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $net
          }
        }
        # A dont_touch flop stops the tree builder
        if {![$master isSequential]} {
          $inst setDoNotTouch 1
        }
      }
    }
    $hi setDoNotTouch 1
    $lo setDoNotTouch 1
    puts $out [format "%-10s %-8s %9.3f %9.3f  moved %.2f um" $name $where [spare_um $dbu $x] \
               [spare_um $dbu $y0] [spare_um $dbu $d]]
  }
  puts $out "# [llength $islands] islands, $made cells"
  close $out
  puts "spares: [llength $islands] islands, $made cells"
}
