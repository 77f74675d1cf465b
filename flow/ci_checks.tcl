# ============================================================================
# ci_checks.tcl : constraint, macro and supply checks of the placed design
# ============================================================================

source $::env(FLOW_SCRIPTS)/views.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set failures {}
set report [open $::env(REPORTS_DIR)/ci_checks.txt w]
proc fail {text} {
  global failures report
  lappend failures $text
  puts $report "FAIL $text"
  puts "FAIL $text"
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Each query of the constraints is watched: one that finds nothing, or finds
# fewer objects than it names plainly, is a miss. Queries with -quiet are
# meant to come back empty and are left alone.
set query_misses {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query ::sdc_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::sdc_QUERY {*}$args]
    if {"-quiet" in $args} {
      return $found
    }
    set flags {}
    set names {}
    set valued 0
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        set valued 1
        incr i
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend names {*}$word
      }
    }
    set plain [lsearch -all -inline -not -regexp $names {[*?]}]
    if {[llength $found] == 0} {
      lappend ::query_misses "QUERY $args"
    } elseif {!$valued && [llength $found] < [llength $plain]} {
      foreach name $plain {
        if {[llength [::sdc_QUERY -quiet {*}$flags $name]] == 0} {
          lappend ::query_misses "QUERY $name"
        }
      }
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query {}
  rename ::sdc_$query ::$query
}
foreach miss $query_misses {
  fail "constraint matches nothing: [string range $miss 0 200]"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
if {![check_setup -unconstrained_endpoints -verbose]} {
  fail "unconstrained endpoints, listed above"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {[catch {check_placement -report_file_name $::env(REPORTS_DIR)/ci_placement.txt} message]} {
  fail "placement is not legal: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  fail "$open_pins supply pins of cells are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net is not connected: $message"
  }
}

close $report
if {[llength $failures] > 0} {
  puts "ci checks: [llength $failures] failures"
  exit 1
}
puts "ci checks: pass"
