# Routing obstructions that keep one Via1 landing free on every open output of a spare cell

# Tracks of one direction between two coordinates, from a uniform grid
proc spare_tracks {grid low high} {
  set origin [lindex $grid 0]
  set pitch [expr {[lindex $grid 1] - $origin}]
  set first [expr {max(0, ($low - $origin + $pitch - 1) / $pitch)}]
  set last [expr {min([llength $grid] - 1, ($high - $origin) / $pitch)}]
  set tracks {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend tracks [expr {$origin + $index * $pitch}]
  }
  return $tracks
}

# Each open output of a spare gets one Metal2 obstruction, a strip as wide
# as a Metal2 wire and as long as the minimum area needs, over the Via1
# landing on the pin that lies farthest from the cell's other pins. On the
# release 1.3 base, obstructions over the whole pin left the tie nets of the
# neighbouring inputs no room: 7,665 router violations against them when
# grown by the spacing, and one minimum-area fault without. Inputs get none,
# because each one sits on a tie net that must land a Via1 on it, and that
# landing is where an ECO reaches the pin once it moves the pin off the tie.
# Signal routing starts on Metal2, so Metal1 needs no obstruction. The
# obstructions carry a property, because release_spare_pins runs in a later
# session.
proc keep_spare_pins_free {block} {
  set tech [[$block getDataBase] getTech]
  set metal1 [$tech findRoutingLayer 1]
  set metal2 [$tech findRoutingLayer 2]
  if {[odb::dbIntProperty_find $block spare_pin_obstructions] ne "NULL"} {
    error "spare pins: the obstructions are in place already"
  }

  # Metal1 landings of the kit's default single-cut Via1 vias
  set landings {}
  foreach via [$tech getVias] {
    if {![$via isDefault]} {
      continue
    }
    set bottom {}
    set cuts 0
    set top 0
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq $metal1} {
        set bottom [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$layer eq $metal2} {
        set top 1
      } elseif {[$layer getType] eq "CUT"} {
        incr cuts
      }
    }
    if {$bottom ne {} && $top && $cuts == 1 && $bottom ni $landings} {
      lappend landings $bottom
    }
  }
  if {$landings eq {}} {
    error "spare pins: no default single-cut via between [$metal1 getName] and [$metal2 getName]"
  }

  set half_width [expr {[$metal2 getWidth] / 2}]
  set half_length [expr {max($half_width, int(ceil([$metal2 getArea] / double([$metal2 getWidth]) / 2)))}]
  set grid [$block findTrackGrid $metal2]
  set columns [$grid getGridX]
  set lines [$grid getGridY]

  set ties [list $::env(SPARE_TIE_LOW) $::env(SPARE_TIE_HIGH)]
  set spares 0
  set count 0
  set off_grid 0
  set closest inf
  foreach inst [$block getInsts] {
    if {![regexp {spare_\d+_[a-z0-9]+_\d+$} [$inst getName]] || [[$inst getMaster] getName] in $ties} {
      continue
    }
    incr spares
    set transform [$inst getTransform]

    # Metal1 shapes of every pin, in place
    set shapes [dict create]
    foreach iterm [$inst getITerms] {
      set rects {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] eq $metal1} {
            set rect [$shape getBox]
            $transform apply $rect
            lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          }
        }
      }
      dict set shapes [[$iterm getMTerm] getName] $rects
    }

    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set others {}
      dict for {name rects} $shapes {
        if {$name ne $pin} {
          lappend others {*}$rects
        }
      }

      # Landings on the track grid first. A pin with none there is tried at
      # the centre lines of its shapes, as the router does (xor2_1 X).
      set best ""
      foreach pass {grid centres} {
        foreach rect [dict get $shapes $pin] {
          lassign $rect x1 y1 x2 y2
          set xs [spare_tracks $columns $x1 $x2]
          set ys [spare_tracks $lines $y1 $y2]
          if {$pass eq "centres"} {
            lappend xs [expr {($x1 + $x2) / 2}]
            lappend ys [expr {($y1 + $y2) / 2}]
          }
          foreach x $xs {
            foreach y $ys {
              set fits 0
              foreach landing $landings {
                lassign $landing lx1 ly1 lx2 ly2
                if {$x + $lx1 >= $x1 && $x + $lx2 <= $x2 && $y + $ly1 >= $y1 && $y + $ly2 <= $y2} {
                  set fits 1
                }
              }
              if {!$fits} {
                continue
              }
              set strip [list [expr {$x - $half_width}] [expr {$y - $half_length}] \
                [expr {$x + $half_width}] [expr {$y + $half_length}]]
              set clearance inf
              foreach other $others {
                set dx [expr {max(0, [lindex $other 0] - [lindex $strip 2], [lindex $strip 0] - [lindex $other 2])}]
                set dy [expr {max(0, [lindex $other 1] - [lindex $strip 3], [lindex $strip 1] - [lindex $other 3])}]
                set clearance [expr {min($clearance, hypot($dx, $dy))}]
              }
              if {$best eq "" || $clearance > [lindex $best 0]} {
                set best [list $clearance $strip]
              }
            }
          }
        }
        if {$best ne ""} {
          break
        }
        incr off_grid
      }
      if {$best eq ""} {
        error "spare pins: no Via1 landing on [$inst getName]/$pin"
      }

      set closest [expr {min($closest, [lindex $best 0])}]
      set obstruction [odb::dbObstruction_create $block $metal2 {*}[lindex $best 1]]
      odb::dbIntProperty_create $obstruction spare_pin 1
      incr count
    }
  }

  if {$spares == 0} {
    error "spare pins: no spare cells in the design"
  }
  odb::dbIntProperty_create $block spare_pin_obstructions $count
  puts [format "Spare pins: %d %s obstructions over the open outputs of %d spare cells, %d off the track grid,\
    the nearest %.3f um from another pin of its cell" $count [$metal2 getName] $spares $off_grid \
    [expr {$closest / double([$tech getDbUnitsPerMicron])}]]
  return $count
}

# Exactly the obstructions that keep_spare_pins_free made are removed, and
# their count must match its own.
proc release_spare_pins {block} {
  set made [odb::dbIntProperty_find $block spare_pin_obstructions]
  if {$made eq "NULL"} {
    error "spare pins: no obstructions were made in this database"
  }

  set count 0
  foreach obstruction [$block getObstructions] {
    if {[odb::dbIntProperty_find $obstruction spare_pin] ne "NULL"} {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  if {$count != [$made getValue]} {
    error "spare pins: $count obstructions found, [$made getValue] were made"
  }
  odb::dbProperty_destroy $made
  puts "Spare pins: $count obstructions released, [llength [$block getObstructions]] others stay"
  return $count
}
