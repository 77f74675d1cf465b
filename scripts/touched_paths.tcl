# ============================================================================
# touched_paths.tcl : worst slack through named nets
# ============================================================================

source [file join [file dirname [info script]] load_layout.tcl]
set out [open $::env(CHECK_OUT) w]
puts $out "UNIT [sta::unit_scale_suffix time]"

foreach name $::env(CHECK_NETS) {
  set nets [get_nets -quiet $name]
  if {![llength $nets]} {
    puts $out "NONET $name"
    continue
  }
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through $nets -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
                 -sort_by_slack]
    if {![llength $paths]} {
      puts $out "NOPATH $name $check"
      continue
    }
    set worst [lindex $paths 0]
    puts $out "SLACK $name $check [get_property $worst slack] [get_full_name [get_property $worst startpoint]]\
               [get_full_name [get_property $worst endpoint]]"
  }
}

puts $out "END"
close $out
