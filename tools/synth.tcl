# ============================================================================
# synth.tcl : gatesyn synthesis of the slice at the slow corner
# ============================================================================

set top     $::env(DESIGN_TOP)
set results $::env(SYNTH_RESULTS)
set reports $::env(SYNTH_REPORTS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first library sets the time unit (ps), and the macro views come last.
read_liberty {*}$::env(SYNTH_LIB_FILES)
read_liberty {*}$::env(MACRO_LIB_FILES)
read_lef -tech $::env(TECH_LEF)
read_lef {*}$::env(SC_LEFS) {*}$::env(MACRO_LEFS)
flow_source $::env(SET_RC_TCL)
set_dont_use $::env(SYNTH_DONT_USE_CELLS)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set sources {}
set list [open $::env(RTL_FILE_LIST)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $list
read_rtl -top $top {*}$sources

# ----------------------------------------------------------------------------
# Register and gate policy
# ----------------------------------------------------------------------------
# Registers keep their names, values and polarity, so that the sign-off RTL
# check pairs them by name and scan can swap them in place. Only registers
# that nothing reads are removed (ladder.txt in the stages lists them).
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The constraints read their own folder and the port budget helper.
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# An enable that is constant in the scratch logic would lose its gate.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
file mkdir $results/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $results/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $results/1_synth.v
write_reference -findings $reports/reference_findings.txt $results/reference.v
report_results            > $reports/synth_results.txt
report_cell_usage -flat   > $reports/synth_cells.txt
report_design_area        > $reports/synth_area.txt
report_estimate           > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_self_check         > $reports/synth_self_check.txt
