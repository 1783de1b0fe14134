# Final timing, electrical and clock reports of the hand-off database

report_worst_slack -max -digits 3 > $reports/final_slack.rpt
report_tns -max -digits 3 >> $reports/final_slack.rpt
report_worst_slack -min -digits 3 >> $reports/final_slack.rpt
report_tns -min -digits 3 >> $reports/final_slack.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_latency -digits 3 > $reports/final_clocks.rpt
report_clock_skew -digits 3 >> $reports/final_clocks.rpt
report_design_area > $reports/final_area.rpt

# clock arrival and slew at every register and SRAM clock pin, for the clock report
set sinks [open $reports/final_clock_sinks.tsv w]
puts $sinks "clock\tcorner\tkind\tpin\tlatency\tslew"
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set kind [expr {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock] ? "macro" : "register"}]
    foreach scene [sta::scenes] {
      set corner [$scene name]
      with_output_to_variable arrival [list report_arrival -scene $corner -digits 4 $pin]
      with_output_to_variable slew [list report_slews -scene $corner -digits 4 $pin]
      if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]
          && [regexp {\^ [-0-9.]+:([-0-9.]+)} $slew -> rise_slew]} {
        puts $sinks [format "%s\t%s\t%s\t%s\t%.4f\t%.4f" $name $corner $kind [get_full_name $pin] \
          [expr {($early + $late) / 2}] $rise_slew]
      }
    }
  }
}
close $sinks

# Each early SRAM's lead over the earliest of its capture flops, for the
# clock report
if {[info exists ::env(EARLY_MACRO_OFFSET)] && $::env(EARLY_MACRO_OFFSET) ne ""} {
  set early [open $reports/final_early_sinks.tsv w]
  puts $early "pin\tcorner\tlead"
  foreach inst [$block getInsts] {
    if {[string match $::env(EARLY_MACRO_MASTER) [[$inst getMaster] getName]]} {
      foreach scene [sta::scenes] {
        puts $early [format "%s\t%s\t%.4f" [get_full_name [get_pins [$inst getName]/A_CLK]] [$scene name] \
          [sram_lead $inst [$scene name]]]
      }
    }
  }
  close $early
}
