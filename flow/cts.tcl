# Clock trees, port budgets against them, and repair at both corners

set design_in $::env(BUILD_DIR)/3_3_detail_place.odb
source [file join [file dirname [info script]] load.tcl]
set reports $build/reports
file mkdir $reports

# The slew and skew bounds are options of the router's own, so the tool
# settings pass them in CTS_LIMIT_ARGS. Without a skew bound the tree
# builder spends skew on timing.
set limits ""
if {[info exists ::env(CTS_LIMIT_ARGS)]} {
  set limits $::env(CTS_LIMIT_ARGS)
} else {
  puts "Warning: no CTS_LIMIT_ARGS, so the clock trees are built without slew and skew bounds"
}

# Early SRAM clocks
# The 122.88 MHz grade clocks each 1024x64 SRAM ahead of its capture flops,
# because the SRAM's read takes most of the shorter cycle. A negative latency
# of EARLY_MACRO_OFFSET on the SRAM's clock pin asks the tree builder for
# that lead. The tool settings' CTS_EARLY_ARGS have the builder make it a
# designed skew of the tree and remove the latency, so that the pin is timed
# by the tree again.
set early_args {}
set early_srams {}
if {[info exists ::env(EARLY_MACRO_OFFSET)] && $::env(EARLY_MACRO_OFFSET) ne ""} {
  foreach inst [$block getInsts] {
    if {[string match $::env(EARLY_MACRO_MASTER) [[$inst getMaster] getName]]} {
      lappend early_srams $inst
      set_clock_latency [expr {-$::env(EARLY_MACRO_OFFSET)}] [get_pins [$inst getName]/A_CLK]
    }
  }
  if {![llength $early_srams]} {
    error "early SRAM clocks: no instance of $::env(EARLY_MACRO_MASTER)"
  }
  set early_args $::env(CTS_EARLY_ARGS)
}

clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$limits {*}$early_args

# Each early SRAM must lead the earliest of its capture flops by at least
# EARLY_MACRO_MIN at the slow corner, and lead at the fast one.
if {[llength $early_srams]} {
  estimate_parasitics -placement
  set early_report [open $reports/cts_early_sinks.tsv w]
  puts $early_report "pin\tcorner\tlead"
  set short {}
  foreach inst $early_srams {
    set pin [get_full_name [get_pins [$inst getName]/A_CLK]]
    set lead_slow [sram_lead $inst slow]
    set lead_fast [sram_lead $inst fast]
    puts $early_report [format "%s\tslow\t%.4f\n%s\tfast\t%.4f" $pin $lead_slow $pin $lead_fast]
    puts [format "early SRAM clocks: %s leads its capture flops by %.3f ns (slow) and %.3f ns (fast)" $pin $lead_slow $lead_fast]
    if {$lead_slow < $::env(EARLY_MACRO_MIN) || $lead_fast <= 0.0} {
      lappend short $pin
    }
  }
  close $early_report
  if {[llength $short]} {
    error "early SRAM clocks: [join $short {, }] lead by less than $::env(EARLY_MACRO_MIN) ns (slow) or not at all (fast)"
  }
}

# A clock of ten registers or fewer can be left with its port wired straight
# to the registers, which sign-off counts as no tree. A buffer on the port's
# net mends it.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port_net [[$block findBTerm [get_full_name $source]] getNet]
    set direct 0
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        incr direct
      }
    }
    if {$direct > 0} {
      puts "Clock [get_name $clock] drives $direct pins straight from its port: buffered"
      insert_buffer -buffer_cell $::env(CTS_SMALL_BUFFER) -net [$port_net getName] \
        -buffer_name [get_name $clock]_root -net_name [get_name $clock]_root
    }
  }
}

# Sign-off wants a buffer between every switching port and the logic. Scan
# stitching can wire a scan input straight to a flop far away, after the
# ports were buffered, and the ports under case analysis in this mode
# (scan_en, test_mode) were never buffered. A port is bare when any cell on
# its net is not a buffer, inverter or delay cell.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set port_net [[$block findBTerm [get_full_name $port]] getNet]
  if {$port_net eq "NULL" || [llength [$port_net getITerms]] == 0} {
    continue
  }
  set bare 0
  foreach iterm [$port_net getITerms] {
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [regsub -all {[][]} [get_full_name $port] _]
    puts "Port [get_full_name $port] meets logic without a buffer: buffered"
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$port_net getName] \
      -buffer_name port_${name} -net_name port_${name}
  }
}

# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# repair at both corners, then legal places for the new cells
estimate_parasitics -placement
protect_sram_reads $block
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/cts_slack.rpt
report_tns -max -digits 3 >> $reports/cts_slack.rpt
report_worst_slack -min -digits 3 >> $reports/cts_slack.rpt
report_tns -min -digits 3 >> $reports/cts_slack.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 3 > $reports/cts_hold.rpt
report_clock_latency -digits 3 > $reports/cts_clocks.rpt
report_clock_skew -digits 3 >> $reports/cts_clocks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area > $reports/cts_area.rpt

# clock arrival and slew at every register and SRAM clock pin, for the clock report
set sinks [open $reports/cts_clock_sinks.tsv w]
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

write_db $build/4_1_cts.odb
