# ============================================================================
# hold_classes.tcl : worst hold path to each hold-cell endpoint
# ============================================================================

source [file join [file dirname [info script]] load_layout.tcl]
set out [open $::env(CHECK_OUT) w]
fconfigure $out -buffering line
puts $out "UNIT [sta::unit_scale_suffix time]"

# ----------------------------------------------------------------------------
# Scan enable at the clock gates
# ----------------------------------------------------------------------------
# The timer passes no rising edge through a clock gate whose SE is held at
# 1, so in shift the registers behind the gates would have no hold check,
# although the layout's own timing checks them. The scan enable's constant
# is moved from its port to the other loads of its buffer tree, as in the
# written shift view, which leaves the gates' SE pins free.
set held [dict create]
set gates 0
set enable [[ord::get_db_block] findBTerm $::env(CHECK_SCAN_ENABLE)]
set nets [expr {$enable eq "NULL" ? {} : [get_nets [[$enable getNet] getName]]}]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set instance [get_cells -of_objects $pin]
    set cell [get_lib_cells -of_objects $instance]
    set outputs [get_pins -of_objects $instance -filter "direction == output"]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      lappend nets {*}[get_nets -of_objects $outputs]
      continue
    }
    set value [sta::pin_sim_logic_value $pin]
    if {1 in [lmap output $outputs {sta::is_clock $output}]} {
      incr gates [expr {$value eq "1"}]
    } elseif {$value in {0 1}} {
      dict lappend held $value $pin
    }
  }
}
if {$gates} {
  unset_case_analysis [get_ports $::env(CHECK_SCAN_ENABLE)]
  dict for {value pins} $held {
    set_case_analysis $value $pins
  }
}
puts $out "GATES $gates [llength [concat {*}[dict values $held]]]"

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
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

set wanted {}
set names [open $::env(CHECK_ENDPOINTS)]
while {[gets $names name] >= 0} {
  if {$name eq ""} {
    continue
  }
  set found [find_pin $name]
  if {[llength $found] != 1} {
    puts $out "MISSING $name"
    continue
  }
  lappend wanted [lindex $found 0]
}
close $names
puts $out "ENDPOINTS [llength $wanted]"

# Clock pin of the register that owns a pin
proc clock_pin_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set cell [get_cells -quiet -of_objects $pin]
  foreach other [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

proc arrivals {pin} {
  if {$pin eq ""} {
    return "NA NA"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return "[expr {$early eq "" ? "NA" : $early}] [expr {$late eq "" ? "NA" : $late}]"
}

proc clock_name {pin} {
  if {$pin eq ""} {
    return "port"
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return "none"
  }
  return [get_name [lindex $clocks 0]]
}

# Slack, capture clock, endpoint and startpoint of one path end. Pin
# timing is read only once every path end of a search is taken apart,
# because reading it can free the paths behind them.
proc path_fields {end} {
  set capture [$end target_clk]
  set capture [expr {$capture eq "NULL" || $capture eq "" ? "none" : [get_name $capture]}]
  return [list [get_property $end slack] $capture [get_property $end endpoint] [get_property $end startpoint]]
}

# One line of path fields, with the launch clock and the clock arrivals of
# both registers
proc path_line {fields} {
  lassign $fields slack capture endpoint start
  set launch_pin [clock_pin_of $start]
  set capture_pin [clock_pin_of $endpoint]
  return "$slack [clock_name $launch_pin] $capture [arrivals $launch_pin] [arrivals $capture_pin]\
          [get_full_name $endpoint] [get_full_name $start]"
}

# ----------------------------------------------------------------------------
# Worst hold path of each endpoint
# ----------------------------------------------------------------------------
# Endpoints without a hold check in this mode are left out of the answer
# and show as untimed.
set ends [find_timing_paths -path_delay min -to $wanted -group_path_count 10000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint]
set found [lmap end $ends {path_fields $end}]
foreach fields $found {
  puts $out "PATH [path_line $fields]"
}

# ----------------------------------------------------------------------------
# Hold cells that drive logic
# ----------------------------------------------------------------------------
# The cone behind such a cell is wider than what it was placed for, so the
# worst hold path through its output names the endpoint that it serves.
set names [open $::env(CHECK_THROUGH)]
while {[gets $names name] >= 0} {
  if {$name eq ""} {
    continue
  }
  set pin [find_pin $name]
  if {[llength $pin] != 1} {
    puts $out "MISSING $name"
    continue
  }
  set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts $out "UNTIMED $name"
    continue
  }
  set fields [path_fields [lindex $ends 0]]
  puts $out "THROUGH $name [path_line $fields]"
}
close $names

puts $out "END"
close $out
