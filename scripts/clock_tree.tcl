# ============================================================================
# clock_tree.tcl : clock arrivals, crossing pairs and tree slews
# ============================================================================

source [file join [file dirname [info script]] load_layout.tcl]
set out [open $::env(CHECK_OUT) w]
puts $out "UNIT [sta::unit_scale_suffix time]"

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Register, latch and SRAM clock pins, with the late arrival of the rising
# edge. A pin that no clock reaches is listed on its own.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts $out "NOCLOCK [llength $clocks] $name"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  puts $out "SINK [get_name [lindex $clocks 0]] $arrival $name"
  dict set sinks $name 1
}

# The sink pin of the register that owns a path's start or end pin
proc register_clock_pin {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return ""
  }
  foreach other [get_pins -of_objects $cell] {
    set name [get_full_name $other]
    if {[dict exists $::sinks $name]} {
      return $name
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Crossing pairs
# ----------------------------------------------------------------------------
# Every register pair with a timed path between the two related clocks,
# several paths an endpoint, so that more than the worst launch is seen.
foreach {from to} $::env(CHECK_CROSS) {
  foreach {launch capture} [list $from $to $to $from] {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min_max \
                -group_path_count 1000000 -endpoint_path_count 8 -unique_paths_to_endpoint]
    set pairs [dict create]
    foreach end $ends {
      set start [register_clock_pin [get_property $end startpoint]]
      set capture_pin [register_clock_pin [get_property $end endpoint]]
      if {$start ne "" && $capture_pin ne ""} {
        dict set pairs "$start $capture_pin" 1
      }
    }
    puts $out "CROSSCOUNT $launch $capture [dict size $pairs]"
    foreach pair [dict keys $pairs] {
      puts $out "CROSS $launch $capture $pair"
    }
  }
}

# ----------------------------------------------------------------------------
# Tree pins
# ----------------------------------------------------------------------------
# Walks each clock from its source through buffers, inverters and clock
# gates to the sinks, and gives the worst slew at every pin on the way. A
# clock net that reaches any other cell ends there.
set seen [dict create]
foreach clock [all_clocks] {
  set front [get_property $clock sources]
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      if {[$driver is_top_level_port]} {
        set net [[$driver term] net]
      } else {
        set net [get_nets -quiet -of_objects $driver]
      }
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set slew [get_property $pin slew_max]
        puts $out "TREEPIN [get_name $clock] [expr {$slew eq "" ? "NA" : $slew}] $name"
        if {[dict exists $sinks $name]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master] && !([regexp {^ICG} $master] && [get_property $pin lib_pin_name] eq "CLK")} {
          continue
        }
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          set output_name [get_full_name $output]
          if {![dict exists $seen $output_name]} {
            dict set seen $output_name 1
            set slew [get_property $output slew_max]
            puts $out "TREEPIN [get_name $clock] [expr {$slew eq "" ? "NA" : $slew}] $output_name"
            lappend next $output
          }
        }
      }
    }
    set front $next
  }
}

puts $out "END"
close $out
