# Spare cell modules over every unit's area, ahead of scan stitching

set design_in $::env(BUILD_DIR)/3_1_global_place.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] unit_areas.tcl]
source $build/unit_areas.tcl

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# The clock port behind a net, through buffers, inverters and clock gates,
# and the last gate passed on the way, which is the root gate on the free
# clock. Results are kept per net, since a gated net serves hundreds of
# flops.
proc clock_root {net} {
  if {[dict exists $::clock_roots $net]} {
    return [dict get $::clock_roots $net]
  }
  set result [list "" ""]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      set result [list [$bterm getName] ""]
    }
    if {[lindex $result 0] eq ""} {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
          set result [clock_root [[$driver findITerm CLK] getNet]]
          if {[lindex $result 1] eq ""} {
            set result [list [lindex $result 0] $driver]
          }
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
          set result [clock_root [[$driver findITerm A] getNet]]
        }
      }
    }
  }
  dict set ::clock_roots $net $result
  return $result
}
set clock_roots [dict create]

# module contents
set gate_masters [lmap name $::env(SPARE_GATES) {find_master $name}]
set flop_masters [lmap name $::env(SPARE_FLOPS) {find_master $name}]
set tie_low [find_master $::env(SPARE_TIE_LOW)]
set tie_high [find_master $::env(SPARE_TIE_HIGH)]

# Every gate input and the flop's D are tied low and its RESET_B high. A
# tie cell drives at most as many pins as the constraints' fanout limit
# (8), so a module holds as many tie cells of each level as that needs.
set low_pins 0
foreach master $gate_masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr low_pins
    }
  }
}
set high_pins 0
foreach master $flop_masters {
  incr low_pins
  incr high_pins
}
set tie_loads $::env(SPARE_TIE_LOADS)
set low_ties [expr {($low_pins + $tie_loads - 1) / $tie_loads}]
set high_ties [expr {($high_pins + $tie_loads - 1) / $tie_loads}]
set module_masters [concat $gate_masters $flop_masters [lrepeat $low_ties $tie_low] [lrepeat $high_ties $tie_high]]

# Module layout: the cells go widest first into the least filled of the
# module's rows, a site apart so that an ECO's wires can reach every pin.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set module_rows $::env(SPARE_ROWS)
set row_fill [lrepeat $module_rows 0]
set by_width {}
foreach master $module_masters {
  lappend by_width [list $master [$master getWidth]]
}
set layout {}
foreach item [lsort -integer -decreasing -index 1 $by_width] {
  lassign $item master width
  set row 0
  for {set index 1} {$index < $module_rows} {incr index} {
    if {[lindex $row_fill $index] < [lindex $row_fill $row]} {
      set row $index
    }
  }
  lappend layout [list $master $row [lindex $row_fill $row]]
  lset row_fill $row [expr {[lindex $row_fill $row] + $width + $site}]
}
set module_width [expr {[tcl::mathfunc::max {*}$row_fill] - $site}]
set module_height [expr {$module_rows * $row_height}]
set module_area 0.0
foreach master $module_masters {
  set module_area [expr {$module_area + [area_of $master]}]
}
puts [format "Spare module: %d cells, %.1f um2, %.2f x %.2f um, %d tie low and %d tie high" \
  [llength $module_masters] $module_area [microns $module_width] [microns $module_height] $low_ties $high_ties]

# Standard-cell area of the placed design, before the spares, and the same
# area in bins of ten sites by a row, where the first placement put it
set cell_area 0.0
set fixed_boxes {}
set bin_width [expr {10 * $site}]
array set occupied {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set bin_y [expr {[$box yMin] / $row_height}]
  for {set bin_x [expr {[$box xMin] / $bin_width}]} {$bin_x * $bin_width < [$box xMax]} {incr bin_x} {
    set left [expr {max([$box xMin], $bin_x * $bin_width)}]
    set right [expr {min([$box xMax], ($bin_x + 1) * $bin_width)}]
    set key $bin_x,$bin_y
    set occupied($key) [expr {([info exists occupied($key)] ? $occupied($key) : 0) + $right - $left}]
  }
}

