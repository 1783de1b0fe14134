# ECO on the routed database: scripted edits, repair on extracted wires, an
# incremental route, and the hand-off files of the result

set ::clock_tree_built 1
set design_in $::env(BUILD_DIR)/6_final.odb
source [file join [file dirname [info script]] load.tcl]
set_routing_layers -signal $::env(ROUTE_LAYERS)
set reports $build/reports

# Timing of the routed design as it stands, from the finish stage's
# extraction. No extraction runs before the write, because it drops the
# router's patches.
read_spef $build/6_final.spef
report_worst_slack -max -digits 3 > $reports/eco_before.rpt
report_tns -max -digits 3 >> $reports/eco_before.rpt
report_worst_slack -min -digits 3 >> $reports/eco_before.rpt
report_tns -min -digits 3 >> $reports/eco_before.rpt

# With no edit scripts the routed database passes on as it stands, so
# that the stage changes nothing that sign-off has not seen.
if {[llength $::env(ECO_SCRIPTS)] == 0} {
  puts "ECO: no edit scripts, the routed database passes on unchanged"
} else {
  # every cell as it stands, so that the wires of what moves can be redone
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  remove_fillers
  global_route -start_incremental

  # edits, one script a change, in name order
  foreach script $::env(ECO_SCRIPTS) {
    puts "ECO edit $script"
    source $script
  }

  # Pins are not swapped, because a swap changes a net's pins without moving
  # or resizing a cell, and its wires would then stay as they were.
  protect_sram_reads $block
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(ROUTED_CAP_MARGIN)
  repair_timing -skip_pin_swap -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN)

  # Unchanged cells are locked, so that legalizing moves only new, resized
  # and moved ones.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # wires of every net on a new, resized or moved cell are routed again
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
  puts "ECO: [dict size $touched] nets to route again"

  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -or_seed $::env(ROUTE_SEED) \
    -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  drt::check_drc -output_file $reports/eco_drc_filled.rpt
  check_antennas -report_file $reports/eco_antennas.rpt
}

# the hand-off database and files, every one from this database
write_db $build/7_eco.odb
write_def $build/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/final.v
write_sdc -digits 4 $build/final.sdc

lef_cut_resistance
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
read_spef $build/final.spef
source [file join [file dirname [info script]] final_reports.tcl]
