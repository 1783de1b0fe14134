# Global route, repair on its wires at both corners, and antenna repair

set ::clock_tree_built 1
set design_in $::env(BUILD_DIR)/4_1_cts.odb
source [file join [file dirname [info script]] load.tcl]
set reports $build/reports

# Signal wires start on Metal2. On Metal1 they run beside the rails, and
# the router left shorts to VSS there that it could not open again.
set_routing_layers -signal $::env(ROUTE_LAYERS)

# Capacity left to the router. Metal2 carries most pin access, so it keeps
# most of its tracks free.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)

# The 122.88 MHz grade keeps a Via1 landing free on each open output of a
# spare cell, so that a later metal-only ECO can reach it. The obstructions
# stay until the last detailed route of the finish stage.
if {[info exists ::env(SPARE_ACCESS_KEEPOUT)] && $::env(SPARE_ACCESS_KEEPOUT)} {
  source [file join [file dirname [info script]] spare_access.tcl]
  keep_spare_pins_free $block
}

# The route is asked to end without overflow (no -allow_congestion), and
# its congestion report lists the gcells that stay above capacity.
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose

# repair on routed wires
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/global_route_before_repair.rpt
report_tns -max -digits 3 >> $reports/global_route_before_repair.rpt
report_worst_slack -min -digits 3 >> $reports/global_route_before_repair.rpt

global_route -start_incremental
protect_sram_reads $block
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt

# The hold buffers are first routed here, and their wires can undo the
# setup pass: on one netlist the worst setup slack went from +0.44 ns in
# the repair to -0.49 ns on the rerouted wires, on the engine's multiplier.
# A setup pass on those wires mends it and leaves hold as it was.
estimate_parasitics -global_routing
global_route -start_incremental
protect_sram_reads $block
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt

# The repairs' nets were routed one by one in what capacity was left, and
# long ones came back round the SRAMs. Routed again all together, they get
# the straight ways that the estimates of the repairs took.
global_route -congestion_report_file $reports/global_route_congestion.rpt

# A repair buffer that was placed across an SRAM from its driver can lose
# its straight way in that route, because no layer runs north and south
# over the SRAMs. On one netlist a decimator net to FB0's bit mask went
# round the history SRAM (2 mm for 0.42 mm) and the worst slack fell from
# met to -0.648 ns. A last setup pass on these wires mends such nets.
estimate_parasitics -global_routing
global_route -start_incremental
protect_sram_reads $block
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt

# antennas
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
check_antennas -report_file $reports/global_route_antennas.rpt
check_placement

# reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/global_route_slack.rpt
report_tns -max -digits 3 >> $reports/global_route_slack.rpt
report_worst_slack -min -digits 3 >> $reports/global_route_slack.rpt
report_tns -min -digits 3 >> $reports/global_route_slack.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/global_route_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 3 > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt
report_design_area > $reports/global_route_area.rpt

write_guides $build/5_1_global_route.guide
write_db $build/5_1_global_route.odb
