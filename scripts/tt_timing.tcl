# ============================================================================
# tt_timing.tcl : worst setup and hold slack of one mode
# ============================================================================

source [file join [file dirname [info script]] load_layout.tcl]
set out [open $::env(CHECK_OUT) w]
puts $out "UNIT [sta::unit_scale_suffix time]"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts $out "NOPATH $check"
    continue
  }
  set worst [lindex $ends 0]
  puts $out "WORST $check [get_property $worst slack] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]"
  puts $out "TNS $check [expr {$delay eq "max" ? [total_negative_slack -max] : [total_negative_slack -min]}]"
  puts $out "FAILING $check [sta::endpoint_violation_count $delay]"
}

# ----------------------------------------------------------------------------
# Paths for the log
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

puts $out "END"
close $out
