# ECO trial: every output port buffer more than 50 um from its pin moves to
# the row next to that pin, so that it drives the wire to the pin

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^output[0-9]+$} [$inst getName]]} {
    continue
  }
  set pin_box ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    }
  }
  if {$pin_box eq ""} {
    continue
  }
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [$inst getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) < 50 * $dbu} {
    continue
  }
  if {$pin_y > [$core yMax]} {
    set new_y [expr {[$core yMax] - 2 * $row_height}]
  } else {
    set new_y [expr {[$core yMin] + $row_height}]
  }
  $inst setLocation $pin_x $new_y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "ECO trial: $moved output port buffers moved to their pins"
