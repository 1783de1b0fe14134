# The ECO's routed layout: its checks, the files for sign-off and the slack
# against the base

set ::clock_tree_built 1
set design_in $::env(BUILD_DIR)/7_2_eco_routed.def
source [file join [file dirname [info script]] load.tcl]
set reports $build/reports

drt::check_drc -output_file $reports/eco_address_error_drc_final.rpt
check_antennas -report_file $reports/eco_address_error_antennas.rpt

write_db $build/7_eco.odb
write_def $build/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/final.v
write_sdc -digits 4 $build/final.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
read_spef $build/final.spef
source [file join [file dirname [info script]] final_reports.tcl]

# slack at each corner after the change, below the base's
set slack_report [open $reports/eco_address_error_slack.rpt w]
set base_report [open $reports/eco_address_error_slack_base.rpt]
puts $slack_report [read $base_report]
close $base_report
foreach scene [sta::scenes] {
  puts $slack_report "ECO, [$scene name] corner"
  foreach delay {max min} {
    with_output_to_variable paths [list report_checks -scene [$scene name] -path_delay $delay -digits 3]
    puts $slack_report $paths
  }
}
close $slack_report

# the two new registers, whose spare flops the mapping names
set mapping [open $reports/eco_address_error_cells.txt]
set new_flop_pins {}
foreach line [split [read $mapping] "\n"] {
  if {[regexp {^irq_(status|en)\[5\] (\S+)} $line -> field inst]} {
    lappend new_flop_pins [get_pins "$inst/D"]
  }
}
close $mapping
if {[llength $new_flop_pins] != 2} {
  error "ECO: the mapping names [llength $new_flop_pins] new registers, expected two"
}
set flops_report [open $reports/eco_address_error_flops.rpt w]
foreach scene [sta::scenes] {
  foreach delay {min max} {
    with_output_to_variable paths [list report_checks -scene [$scene name] -path_delay $delay -to $new_flop_pins -digits 3]
    puts $flops_report $paths
  }
}
close $flops_report
