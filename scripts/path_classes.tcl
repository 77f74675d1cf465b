# ============================================================================
# path_classes.tcl : worst setup path to each endpoint below a slack
# ============================================================================

source [file join [file dirname [info script]] load_layout.tcl]
set out [open $::env(CHECK_OUT) w]
fconfigure $out -buffering line
puts $out "UNIT [sta::unit_scale_suffix time]"

proc name_of {object} {
  if {[catch {get_full_name $object} name]} {
    return [get_name $object]
  }
  return $name
}

# Instance of a pin, or "-" for a port
proc owner {pin} {
  if {[string first / [name_of $pin]] < 0} {
    return -
  }
  return [name_of [get_cells -of_objects $pin]]
}

set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
            -slack_max $::env(CHECK_SLACK_MAX) -sort_by_slack]
puts $out "ENDS [llength $ends]"

foreach end $ends {
  set slack [get_property $end slack]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  set launch [expr {$launch eq "" ? "-" : [get_name $launch]}]
  set capture [expr {$capture eq "" ? "-" : [get_name $capture]}]

  # Data path only: the pins from the startpoint on, the clock path before
  # it left out
  set pins [lreverse [[$end path] pins]]
  set first [lsearch -exact [lmap pin $pins {name_of $pin}] [name_of $start_pin]]
  if {$first < 0} {
    error "path_classes: startpoint [name_of $start_pin] not on its own path"
  }
  set start_cell [owner $start_pin]
  set end_cell [owner $end_pin]
  set cells {}
  set macros {}
  foreach pin [lrange $pins $first end] {
    set cell [owner $pin]
    if {$cell eq "-"} {
      continue
    }
    set master [get_property [get_cells $cell] ref_name]
    if {[string match fakeram* $master]} {
      lappend macros $cell
    }
    if {$cell ne $start_cell && $cell ne $end_cell && $cell ni $cells} {
      lappend cells $cell
    }
  }
  set macros [lsort -unique $macros]
  puts $out [format "PATH %.3f %s %s %d %s %s %s" $slack $launch $capture [llength $cells] \
               [expr {[llength $macros] ? [join $macros ,] : "-"}] [name_of $start_pin] [name_of $end_pin]]
}
puts $out END
close $out
