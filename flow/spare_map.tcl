# ============================================================================
# spare_map.tcl : spare map of a routed database
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(SPARE_MAP_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Spares by name
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(.+)_([a-z0-9]+)_([0-9]+)$} $name - island kind index]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend rows [list $name $island $kind [[$inst getMaster] getName] \
                  [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
                  [$inst getOrient] [$inst getPlacementStatus]]
}
if {[llength $rows] == 0} {
  error "spare map: no spare_ cell in $::env(SPARE_MAP_ODB)"
}

# Map
# The file says which database and script wrote it, since it is generated.
set out [open $::env(SPARE_MAP) w]
puts $out "# Spare map of [file tail $::env(SPARE_MAP_ODB)], written by flow/spare_map.tcl"
puts $out "# place: lower-left corner in um; status FIRM is FIXED in DEF"
puts $out "instance,island,kind,cell,x_um,y_um,orient,status"
foreach row [lsort -index 0 $rows] {
  puts $out [join $row ,]
}
close $out
puts "spare map: [llength $rows] cells in $::env(SPARE_MAP)"
