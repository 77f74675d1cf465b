# ============================================================================
# macros.tcl : SRAM placement by master and instance name
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

set m4       [[ord::get_db_tech] findLayer M4]
set m4_grid  [$block findTrackGrid $m4]
set m4_pitch [expr {[lindex [$m4_grid getGridPatternY 0] 2] / double($dbu)}]
set m4_start [expr {[lindex [$m4_grid getGridPatternY 0] 0] / double($dbu)}]
set site_w   [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# ----------------------------------------------------------------------------
# Lookup and placing
# ----------------------------------------------------------------------------
# Exactly one macro of the master must match, wherever the RTL puts the
# wrapper in the hierarchy.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Places the macro with its lower left corner at x y, then lifts it to the
# next M4 track, so that its pins, all on M4, sit on routing tracks.
proc place_on_tracks {inst x y orient} {
  global dbu site_w m4_pitch m4_start
  set x [expr {round($x / $site_w) * $site_w}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  set pin  [lindex [[$inst getMaster] getMTerms] 0]
  set box  [[$inst findITerm [$pin getName]] getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set steps [expr {ceil(($pin_y - $m4_start) / $m4_pitch - 1e-6)}]
  set lift [expr {$m4_start + $steps * $m4_pitch - $pin_y}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x [expr {$y + $lift}]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Tag ways
# ----------------------------------------------------------------------------
# Two pairs against the south edge in the middle. Each pair faces its own
# channel (R180 has its pins east, MX west) and has read data at the north.
set ways {}
foreach way {0 1 2 3} {
  lappend ways [find_macro fakeram7_2048x39 "*u_tag_way${way}*"]
}
lassign [macro_size [lindex $ways 0]] tag_w tag_h

set channel  $::env(TAG_CHANNEL)
set pair_gap $::env(TAG_PAIR_GAP)
set pair_w   [expr {2 * $tag_w + $channel}]
set group_w  [expr {2 * $pair_w + $pair_gap}]
set group_x  [expr {($core_llx + $core_urx - $group_w) / 2.0}]

if {$core_ury - $core_lly < $tag_h + $::env(NORTH_BAND_MIN)} {
  error "macros: core height [expr {$core_ury - $core_lly}] um leaves no north band over the tag ways"
}

set pair_x [list $group_x [expr {$group_x + $pair_w + $pair_gap}]]
foreach pair {0 1} {
  set x [lindex $pair_x $pair]
  place_on_tracks [lindex $ways [expr {2 * $pair}]] $x $core_lly R180
  place_on_tracks [lindex $ways [expr {2 * $pair + 1}]] [expr {$x + $tag_w + $channel}] $core_lly MX
}
set tag_top [expr {[[[lindex $ways 0] getBBox] yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Fill and writeback buffers
# ----------------------------------------------------------------------------
# One column against the east edge, top in line with the tag ways, fill
# nearest the north, pins west toward the line match and fill engine.
set column [list \
  [find_macro fakeram7_64x256 "*u_fill*"] \
  [find_macro fakeram7_64x256 "*u_wb_hi*"] \
  [find_macro fakeram7_64x256 "*u_wb_lo*"]]
lassign [macro_size [lindex $column 0]] line_w line_h

set x [expr {floor(($core_urx - $line_w) / $site_w) * $site_w}]
set y [expr {$tag_top - $line_h}]
foreach inst $column {
  place_on_tracks $inst $x $y R0
  set y [expr {$y - $line_h - $::env(LINE_SRAM_GAP)}]
}

# ----------------------------------------------------------------------------
# Epoch log
# ----------------------------------------------------------------------------
# South-west corner, mirrored so that its pins face east toward the drain.
set log [find_macro fakeram7_256x32 "*u_log*"]
place_on_tracks $log $core_llx $core_lly MY

foreach inst [concat $ways $column [list $log]] {
  set box [$inst getBBox]
  puts [format "macro %-40s %-6s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
