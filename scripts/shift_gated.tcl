# ============================================================================
# shift_gated.tcl : worst path to each shift link behind the gates
# ============================================================================

source [file join [file dirname [info script]] load_layout.tcl]
set out [open $::env(CHECK_OUT) w]
fconfigure $out -buffering line
puts $out "UNIT [sta::unit_scale_suffix time]"

# Names come from the netlist. Brackets in an instance name are escaped to
# keep them from being read as patterns, while those of a bus pin select
# its bit.
proc find_pin {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return [get_ports -quiet $name]
  }
  set instance [string map {[ \\[ ] \\] * \\* ? \\?} [string range $name 0 [expr {$slash - 1}]]]
  return [get_pins -quiet "$instance/[string range $name [expr {$slash + 1}] end]"]
}

proc read_names {path} {
  set names {}
  set file [open $path]
  while {[gets $file name] >= 0} {
    if {$name ne ""} {
      lappend names $name
    }
  }
  close $file
  return $names
}

# ----------------------------------------------------------------------------
# Clock edges at the registers behind the gates
# ----------------------------------------------------------------------------
# A register counts as clocked when a rising edge of some clock arrives at
# its clock pin. Behind a gate whose SE the mode holds at 1 the timer
# passes the falling edge alone, and the rising arrival reads -INF.
foreach name [read_names $::env(CHECK_REGISTERS)] {
  set pin [find_pin $name/CLK]
  if {[llength $pin] != 1} {
    puts $out "MISSING $name/CLK"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  puts $out "CLOCKED $name [regexp {^-?[0-9.]+([eE][-+]?[0-9]+)?$} $arrival]"
}

# ----------------------------------------------------------------------------
# Worst path to each link's endpoint
# ----------------------------------------------------------------------------
# Endpoints that the mode does not check are left out of the answer and
# show as untimed.
set wanted {}
foreach name [read_names $::env(CHECK_ENDPOINTS)] {
  set found [find_pin $name]
  if {[llength $found] != 1} {
    puts $out "MISSING $name"
    continue
  }
  lappend wanted [lindex $found 0]
}
puts $out "ENDPOINTS [llength $wanted]"

set ends [find_timing_paths -path_delay $::env(CHECK_DELAY) -to $wanted -group_path_count 10000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
set found {}
foreach end $ends {
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  lappend found [list [get_property $end slack] [expr {$launch eq "" ? "-" : [get_name $launch]}] \
                   [expr {$capture eq "" ? "-" : [get_name $capture]}] \
                   [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
}
foreach fields $found {
  puts $out "PATH [join $fields]"
}

puts $out "END"
close $out
