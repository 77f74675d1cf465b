# ============================================================================
# metal_final.tcl : final database of a metal-only change
# ============================================================================

source $::env(FLOW_SCRIPTS)/corners.tcl
read_def $::env(METAL_FINAL_DEF)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/modes.tcl
source $::env(FLOW_SCRIPTS)/reports.tcl

set final   $::env(METAL_ECO_FINAL)
set reports $::env(METAL_ECO_REPORTS)
set results $::env(METAL_ECO_RESULTS)
set top     $::env(DESIGN_NAME)
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Checks of the spliced layout
# ----------------------------------------------------------------------------
# Neither the placement nor the fill changes, so no filler step runs.
check_placement -report_file_name $reports/eco3_placement.txt

detailed_route -check_only -output_drc $reports/eco3_final_drc.rpt
set violations [count_markers $reports/eco3_final_drc.rpt]
puts "metal final: $violations router violations"

# dont_touch is no DEF property: the spare gates, tie cells and tie nets
# get it again as release 1.4's spare stage left them.
set marked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "spare_*" $name] && ![string match "spare_*_sdfh_*" $name]} {
    $inst setDoNotTouch 1
    incr marked
    if {[string match "spare_*_tie*" $name]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
}
puts "metal final: dont_touch on $marked spare gates and tie cells"

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
file mkdir $final
write_db  $final/$top.odb
write_def $final/$top.def
write_verilog $final/$top.v

time_extracted_wires $final/$top.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_trees eco3_final
report_scenes eco3_final
report_stage eco3_final

# ----------------------------------------------------------------------------
# Netlist for the equivalence check
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  if {[string match "$::env(SCAN_OUT_PORT)\\\[*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $results/eco3_noscan.v

if {$violations > 0} {
  puts "metal final: the layout has $violations router violations"
  exit 1
}
