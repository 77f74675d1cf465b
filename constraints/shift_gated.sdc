# ============================================================================
# shift_gated.sdc : scan shift mode with the clock gates open
# ============================================================================

set sdc_mode shift
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir clocks.sdc]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Scan is on for the whole shift, so only the chains are timed and the
# functional paths between domains end at the scan muxes. The value is set
# on the loads of the scan_en tree, not on its port, because a clock gate
# whose SE is held at 1 passes no rising edge in the timer and the
# registers behind the gates would be left without a clock. The gates' SE
# pins stay free and keep their enable checks against the scan_en budget.
# Before scan insertion the gates are the only loads and nothing is held.
set scan_enable_held [dict create 0 {} 1 {}]
set scan_enable_nets [list [list [get_nets scan_en] 1]]
while {[llength $scan_enable_nets]} {
    lassign [lindex $scan_enable_nets end] net value
    set scan_enable_nets [lrange $scan_enable_nets 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {[get_property $cell is_buffer]} {
            lappend scan_enable_nets [list [get_nets -of_objects $outputs] $value]
        } elseif {[get_property $cell is_inverter]} {
            lappend scan_enable_nets [list [get_nets -of_objects $outputs] [expr {1 - $value}]]
        } elseif {![string match ICG* [get_property $cell ref_name]]} {
            dict lappend scan_enable_held $value $pin
        }
    }
}

# Scan flops and any other load of scan_en take their scan value. The
# clock gates are left out on purpose, see above.
foreach value {0 1} {
    if {[llength [dict get $scan_enable_held $value]]} {
        set_case_analysis $value [dict get $scan_enable_held $value]
    }
}

source [file join $constraints_dir ports.sdc]
