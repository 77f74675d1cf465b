# ============================================================================
# view_load.tcl : one hand-off view read in a fresh session
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(CHECK_LIBS) $::env(VIEW_LIBS)] {
  read_liberty $lib
}

# The session's netlist is Verilog here, passed where the layout checks
# pass their DEF.
read_verilog $::env(CHECK_DEF)
link_design $::env(VIEW_TOP)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
}

puts "VIEW constraints begin"
read_sdc $::env(CHECK_SDC)
puts "VIEW constraints end"

set out [open $::env(CHECK_OUT) w]
puts $out "UNIT [sta::unit_scale_suffix time]"
puts $out "INSTANCES [llength [get_cells *]]"

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
source $::env(VIEW_GROUPS)

foreach {clock direction ports} $view_groups {
  if {$direction eq "in"} {
    set span [list -from [get_ports $ports] -to [get_clocks $clock]]
  } else {
    set span [list -from [get_clocks $clock] -to [get_ports $ports]]
  }
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths {*}$span -path_delay $delay -group_path_count 1 \
                    -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] \
                     [get_full_name [get_property $path endpoint]]]
      }
    }
    set timed 0
    foreach port [get_ports $ports] {
      set slack [get_property $port slack_$delay]
      if {[string is double -strict $slack] && abs($slack) < 1e30} {
        incr timed
      }
    }
    puts $out "TIMED $clock $direction $check $timed [llength [get_ports $ports]]"
    if {$worst eq ""} {
      puts $out "NOPATH $clock $direction $check"
    } else {
      puts $out "SLACK $clock $direction $check [join $worst { }]"
      puts "VIEW worst $check path, $clock $direction"
      report_checks {*}$span -path_delay $delay -format full_clock_expanded
    }
  }
}

# ----------------------------------------------------------------------------
# Clock arrival at the reference registers
# ----------------------------------------------------------------------------
if {$::env(VIEW_REFERENCES) ne ""} {
  source $::env(VIEW_REFERENCES)
  foreach {clock pin} $view_references {
    set pin [get_pins $pin]
    puts $out "REFERENCE $clock [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
  }
}

puts $out "END"
close $out
