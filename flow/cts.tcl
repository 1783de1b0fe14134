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
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$limits

# Early SRAM clocks
# The 122.88 MHz grade clocks each 1024x64 SRAM ahead of its capture flops
# by EARLY_MACRO_OFFSET at the slow corner, because the SRAM's read takes
# most of the shorter cycle. The tree builder balances the clock gate in
# front of each SRAM against the flops behind the capture gate beside it,
# so it hangs that gate below a chain of buffers that stand for the capture
# gate's own subtree. The gate is moved up that chain, toward the net where
# the capture gate hangs, until it leads by the offset, with a small buffer
# in front of it where that comes nearer. Its clock then parts from the
# capture flops' low in the tree, which keeps the setup check's OCV on the
# two branches small.

# The nets above a clock gate, from its own up through buffers to the net
# of the first cell that is not one, each with its number of loads
proc gate_ancestors {gate} {
  set nets {}
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    lappend nets $net $loads
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

# a buffer from a net to a new net, placed at a gate
proc early_trim {block master name net trim_net x y} {
  set trim [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $trim setLocation $x $y
  $trim setPlacementStatus PLACED
  [$trim findITerm A] connect $net
  [$trim findITerm X] connect $trim_net
  return $trim
}

# The latest arrival and the largest slew at the slow corner over a net's
# loads but one, to see what hanging a gate on the net costs the rest of
# the tree
proc net_loads_timing {net skip} {
  set latest 0.0
  set slowest 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $skip} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set latest [expr {max($latest, [clock_arrival $pin slow])}]
    with_output_to_variable text [list report_slews -scene slow -digits 4 $pin]
    if {[regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
      set slowest [expr {max($slowest, $slew)}]
    }
  }
  return [list $latest $slowest]
}

# Buffers that the move leaves without a load are taken out, from the gate
# up.
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      break
    }
    set above [[$driver findITerm A] getNet]
    puts "early SRAM clocks: [$driver getName] left without a load, removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

