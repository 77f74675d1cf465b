# ============================================================================
# floorplan.tcl : die, rows, macros, pins and taps
# ============================================================================

source $::env(FLOW_SCRIPTS)/views.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
# The core holds the synthesized cells and the macros at the utilization
# target. The die is a rectangle of DIE_ASPECT, its core CORE_MARGIN inside.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]

# (r h - 2 m) (h - 2 m) = core area, for the die height h
set r $::env(DIE_ASPECT)
set m $::env(CORE_MARGIN)
set b [expr {2.0 * $m * ($r + 1)}]
set c [expr {4.0 * $m * $m - $core_area}]
set die_h [expr {($b + sqrt($b * $b - 4.0 * $r * $c)) / (2.0 * $r)}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_w [expr {[$site getWidth] / double($dbu)}]
set row_h  [expr {[$site getHeight] / double($dbu)}]
set rows   [expr {int(round(($die_h - 2 * $m) / $row_h))}]
set sites  [expr {int(round(($r * $die_h - 2 * $m) / $site_w))}]

# A later grade keeps the frame of the release it replaces, whatever its
# cell area, so that its outline, macros and pins stay where they were.
if {$::env(CORE_ROWS) ne "" || $::env(CORE_SITES) ne ""} {
  set rows  $::env(CORE_ROWS)
  set sites $::env(CORE_SITES)
}

initialize_floorplan -rows $rows -sites $sites -core_space $m -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/macros.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The pin script gets the die, the tracks of the pin layers and the macros.
proc um {value} {
  return [format %.4f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}
proc box_um {box} {
  return "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]"
}

set tracks {}
foreach name $::env(IO_PLACER_V) {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $name]]
  lassign [$grid getGridPatternX 0] origin count step
  lappend tracks "\"$name\": {\"offset\": [um $origin], \"pitch\": [um $step]}"
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros "{\"name\": \"[$inst getName]\", \"box\": [box_um [$inst getBBox]]}"
  }
}
set layout [open $results/2_layout.json w]
puts $layout "{"
puts $layout "  \"die\": [box_um [$block getDieArea]],"
puts $layout "  \"core\": [box_um [$block getCoreArea]],"
puts $layout "  \"tracks\": {[join $tracks {, }]},"
puts $layout "  \"pin_layers\": \[\"[join $::env(IO_PLACER_V) {", "}]\"\],"
puts $layout "  \"pin_min_tracks\": $::env(PIN_MIN_TRACKS),"
puts $layout "  \"corner_avoidance\": $::env(PIN_CORNER_AVOID),"
puts $layout "  \"macros\": \[\n    [join $macros ",\n    "]\n  \]"
puts $layout "}"
close $layout

exec $::env(PYTHON) $::env(FLOW_SCRIPTS)/pins.py --netlist $::env(SYNTH_NETLIST) --top $::env(DESIGN_NAME) \
  --layout $results/2_layout.json --out $results/2_pins.tcl --table $reports/pins.txt >@ stdout
# Pins snap to the edge and their track, which is no news for 1,800 pins.
suppress_message PPL 70
source $results/2_pins.tcl

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------
# The row halo keeps cells off the macros' edges and leaves their M4 pins room.
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_um2 [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set report [open $reports/floorplan.txt w]
puts $report [format "%-22s %10.1f um2" "synthesized cells" $cell_area]
puts $report [format "%-22s %10.1f um2" "macros" $macro_area]
puts $report [format "%-22s %10.3f x %.3f um" "die" [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]]]
puts $report [format "%-22s %10.3f x %.3f um" "core" [um [$core dx]] [um [$core dy]]]
puts $report [format "%-22s %10.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]]
close $report
puts [exec cat $reports/floorplan.txt]

write_db  $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