# Clock domain of each unit, from the clock port that most of its flops
# trace to. A unit on clk hangs its spare flops on its own unit gate, the
# root gate that gates most of its flops, so that they stop with the unit
# at idle. On the free clk they would need about 16 mm of free-running
# tree across the die. A unit on another clock takes that clock's port
# net, as only the small register clock side runs on one.
set unit_flops [dict create]
set unit_gates [dict create]
set unit_sce_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set unit [unit_of_name [$inst getName]]
  if {$unit eq ""} {
    continue
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] port gate
  dict incr unit_flops $unit,$port
  if {$gate ne ""} {
    dict incr unit_gates $unit,[$gate getName]
  }
  lassign [$inst getLocation] x y
  dict lappend unit_sce_flops $unit [list $x $y [[$inst findITerm SCE] getNet]]
}
set domain [dict create]
set clock_net [dict create]
foreach {unit prefixes} $unit_prefixes {
  set best_count 0
  foreach {key count} $unit_flops {
    lassign [split $key ,] flop_unit port
    if {$flop_unit eq $unit && $port ne "" && $count > $best_count} {
      dict set domain $unit $port
      set best_count $count
    }
  }
  if {$best_count == 0} {
    error "spares: unit $unit has no scan flops on a clock port"
  }
  set port [dict get $domain $unit]
  if {$port eq "clk"} {
    set best_count 0
    foreach {key count} $unit_gates {
      set name [string range $key [string length $unit,] end]
      if {[string equal -length [string length $unit,] $unit, $key] && $count > $best_count} {
        set gate [$block findInst $name]
        set best_count $count
      }
    }
    if {$best_count == 0} {
      error "spares: unit $unit on clk has no clock gate"
    }
    dict set clock_net $unit [[$gate findITerm GCLK] getNet]
    puts [format "  unit %-10s clk, spare flops behind %s (%d of its flops)" $unit [$gate getName] $best_count]
  } else {
    dict set clock_net $unit [[$block findBTerm $port] getNet]
    puts [format "  unit %-10s %s, spare flops on the free clock" $unit $port]
  }
}
foreach {unit entry} $port_units {
  set neighbour [lindex $entry 1]
  dict set domain $unit [dict get $domain $neighbour]
  dict set clock_net $unit [dict get $clock_net $neighbour]
  dict set unit_sce_flops $unit [dict get $unit_sce_flops $neighbour]
  puts [format "  unit %-10s %s, spare flops on the clock of %s" $unit [dict get $domain $unit] $neighbour]
}

# obstacles: SRAMs with their gap, blockages and cells already fixed
set sram_gap [expr {round($::env(SPARE_SRAM_GAP) * $dbu)}]
set obstacles $fixed_boxes
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $sram_gap}] [expr {[$box yMin] - $sram_gap}] \
      [expr {[$box xMax] + $sram_gap}] [expr {[$box yMax] + $sram_gap}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# row segments by their y
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set core [$block getCoreArea]
set grid_x [$core xMin]

proc overlaps {box others} {
  lassign $box x1 y1 x2 y2
  foreach other $others {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
      return 1
    }
  }
  return 0
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# A module may stand where each of its rows has a segment under it, every
# cell's centre lies in its unit's boxes, and it touches no other unit's
# box and no obstacle.
proc module_fits {x y own_boxes other_boxes} {
  global rows layout row_height module_width module_height obstacles
  for {set row 0} {$row < $::module_rows} {incr row} {
    set row_y [expr {$y + $row * $row_height}]
    if {![dict exists $rows $row_y]} {
      return ""
    }
    set orient ""
    foreach segment [dict get $rows $row_y] {
      lassign $segment x1 x2 segment_orient
      if {$x >= $x1 && $x + $module_width <= $x2} {
        set orient $segment_orient
      }
    }
    if {$orient eq ""} {
      return ""
    }
    lappend orients $orient
  }
  set box [list $x $y [expr {$x + $module_width}] [expr {$y + $module_height}]]
  if {[overlaps $box $obstacles] || [overlaps $box $other_boxes]} {
    return ""
  }
  foreach cell $layout {
    lassign $cell master row offset
    set centre_x [microns [expr {$x + $offset + [$master getWidth] / 2}]]
    set centre_y [microns [expr {$y + $row * $row_height + $row_height / 2}]]
    if {![inside $centre_x $centre_y $own_boxes]} {
      return ""
    }
  }
  return $orients
}

# Cell width that the first placement put under a module's rows
proc covered_width {x y} {
  global occupied bin_width row_height module_width module_rows
  set width 0
  for {set row 0} {$row < $module_rows} {incr row} {
    set bin_y [expr {$y / $row_height + $row}]
    for {set bin_x [expr {$x / $bin_width}]} {$bin_x * $bin_width < $x + $module_width} {incr bin_x} {
      if {[info exists occupied($bin_x,$bin_y)]} {
        set left [expr {max($x, $bin_x * $bin_width)}]
        set right [expr {min($x + $module_width, ($bin_x + 1) * $bin_width)}]
        set width [expr {$width + $occupied($bin_x,$bin_y) * double($right - $left) / $bin_width}]
      }
    }
  }
  return $width
}

# A module goes to the legal place within SPARE_MARGIN of its target centre
# that the first placement filled least, so that it displaces the fewest
# cells. Where none fits, the nearest legal place further out is taken.
proc legal_place {centre_x centre_y own_boxes other_boxes} {
  global dbu site row_height grid_x core module_width module_height
  set target_x [expr {round($centre_x * $dbu) - $module_width / 2}]
  set target_y [expr {round($centre_y * $dbu) - $module_height / 2}]
  set target_x [expr {$grid_x + round(double($target_x - $grid_x) / $site) * $site}]
  set target_y [expr {[$core yMin] + round(double($target_y - [$core yMin]) / $row_height) * $row_height}]
  foreach reach [list $::env(SPARE_MARGIN) 20 40] {
    set steps_x [expr {int($reach * $dbu / $site)}]
    set steps_y [expr {int($reach * $dbu / $row_height)}]
    set candidates {}
    for {set step_y -$steps_y} {$step_y <= $steps_y} {incr step_y} {
      for {set step_x -$steps_x} {$step_x <= $steps_x} {incr step_x} {
        set dx [expr {$step_x * $site}]
        set dy [expr {$step_y * $row_height}]
        if {hypot($dx, $dy) <= $reach * $dbu} {
          lappend candidates [list [expr {$dx * $dx + $dy * $dy}] [expr {$target_x + $dx}] [expr {$target_y + $dy}]]
        }
      }
    }
    set best ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate - x y
      set orients [module_fits $x $y $own_boxes $other_boxes]
      if {$orients eq ""} {
        continue
      }
      if {$reach > $::env(SPARE_MARGIN)} {
        return [list $x $y $orients]
      }
      set width [covered_width $x $y]
      if {$best eq "" || $width < [lindex $best 0]} {
        set best [list $width $x $y $orients]
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 end]
    }
  }
  return ""
}