if {[info exists ::env(EARLY_MACRO_OFFSET)] && $::env(EARLY_MACRO_OFFSET) ne ""} {
  set offset $::env(EARLY_MACRO_OFFSET)
  set max_fanout $::env(CTS_CLUSTER_SIZE)
  set trim_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1}
  set branch_masters {{sg13g2_buf_8 sg13g2_buf_2} {sg13g2_buf_8 sg13g2_buf_4} {sg13g2_buf_16 sg13g2_buf_2} {sg13g2_buf_16 sg13g2_buf_4}}
  set early_gates {}
  set early_report [open $reports/cts_early_sinks.tsv w]
  puts $early_report "pin\ttarget\tnet\ttrim\tlead_slow\tlead_fast"
  estimate_parasitics -placement
  set index 0
  set srams [lmap inst [$block getInsts] {
    if {![string match $::env(EARLY_MACRO_MASTER) [[$inst getMaster] getName]]} continue
    set inst
  }]
  # Each choice loads its net and the nets of the SRAMs after it a little,
  # so a second pass chooses again with every other SRAM in place.
  foreach pass {1 2} {
    foreach inst $srams {
      set gate [[[[$inst findITerm A_CLK] getNet] getFirstOutput] getInst]
      if {![regexp {^sg13g2_s?lgcp_} [[$gate getMaster] getName]]} {
        error "early SRAM clocks: [$inst getName] is clocked by [$gate getName], not by a clock gate"
      }
      set gate_clock [$gate findITerm CLK]
      set own_net [$gate_clock getNet]
      lassign [$gate getLocation] gate_x gate_y

      # The second pass takes out the first pass's buffer before it chooses
      # again, so that no two buffers end up in series.
      set driver [[$own_net getFirstOutput] getInst]
      if {[string match early_clock_trim_* [$driver getName]]} {
        set own_net [[$driver findITerm A] getNet]
        $gate_clock disconnect
        set trim_net [[$driver findITerm X] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $trim_net
        set tap [[$own_net getFirstOutput] getInst]
        if {[string match early_clock_trim_*_tap [$tap getName]]} {
          set branch_net $own_net
          set own_net [[$tap findITerm A] getNet]
          odb::dbInst_destroy $tap
          odb::dbNet_destroy $branch_net
        }
        $gate_clock connect $own_net
      }

      # Each net up the chain is timed with the gate on it. The gate leaves
      # one load on its old branch, which the move takes out again where that
      # branch then drives nothing, so a net at the fanout limit only takes
      # the gate if it is the chain's own. A net whose other loads the gate
      # would slow by more than EARLY_MACRO_LOAD_DELAY, or push over the
      # clock slew limit, is passed over, since they are balanced sinks.
      set timed {}
      set chain 1
      foreach {net loads} [gate_ancestors $gate] {
        set fits [expr {$net eq $own_net || ($loads + 1 - $chain) <= $max_fanout}]
        set chain [expr {$chain && $loads == 1}]
        if {!$fits} {
          puts [format "early SRAM clocks: pass %d, %s cannot hang on %s, which has %d loads" $pass [$gate getName] [$net getName] $loads]
          continue
        }
        set before [lindex [net_loads_timing $net $gate] 0]
        $gate_clock disconnect
        $gate_clock connect $net
        estimate_parasitics -placement
        lassign [net_loads_timing $net $gate] after slew
        set lead [sram_lead $inst slow]
        if {$net eq $own_net || ($after - $before <= $::env(EARLY_MACRO_LOAD_DELAY) && $slew <= $::env(CTS_MAX_SLEW))} {
          lappend timed [list $lead $net $before 0]
        } else {
          puts [format "early SRAM clocks: pass %d, %s on %s would lead by %.3f ns, but its other loads would arrive %.3f ns later with a slew of %.3f ns, so only through a branch of its own" \
            $pass [$gate getName] [$net getName] $lead [expr {$after - $before}] $slew]
          lappend timed [list $lead $net $before 1]
        }
      }
      $gate_clock disconnect
      $gate_clock connect $own_net

      # Of the nets that lead by EARLY_MACRO_MIN or more, the three nearest d
      # are tried again with a buffer in front of the gate, which takes some
      # of the lead back. Where the gate's own wire would load a net too
      # much, the gate gets a branch of its own instead: a strong buffer at
      # the net's driver takes the wire, and a buffer at the gate sharpens
      # the edge again. The nearest of all is kept that holds the clock slew limit at
      # the gate and at the net's other loads, delays those loads by no more
      # than EARLY_MACRO_LOAD_DELAY and still leads at the fast corner.
      set early_enough [lsort -real -index 0 [lmap entry $timed {
        if {[lindex $entry 0] < $::env(EARLY_MACRO_MIN)} continue
        list [expr {abs([lindex $entry 0] - $offset)}] {*}[lrange $entry 1 end]
      }]]
      if {![llength $early_enough]} {
        error [format "early SRAM clocks: no net above %s puts %s %.2f ns early (at most %.3f ns)" [$gate getName] \
          [$inst getName] $::env(EARLY_MACRO_MIN) [tcl::mathfunc::max 0 {*}[lmap entry $timed {lindex $entry 0}]]]
      }
      set trim_name early_clock_trim_$index
      set trim_net [odb::dbNet_create $block ${trim_name}_net]
      set branch_net [odb::dbNet_create $block ${trim_name}_branch]
      set best ""
      foreach entry [lrange $early_enough 0 2] {
        lassign $entry - net before branch
        lassign [[[$net getFirstOutput] getInst] getLocation] tap_x tap_y
        set choices [expr {$branch ? $branch_masters : [concat none $trim_masters]}]
        foreach master $choices {
          $gate_clock disconnect
          set tap ""
          if {$master eq "none"} {
            $gate_clock connect $net
          } elseif {$branch} {
            lassign $master tap_master master
            set tap [early_trim $block $tap_master ${trim_name}_tap $net $branch_net $tap_x $tap_y]
            set trim [early_trim $block $master $trim_name $branch_net $trim_net $gate_x $gate_y]
            $gate_clock connect $trim_net
          } else {
            set trim [early_trim $block $master $trim_name $net $trim_net $gate_x $gate_y]
            $gate_clock connect $trim_net
          }
          estimate_parasitics -placement
          set lead [sram_lead $inst slow]
          with_output_to_variable text [list report_slews -scene slow -digits 4 [get_pins [$gate getName]/CLK]]
          regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew
          set error [expr {abs($lead - $offset)}]
          set skip [expr {$master eq "none" ? $gate : ($tap ne "" ? $tap : $trim)}]
          lassign [net_loads_timing $net $skip] after load_slew
          set others [expr {$net eq $own_net || ($after - $before <= $::env(EARLY_MACRO_LOAD_DELAY)
                                                 && $load_slew <= $::env(CTS_MAX_SLEW))}]
          if {$slew <= $::env(CTS_MAX_SLEW) && $others && $lead >= $::env(EARLY_MACRO_MIN)
              && [sram_lead $inst fast] > 0.0 && ($best eq "" || $error < $best_error)} {
            set best [list $net $master [expr {$tap ne "" ? [[$tap getMaster] getName] : ""}]]
            set best_error $error
          }
          if {$master ne "none"} {
            $gate_clock disconnect
            odb::dbInst_destroy $trim
            if {$tap ne ""} {
              odb::dbInst_destroy $tap
            }
            $gate_clock connect $own_net
          }
        }
      }
      $gate_clock disconnect
      if {$best eq ""} {
        error "early SRAM clocks: no net and buffer put [$inst getName] early within the slew limit"
      }
      lassign $best net master tap_master
      if {$master eq "none"} {
        odb::dbNet_destroy $trim_net
        odb::dbNet_destroy $branch_net
        $gate_clock connect $net
      } elseif {$tap_master ne ""} {
        lassign [[[$net getFirstOutput] getInst] getLocation] tap_x tap_y
        early_trim $block $tap_master ${trim_name}_tap $net $branch_net $tap_x $tap_y
        early_trim $block $master $trim_name $branch_net $trim_net $gate_x $gate_y
        $gate_clock connect $trim_net
        incr index
      } else {
        odb::dbNet_destroy $branch_net
        early_trim $block $master $trim_name $net $trim_net $gate_x $gate_y
        $gate_clock connect $trim_net
        incr index
      }
      if {$own_net ne $net} {
        remove_unloaded_buffers $own_net
      }
      if {$pass == 2} {
        lappend early_gates $inst $gate
      }
    }
  }

  # Each choice loads its net a little, so the leads are read once all
  # SRAMs hang on their nets.
  estimate_parasitics -placement
  foreach {inst gate} $early_gates {
    set net [[$gate findITerm CLK] getNet]
    set driver [[$net getFirstOutput] getInst]
    set trim [expr {[string match early_clock_trim_* [$driver getName]] ? [[$driver getMaster] getName] : "none"}]
    if {$trim ne "none"} {
      set net [[$driver findITerm A] getNet]
    }
    set lead_slow [sram_lead $inst slow]
    set lead_fast [sram_lead $inst fast]
    puts $early_report [format "%s\t%.3f\t%s\t%s\t%.4f\t%.4f" [get_full_name [get_pins [$inst getName]/A_CLK]] \
      $offset [$net getName] $trim $lead_slow $lead_fast]
    puts [format "early SRAM clocks: %s on %s through %s, %.3f ns (slow) and %.3f ns (fast) before its capture flops" \
      [$gate getName] [$net getName] $trim $lead_slow $lead_fast]
  }
  close $early_report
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
