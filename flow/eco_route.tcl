# ECO routing in a scratch session: the touched nets are routed while every
# other net keeps its wiring as fixed shapes

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
set build $::env(BUILD_DIR)
set reports $build/reports
read_def $build/7_1_eco_patched.def
set block [ord::get_db_block]

set listing [open $reports/eco_address_error_nets.txt]
set touched [dict create]
foreach name [split [string trim [read $listing]] "\n"] {
  dict set touched $name 1
}
close $listing

# The detailed router rips up and redraws regular nets beside its new wires,
# and a routed database can't be read in a session like this one, so each
# net that the change leaves alone becomes special here, with its wire
# copied shape by shape into special wiring. Neither router moves special
# wiring, and only the touched nets' wiring leaves this session.
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $walk begin $wire
  while {[$walk next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      odb::dbSBox_create $special $via \
        [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "ECO: [llength $held] nets held as fixed wiring, [dict size $touched] to route"

set_routing_layers -signal $::env(ECO_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
global_route -congestion_report_file $reports/eco_address_error_congestion.rpt -verbose

lassign [split $::env(ECO_LAYERS) -] bottom top
detailed_route \
  -bottom_routing_layer $bottom \
  -top_routing_layer $top \
  -output_drc $reports/eco_address_error_drc.rpt \
  -or_seed $::env(ROUTE_SEED) \
  -verbose 1

# Only the routed nets are taken from here. The held copies go, since some
# of the base's pin stubs are odd in both directions and DEF can't write
# them as special wiring.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $build/7_2_eco_scratch.def
