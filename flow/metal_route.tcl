# ============================================================================
# metal_route.tcl : route the touched nets around held wiring
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_ROUTE_DEF)

set reports $::env(METAL_ECO_REPORTS)
set block   [ord::get_db_block]

set touched [dict create]
set file [open $::env(METAL_ROUTE_TOUCHED)]
while {[gets $file name] >= 0} {
  if {$name ne ""} {
    dict set touched $name 1
  }
}
close $file

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------
# The router's incremental mode also moves neighbouring nets and clock
# trunks, whatever their wire type or dont_touch. Every untouched net is
# therefore made special here, its wires copied shape by shape into special
# wiring, so that the router sees them only as obstructions. This session
# writes nothing but the touched nets' wiring.
set held   0
set shapes 0
set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal route: $held nets held as special wiring, $shapes shapes"

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal route: touched net $name is not in the edited DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "metal route: touched net $name still has wires"
  }
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/metal_route_congestion.rpt

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -droute_time_limit $::env(DROUTE_TIME_LIMIT) \
  -output_drc $reports/metal_route_drc.rpt \
  -or_seed $::env(DROUTE_SEED)

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "metal route: touched net $name was not routed"
  }
}

write_def $::env(METAL_ROUTE_OUT)