# Targets: each unit box is split into the fewest equal cells whose half
# diagonal is at most the planning reach, with a module at each cell's
# centre. Larger boxes go first, and a box that the modules planned so
# far already cover gets none, such as a narrow piece beside a larger one.
set reach $::env(SPARE_REACH)
set plan_reach [expr {$reach - $::env(SPARE_MARGIN)}]

proc covered {box targets reach} {
  lassign $box x1 y1 x2 y2
  if {[llength $targets] == 0} {
    return 0
  }
  for {set x $x1} {$x <= $x2 + 4.99} {set x [expr {$x + 5.0}]} {
    for {set y $y1} {$y <= $y2 + 4.99} {set y [expr {$y + 5.0}]} {
      set point_x [expr {min($x, $x2)}]
      set point_y [expr {min($y, $y2)}]
      set near 0
      foreach target $targets {
        lassign $target tx ty
        if {hypot($point_x - $tx, $point_y - $ty) <= $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        return 0
      }
    }
  }
  return 1
}

proc box_targets {box reach} {
  lassign $box x1 y1 x2 y2
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  set best {}
  for {set columns 1} {$columns <= 100} {incr columns} {
    set half_x [expr {$width / $columns / 2.0}]
    if {$half_x >= $reach} {
      continue
    }
    set lines [expr {max(1, int(ceil($height / 2.0 / sqrt($reach * $reach - $half_x * $half_x) - 1e-9)))}]
    set count [expr {$columns * $lines}]
    set diagonal [expr {hypot($half_x, $height / $lines / 2.0)}]
    if {$best eq "" || $count < [lindex $best 0] || ($count == [lindex $best 0] && $diagonal < [lindex $best 3])} {
      set best [list $count $columns $lines $diagonal]
    }
  }
  lassign $best - columns lines
  set targets {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend targets [list [expr {$x1 + ($column + 0.5) * $width / $columns}] [expr {$y1 + ($line + 0.5) * $height / $lines}]]
    }
  }
  return $targets
}

# the unit prefixes as the database spells names, with brackets escaped
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc tie {ties_name level iterm} {
  upvar $ties_name ties
  set list [dict get $ties $level]
  for {set index 0} {$index < [llength $list]} {incr index} {
    lassign [lindex $list $index] net loads
    if {$loads < $::tie_loads} {
      $iterm connect $net
      lset list $index [list $net [expr {$loads + 1}]]
      dict set ties $level $list
      return
    }
  }
  error "spares: too few $level ties in a module"
}

