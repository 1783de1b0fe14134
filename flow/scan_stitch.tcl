# Scan chains stitched by location: seven on clk and one on clk_reg

set design_in $::env(BUILD_DIR)/3_1_spares.odb
source [file join [file dirname [info script]] load.tcl]

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set clk_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch $port {
    clk {lappend clk_flops $entry}
    clk_reg {lappend reg_flops $entry}
    default {error "scan flop [$inst getName] is clocked from '$port', not from clk or clk_reg"}
  }
}

# A chain runs north through the west half of its slice and back south
# through the east half, so that both of its ends lie near the south edge
# where the scan ports are. Bands of five rows are crossed in alternate
# directions to keep the hops short.
set band [expr {5 * 3.78 * $dbu}]
proc chain_order {flops band} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {increasing decreasing} {
    set keyed {}
    foreach flop $side {
      set row [expr {int([lindex $flop 2] / $band)}]
      set x [lindex $flop 1]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [lindex $flop 0]]
    }
    foreach item [lsort -$direction -integer -index 0 [lsort -$direction -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

set clk_chains [expr {$::env(SCAN_CHAINS) - 1}]
set by_x [lsort -integer -index 1 $clk_flops]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * [llength $by_x] / $clk_chains}]
  set last [expr {($chain + 1) * [llength $by_x] / $clk_chains - 1}]
  lappend chains clk [chain_order [lrange $by_x $first $last] $band]
}
lappend chains clk_reg [chain_order $reg_flops $band]

# A chain must not end on the first stage of a synchroniser, whose output is
# unsafe to capture at the tester. Such a flop swaps places with the nearest
# ordinary flop before it.
set stitched {}
foreach {clock order} $chains {
  set end [expr {[llength $order] - 1}]
  set spare $end
  while {$spare > 0 && [string match {*stage[12]*} [[lindex $order $spare] getName]]} {
    incr spare -1
  }
  if {$spare != $end} {
    set moved [lindex $order $spare]
    set order [lreplace $order $spare $spare [lindex $order $end]]
    set order [lreplace $order $end $end $moved]
  }
  lappend stitched $clock $order
}

set report [open $build/reports/scan_chains.txt w]
set listing [open $build/reports/scan_chain_order.txt w]
set chain 0
foreach {clock order} $stitched {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
    puts $listing "$chain [$flop getName]"
  }

  # The tie cell that held scan_out low goes with its net, and so does the
  # port buffer between them, back to the first net that still has a load.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set unloaded [list [$scan_out getNet]]
  $scan_out disconnect
  while {[llength $unloaded] > 0} {
    set tied [lindex $unloaded 0]
    set unloaded [lrange $unloaded 1 end]
    if {$tied eq "NULL" || [llength [$tied getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend unloaded [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tied
  }
  $scan_out connect $previous

  puts $report [format "chain %d clock %s flops %d first %s last %s" $chain $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}
close $report
close $listing
puts "Stitched [llength $clk_flops] flops on clk into $clk_chains chains and [llength $reg_flops] on clk_reg into one"

write_db $build/3_2_scan_stitch.odb
