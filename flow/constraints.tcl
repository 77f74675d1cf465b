# ============================================================================
# constraints.tcl : constraints of both modes as timed on the layout
# ============================================================================

source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(FINAL_DIR)/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/modes.tcl
read_spef $::env(FINAL_DIR)/$::env(DESIGN_NAME).spef
read_mode_constraints

# ----------------------------------------------------------------------------
# Scan enable loads
# ----------------------------------------------------------------------------
# Pins behind the scan enable's buffer tree that the mode holds constant,
# as {pin value} pairs, the clock gates' pins in gates and the rest in
# others
proc scan_enable_loads {mode} {
  set_mode $mode
  set loads [dict create gates {} others {}]
  set nets [get_nets -of_objects [get_ports $::env(SCAN_ENABLE_PORT)]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set instance [get_property $pin instance]
      set cell [get_property $instance liberty_cell]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $instance -filter "direction == output"]]
        continue
      }
      set value [sta::pin_sim_logic_value $pin]
      if {$value ni {0 1}} {
        continue
      }
      dict lappend loads [expr {[get_property $cell is_clock_gate] ? "gates" : "others"}] \
        [get_full_name $pin] $value
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The written constraints hold the reference pins of the port budgets that
# the layout gave, so the top level can read them without the helper.
# Their driving cells are written with the slow library's name, which a
# session at another corner does not know, so the name is taken out and
# the cell is found in whichever corner is loaded.
file mkdir $::env(VIEWS_DIR)
foreach mode $::env(MODES) {
  set path $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$mode.sdc
  write_sdc -mode $mode $path

  set file [open $path]
  set text [read $file]
  close $file
  regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text

  # OpenSTA drops a clock gate's unconditional CLK to GCLK arc, the only one
  # that passes a rising edge, once its SE is held at 1. A top level reading
  # scan_en's case analysis would then leave every register behind the gates
  # untimed in shift, with the port budgets that refer to them, although
  # the layout's own timing and sign-off check them. The view holds the
  # other loads of scan_en's tree at the mode's values instead and leaves
  # the gates' SE pins free. Every scan mux stays as in the mode, and the
  # only checks added besides the gated registers' own are the gates'
  # enable checks, so the view is no more optimistic than the mode.
  #
  # With VIEW_SHIFT_AS_READ set to 1 the shift constraints already leave
  # the gates free, and the view is the mode as read and signed off. A gate
  # held at 1 then stops the run, since the wrong shift file was read.
  set loads [scan_enable_loads $mode]
  if {1 in [dict values [dict get $loads gates]]} {
    if {[info exists ::env(VIEW_SHIFT_AS_READ)] && $::env(VIEW_SHIFT_AS_READ) eq "1"} {
      error "$path: mode $mode holds a clock gate's SE at 1, so the registers behind it have no clock"
    }
    set held {}
    dict for {pin value} [dict get $loads others] {
      dict lappend held $value $pin
    }
    set lines ""
    dict for {value pins} $held {
      append lines "set_case_analysis $value \[get_pins {[join [lsort $pins]]}\]\n"
    }
    set port_line "set_case_analysis 1 \[get_ports {$::env(SCAN_ENABLE_PORT)}\]\n"
    if {[string first $port_line $text] < 0} {
      error "$path holds $::env(SCAN_ENABLE_PORT) other than by '[string trim $port_line]'"
    }
    set text [string map [list $port_line $lines] $text]
  }

  set file [open $path w]
  puts -nonewline $file $text
  close $file
}
