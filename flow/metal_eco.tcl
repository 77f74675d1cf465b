# ============================================================================
# metal_eco.tcl : spare-cell pin moves on a routed database
# ============================================================================

read_db $::env(METAL_ECO_START_ODB)

set results $::env(METAL_ECO_RESULTS)
set reports $::env(METAL_ECO_REPORTS)
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
# A row moves one pin from the net that it is on to another net; "-" is an
# unconnected pin. A row whose pin is not on its "from" net stops the stage,
# since the mapping was made from another netlist.
set moves {}
set ties  {}
set file [open $::env(METAL_ECO_MAPPING)]
while {[gets $file line] >= 0} {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} {
    continue
  }
  if {[lindex $line 0] eq "tie"} {
    lappend ties [lindex $line 1]
  } elseif {[llength $line] == 5} {
    lappend moves $line
  } else {
    error "metal eco: unreadable mapping line: $line"
  }
}
close $file
puts "metal eco: [llength $moves] pin moves, [llength $ties] tie nets"

set start_cells [llength [$block getInsts]]
set start_nets  [llength [$block getNets]]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal eco: no net $name"
  }
  return $net
}

# ----------------------------------------------------------------------------
# Touched nets and dont_touch
# ----------------------------------------------------------------------------
# The spares, their tie cells and tie nets carry dont_touch, under which the
# database refuses to connect or disconnect their pins. It is cleared on
# the instances and nets that the mapping names and set again afterwards.
set touched [dict create]
foreach tie $ties {
  dict set touched $tie 1
}
set kept_insts {}
set kept_nets  {}
foreach move $moves {
  lassign $move change name pin from to
  set inst [find_inst $name]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept_insts $inst
  }
  foreach net_name [list $from $to] {
    if {$net_name eq "-"} {
      continue
    }
    dict set touched $net_name 1
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend kept_nets $net
    }
  }
}
foreach tie $ties {
  set net [find_net $tie]
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept_nets $net
  }
}
set kept_insts [lsort -unique $kept_insts]
set kept_nets  [lsort -unique $kept_nets]

# ----------------------------------------------------------------------------
# Pin moves
# ----------------------------------------------------------------------------
# A net is created only as a spare output's, and its name must be new.
set created {}
foreach move $moves {
  lassign $move change name pin from to
  set inst  [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: $name has no pin $pin"
  }
  set net [$iterm getNet]
  set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$now ne $from} {
    error "metal eco: $name/$pin is on $now, the mapping says $from"
  }

  set target [$block findNet $to]
  if {$target eq "NULL"} {
    if {$from ne "-" || ![string match "spare_*" $name]} {
      error "metal eco: $to is no net of the start database, and $name/$pin is no spare output"
    }
    set target [odb::dbNet_create $block $to]
    lappend created $to
  }
  if {$net ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $target
  puts [format "metal eco: %-6s %-24s %-3s %-24s -> %s" $change $name $pin $from $to]
}

foreach inst $kept_insts {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
puts "metal eco: dont_touch set again on [llength $kept_insts] instances and [llength $kept_nets] nets"

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------
foreach name [dict keys $touched] {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set out [open $reports/metal_eco_touched.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $out $name
}
close $out
puts "metal eco: [dict size $touched] touched nets, [llength $created] of them new"

if {[llength [$block getInsts]] != $start_cells} {
  error "metal eco: the cell count changed from $start_cells to [llength [$block getInsts]]"
}
puts "metal eco: $start_cells cells, nets $start_nets -> [llength [$block getNets]]"

write_db  $results/eco3_1_edit.odb
write_def $results/eco3_1_edit.def