set report [open $build/reports/spares.txt w]
puts $report "# name master x y unit (cell centres in um)"
set placed_boxes {}
set kind_count [dict create]
set spare_area 0.0
set spare_flops 0
set worst_shift 0.0
set displaced 0.0
puts "Spare modules"
foreach {unit prefixes} [concat $unit_prefixes [port_units]] {
  set own_boxes [dict get $unit_boxes $unit]
  set other_boxes {}
  dict for {other boxes} $unit_boxes {
    if {$other ne $unit} {
      foreach box $boxes {
        lappend other_boxes [lmap value $box {expr {round($value * $dbu)}}]
      }
    }
  }
  set targets {}
  set by_area {}
  foreach box $own_boxes {
    lassign $box x1 y1 x2 y2
    lappend by_area [list [expr {($x2 - $x1) * ($y2 - $y1)}] $box]
  }
  foreach item [lsort -real -decreasing -index 0 $by_area] {
    set box [lindex $item 1]
    if {![covered $box $targets $plan_reach]} {
      lappend targets {*}[box_targets $box $plan_reach]
    }
  }

  set prefix [database_name [lindex $prefixes 0]]
  set flop_net [dict get $clock_net $unit]
  set module 0
  foreach target $targets {
    lassign $target target_x target_y
    set place [legal_place $target_x $target_y $own_boxes [concat $other_boxes $placed_boxes]]
    if {$place eq ""} {
      error [format "spares: no legal place for a module of %s near (%.1f, %.1f)" $unit $target_x $target_y]
    }
    lassign $place x y orients
    lappend placed_boxes [list $x $y [expr {$x + $module_width}] [expr {$y + $module_height}]]
    set shift [expr {hypot([microns $x] + [microns $module_width] / 2 - $target_x, \
      [microns $y] + [microns $module_height] / 2 - $target_y)}]
    set worst_shift [expr {max($worst_shift, $shift)}]
    set displaced [expr {$displaced + [covered_width $x $y] * $row_height}]

    # the module's scan enable is that of its unit's nearest scan flop
    set nearest ""
    foreach flop [dict get $unit_sce_flops $unit] {
      lassign $flop flop_x flop_y net
      set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set scan_enable $net
      }
    }

    # cells, named for the unit, the module, the kind and a count
    set made [dict create]
    set cells {}
    foreach cell $layout {
      lassign $cell master row offset
      # A port box's module has no flop: the box lies at the edge, away from
      # the flops of its clock, and one flop there cost the free clk_reg
      # tree 36 buffers and about 60 uW at idle (run r24).
      if {[dict exists $port_units $unit] && [lsearch -exact $flop_masters $master] >= 0} {
        continue
      }
      set kind [regsub {_1$} [regsub {^sg13g2_} [$master getName] ""] ""]
      set count [expr {[dict exists $made $kind] ? [dict get $made $kind] : 0}]
      dict set made $kind [expr {$count + 1}]
      set name [format "%sspare_%02d_%s_%d" $prefix $module $kind $count]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [lindex $orients $row]
      $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
      $inst setPlacementStatus FIRM
      lappend cells $inst
      dict incr kind_count $kind
      set spare_area [expr {$spare_area + [area_of $master]}]
      set box [$inst getBBox]
      puts $report [format "%s %s %.3f %.3f %s" [string map {\\ ""} $name] [$master getName] \
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $unit]
    }

    # Ties, then every tied pin on the next tie of its level with room. A
    # net may not share its tie cell's name, which a Verilog netlist can't
    # hold.
    set ties [dict create low {} high {}]
    foreach inst $cells {
      if {[$inst getMaster] eq $tie_low || [$inst getMaster] eq $tie_high} {
        set level [expr {[$inst getMaster] eq $tie_low ? "low" : "high"}]
        set net_name [format "%sspare_%02d_%s_%d" $prefix $module $level [llength [dict get $ties $level]]]
        set net [odb::dbNet_create $block $net_name]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $net
          }
        }
        dict lappend ties $level [list $net 0]
      }
    }
    foreach inst $cells {
      set master [$inst getMaster]
      if {$master eq $tie_low || $master eq $tie_high} {
        $inst setDoNotTouch 1
      } elseif {[lsearch -exact $flop_masters $master] >= 0} {
        tie ties low [$inst findITerm D]
        tie ties high [$inst findITerm RESET_B]
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm CLK] connect $flop_net
        incr spare_flops
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            tie ties low $iterm
          }
        }
        $inst setDoNotTouch 1
      }
    }
    incr module
  }
  puts [format "  %-10s %3d modules" $unit $module]
}
close $report

# summary
set modules [llength $placed_boxes]
puts [format "Spare cells: %d modules, %d cells, %.0f um2, %.2f%% of the %.0f um2 of standard cells" \
  $modules [tcl::mathop::+ {*}[dict values $kind_count]] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
dict for {kind count} $kind_count {
  puts [format "  %-10s %5d" $kind $count]
}
puts [format "  %d spare flops, each module at most %.1f um from its planned centre" $spare_flops $worst_shift]
puts [format "  %.0f um2 of the first placement's cells stood where the modules are" [microns [microns $displaced]]]

write_db $build/3_1_spares.odb
