# Repair after stitching, detailed placement and the placed reports

set design_in $::env(BUILD_DIR)/3_2_scan_stitch.odb
source [file join [file dirname [info script]] load.tcl]

# The scan wires and the new loads on scan_en get their buffers here.
# Timing is repaired only once the clock tree stands, because hold repair on
# ideal clocks pads paths into the SRAMs that the tree will change anyway.
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
protect_sram_reads $block
repair_design

# A capture flop may not take a buffer on its read net, so it is put at its
# SRAM pin, just outside the macro's halo on the pin's side. Left to the
# placer, one history flop sat 400 um from its pin and loaded the read
# output past its 64 fF limit.
set capture_gap [expr {round(($::env(SRAM_HALO) + 4.0) * $dbu)}]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_1024x64_* [[$inst getMaster] getName]]} {
    continue
  }
  set macro_box [$inst getBBox]
  set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      continue
    }
    if {$pin_y < $macro_middle} {
      set flop_y [expr {[$macro_box yMin] - $capture_gap}]
    } else {
      set flop_y [expr {[$macro_box yMax] + $capture_gap}]
    }
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {$flop ne $inst && [$load isInputSignal]} {
        $flop setLocation $pin_x $flop_y
        $flop setPlacementStatus PLACED
      }
    }
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose

# reports
set reports $build/reports
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/place_slack.rpt
report_tns -digits 3 >> $reports/place_slack.rpt
report_worst_slack -min -digits 3 >> $reports/place_slack.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt

write_db $build/3_3_detail_place.odb
write_def $build/3_3_detail_place.def
