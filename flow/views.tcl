# Abstract and timing view of foa at one corner (VIEW_CORNER)

set build $::env(BUILD_DIR)
set views $build/views
set corner $::env(VIEW_CORNER)
file mkdir $views

# Only this corner's libraries are loaded. With several in one session the
# fast view takes the slow clock-to-output, which hides hold at the top.
set libraries [dict get {slow SLOW_LIBS typ TYP_LIBS fast FAST_LIBS} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $build/6_final.odb
if {[info exists ::env(PNR_VIEWS_TCL)]} {
  source $::env(PNR_VIEWS_TCL)
}

# The final constraints without their driving cells, which name the slow
# library and would be counted into every arc of the view.
set final [open $build/final.sdc]
set constraints [open $views/foa_$corner.sdc w]
foreach line [split [read $final] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $constraints $line
  }
}
close $final
close $constraints
read_sdc $views/foa_$corner.sdc
read_spef $build/final.spef

report_worst_slack -max -digits 3 > $build/reports/views_$corner.rpt
report_worst_slack -min -digits 3 >> $build/reports/views_$corner.rpt
write_timing_model -library_name foa_$corner -cell_name foa $views/foa_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/foa.lef
}
