# Repair on extracted wires, fill, final checks, hand-off files and final timing

set ::clock_tree_built 1
set design_in $::env(BUILD_DIR)/5_2_detail_route.odb
source [file join [file dirname [info script]] load.tcl]
set_routing_layers -signal $::env(ROUTE_LAYERS)
set reports $build/reports

# The routed wires as extracted after detailed routing. Slews at the SRAM
# data pins come out above the estimates of global routing, so limits and
# hold are repaired once more on these.
read_spef $build/5_2_detail_route.spef
report_worst_slack -max -digits 3 > $reports/final_before_repair.rpt
report_tns -max -digits 3 >> $reports/final_before_repair.rpt
report_worst_slack -min -digits 3 >> $reports/final_before_repair.rpt
report_tns -min -digits 3 >> $reports/final_before_repair.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_before_repair.rpt

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
protect_sram_reads $block
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(ROUTED_CAP_MARGIN)
repair_timing -skip_pin_swap -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN)

# Cells that stayed as they were are locked, so that legalizing moves only
# new and resized ones. Pins were not swapped above, because a swap changes
# a net without touching a cell, and its wires would stay as they were.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# every net on a new, resized or moved cell is routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Repair after routing changed [dict size $touched] nets"
global_route -end_incremental -congestion_report_file $reports/final_congestion.rpt
detailed_route \
  -output_drc $reports/final_route_drc.rpt \
  -or_seed $::env(ROUTE_SEED) \
  -verbose 1

if {[info exists ::env(SPARE_ACCESS_KEEPOUT)] && $::env(SPARE_ACCESS_KEEPOUT)} {
  source [file join [file dirname [info script]] spare_access.tcl]
  release_spare_pins $block
}

# Fill cells only: the kit's decap cells break rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# checks of the filled layout
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antennas.rpt

# Extraction drops the router's patches from the database, so the database
# is written before it. The ECO stage reads both and writes the hand-off files.
write_db $build/6_final.odb
lef_cut_resistance
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
read_spef $build/6_final.spef

report_worst_slack -max -digits 3 > $reports/finish_slack.rpt
report_tns -max -digits 3 >> $reports/finish_slack.rpt
report_worst_slack -min -digits 3 >> $reports/finish_slack.rpt
report_tns -min -digits 3 >> $reports/finish_slack.rpt
