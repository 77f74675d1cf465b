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

# Signal pins of an instance in one direction, with their nets
proc spare_pins {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      lappend found [list [$mterm getName] [$iterm getNet]]
    }
  }
  return $found
}

# Spares by name
# A spare is used when an input is off the tie nets that its own island's
# tie cells drive, or its output is on a net. A tie cell's dont_touch is
# written as its own flag AND that of the tie net that it drives, since the
# stage of a change clears and sets both.
set rows {}
set used_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(.+)_([a-z0-9]+)_([0-9]+)$} $name - island kind index]} {
    continue
  }
  set dont_touch [$inst isDoNotTouch]
  set used 0
  if {[string match tie* $kind]} {
    foreach pin [spare_pins $inst OUTPUT] {
      set net [lindex $pin 1]
      if {$net eq "NULL" || ![$net isDoNotTouch]} {
        set dont_touch 0
      }
    }
  } else {
    foreach pin [spare_pins $inst INPUT] {
      set net [lindex $pin 1]
      set tied 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[[$iterm getMTerm] getIoType] eq "OUTPUT"
              && [regexp {^spare_(.+)_tie(hi|lo)_[0-9]+$} [[$iterm getInst] getName] - tie_island]
              && $tie_island eq $island} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        set used 1
      }
    }
    foreach pin [spare_pins $inst OUTPUT] {
      if {[lindex $pin 1] ne "NULL"} {
        set used 1
      }
    }
  }
  incr used_count $used
  lassign [$inst getLocation] x y
  lappend rows [list $name $island $kind [[$inst getMaster] getName] \
                  [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
                  [$inst getOrient] [$inst getPlacementStatus] $used [expr {$dont_touch ? 1 : 0}]]
}
if {[llength $rows] == 0} {
  error "spare map: no spare_ cell in $::env(SPARE_MAP_ODB)"
}

# Map
# The file says which database and script wrote it, since it is generated.
set out [open $::env(SPARE_MAP) w]
puts $out "# Spare map of [file tail $::env(SPARE_MAP_ODB)], written by flow/spare_map.tcl"
puts $out "# place: lower-left corner in um; status FIRM is FIXED in DEF"
puts $out "# used: 1 when an input is off its island's tie nets or the output is on a net (0 for tie cells)"
puts $out "# dont_touch: the instance's flag; for a tie cell, its flag AND that of its tie net"
puts $out "instance,island,kind,cell,x_um,y_um,orient,status,used,dont_touch"
foreach row [lsort -index 0 $rows] {
  puts $out [join $row ,]
}
close $out
puts "spare map: [llength $rows] cells, $used_count used, in $::env(SPARE_MAP)"
