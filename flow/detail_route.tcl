# Detailed route, started only from a global route that nearly meets timing

set ::clock_tree_built 1
set design_in $::env(BUILD_DIR)/5_1_global_route.odb
source [file join [file dirname [info script]] load.tcl]
set_routing_layers -signal $::env(ROUTE_LAYERS)
set reports $build/reports

# Timing is judged here, where repair is still cheap. A global route that
# misses setup by more than ROUTE_SLACK_FLOOR goes back to repair instead of
# being routed in detail.
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
puts [format "Worst setup slack at global route %.3f ns" $setup_slack]
if {$setup_slack < $::env(ROUTE_SLACK_FLOOR)} {
  error [format "setup slack %.3f ns at global route is below %.3f ns: repair before detailed routing" \
    $setup_slack $::env(ROUTE_SLACK_FLOOR)]
}

detailed_route \
  -output_drc $reports/detail_route_drc.rpt \
  -or_seed $::env(ROUTE_SEED) \
  -verbose 1
check_antennas -report_file $reports/detail_route_antennas.rpt

write_db $build/5_2_detail_route.odb

# Parasitics for the repair that follows routing. Extraction drops the
# router's patches from the database, so it runs only after the write.
lef_cut_resistance
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/5_2_detail_route.spef
