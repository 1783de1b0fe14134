# Cut resistances for extraction

# The database keeps the kit's via resistances of a tenth of the technology
# LEF's, which suit the placement estimates. Every extraction takes each cut
# layer's resistance from the technology LEF instead, as sign-off does. With
# the small values FB4's A_DIN[50] read 654 ohms and a slew of 0.367 ns in
# the flow against 1,366 ohms and 0.617 ns at sign-off (run r40), so the
# routed repair never saw it over the SRAM's limit.
proc lef_cut_resistance {} {
  set tech [ord::get_db_tech]
  set file [open $::env(TECH_LEF)]
  set layer ""
  set count 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      incr count
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $file
  if {$count == 0} {
    error "lef_cut_resistance: no cut layer resistance in $::env(TECH_LEF)"
  }
}
