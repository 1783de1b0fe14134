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
