# Picture of the ECO's rerouted nets over the register block, from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the nets that the ECO routed, one name a line
set listing [open $::env(ECO_NETS)]
set rerouted [split [string trim [read $listing]] "\n"]
close $listing

# Only those nets keep their wires, so that they stand out over the cells.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  } elseif {[lsearch -exact $rerouted [$net getName]] < 0 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# the box of the rerouted wires, with a margin
set x1 ""
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x1 eq "" || [$box xMin] < $x1} { set x1 [$box xMin] }
    if {$x1 eq "" || ![info exists y1] || [$box yMin] < $y1} { set y1 [$box yMin] }
    if {![info exists x2] || [$box xMax] > $x2} { set x2 [$box xMax] }
    if {![info exists y2] || [$box yMax] > $y2} { set y2 [$box yMax] }
  }
}
set margin [expr {20 * $dbu}]
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
  expr {$value / double($dbu)}
}]
puts "ECO picture: [llength $rerouted] nets, area $area um"
save_image -area $area -width 1400 $::env(PICTURE_PNG)
