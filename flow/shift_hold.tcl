# Hold in the scan shift mode, read on the finished layout for the ECO stage

# The flow repairs under the functional constraints, where scan_en is held
# at 0, so the paths from scan_en and along the chains are never repaired
# for hold. This session times the finished layout in the shift mode alone
# and lists every scan enable and scan data pin whose hold slack is under
# SHIFT_HOLD_MARGIN, with its setup slack in the same mode, for
# eco/shift_hold.tcl. Functional pins are left out, because a delay there
# would cost the functional mode its setup, and their hold is repaired in
# that mode.
set ::clock_tree_built 1
set design_in $::env(BUILD_DIR)/6_final.odb
source [file join [file dirname [info script]] load.tcl]
read_spef $build/6_final.spef

# A mode of its own drops the functional constraints.
read_sdc -mode shift $::env(SHIFT_SDC)

set margin $::env(SHIFT_HOLD_MARGIN)
set report [open $build/reports/shift_hold.tsv w]
puts $report "pin\thold_slack\tsetup_slack"
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $path endpoint]
  set hold [get_property $path slack]
  if {[get_property $pin lib_pin_name] ni {SCE SCD}} {
    continue
  }
  set setup_paths [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $setup_paths]} {
    error "shift_hold: no setup path to [get_full_name $pin] in the shift mode"
  }
  set setup [get_property [lindex $setup_paths 0] slack]
  puts $report [format "%s\t%.4f\t%.4f" [get_full_name $pin] $hold $setup]
  puts [format "shift_hold: %s hold %.4f ns, setup %.4f ns" [get_full_name $pin] $hold $setup]
  incr count
}
close $report
puts "shift_hold: $count scan pins under $margin ns of hold slack in the shift mode"
