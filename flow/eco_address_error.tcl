# Address-error interrupt as a metal-only ECO on the register block's spare cells

set ::clock_tree_built 1
set base $::env(ECO_BASE_DIR)
set design_in $base/7_eco.odb
source [file join [file dirname [info script]] load.tcl]
set_routing_layers -signal $::env(ROUTE_LAYERS)
set reports $build/reports
file mkdir $reports

read_spef $base/final.spef
with_output_to_variable slack_before {
  foreach scene [sta::scenes] {
    puts "base, [$scene name] corner"
    report_checks -scene [$scene name] -path_delay max -digits 3
    report_checks -scene [$scene name] -path_delay min -digits 3
  }
}

# cells and places of the base, to prove afterwards that none changed
set cells_before {}
foreach inst [$block getInsts] {
  lappend cells_before [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Points of the base netlist that the change joins. Registers keep their RTL
# names through the flow, so the logic between them is found from those.
proc register_net {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no register $name in the base"
  }
  return [[$inst findITerm $pin] getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "ECO: net [$net getName] has no driving cell"
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "ECO: [$inst getName] is [[$inst getMaster] getName], not $pattern, so the base is not built as this patch expects"
  }
}

set signal [dict create]
foreach bit {0 1 2 3 4 5} {
  dict set signal host_word$bit [register_net "u_regs.host_word\[$bit\]\$_DFF_PN0_" Q]
}
dict set signal access [register_net {u_regs.access$_DFF_PN0_} Q]
dict set signal host_we [register_net {u_regs.host_we$_DFF_PN0_} Q]
dict set signal host_wdata5 [register_net {u_regs.host_wdata[5]$_DFF_PN0_} Q]
dict set signal write_select2 [register_net {u_regs.write_select[2]$_DFF_PN0_} Q]
dict set signal write_select3 [register_net {u_regs.write_select[3]$_DFF_PN0_} Q]
foreach word {0 2 3} {
  dict set signal read_select$word [register_net "u_regs.read_select\[$word\]\$_DFF_PN0_" Q]
}
dict set signal read_data5 [register_net {u_regs.reg_rdata[5]$_DFF_PN0_} D]
dict set signal read_data9 [register_net {u_regs.reg_rdata[9]$_DFF_PN0_} D]
# write_select[2] has no load to spare, so the mux takes its inverter's output
foreach iterm [[dict get $signal write_select2] getITerms] {
  if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
    dict set signal write_select2_n [[[$iterm getInst] findITerm Y] getNet]
  }
}

# Every touched net is routed again on the ECO's layers, so a net whose
# base wire reaches higher loses those shapes. Where there is a choice, such
# a net comes last.
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
set eco_top [[$tech findLayer [lindex [split $::env(ECO_LAYERS) -] 1]] getRoutingLevel]
proc above_eco_layers {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $::walk begin $wire
    while {[$::walk next $::shape]} {
      if {[$::shape isVia]} {
        set via [$::shape getTechVia]
        if {$via eq "NULL"} {
          set via [$::shape getVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$::shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > $::eco_top} {
        return 1000000000
      }
    }
  }
  return 0
}

# A signal may also be taken from a buffered copy of it with a load to
# spare, the nearest first after the rule above, and a net that is already
# routed again costs nothing more. The patch itself keeps the signal's own
# net within the fanout limit.
proc source_copy {net near} {
  set copies [list $net]
  for {set i 0} {$i < [llength $copies]} {incr i} {
    foreach iterm [[lindex $copies $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend copies [[$inst findITerm X] getNet]
      }
    }
  }
  set best ""
  foreach copy $copies {
    if {$copy ne $net && [llength [$copy getITerms]] > 8} {
      continue
    }
    set cost [expr {[dict exists $::touched [$copy getName]] ? 0 : [above_eco_layers $copy]}]
    set distance ""
    foreach iterm [$copy getITerms] {
      lassign [centre [$iterm getInst]] x y
      set d [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
      if {$distance eq "" || $d < $distance} {
        set distance $d
      }
    }
    if {$distance ne ""} {
      set cost [expr {$cost + $distance}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $copy
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "ECO: [$net getName] and its copies have no load to spare"
  }
  return $best
}

# The kit allows a fanout of 8, so each new flop takes the nearest branch
# of the register reset that still has room. These flops are all reset by
# the register domain's reset alone.
set reset_nets {}
foreach inst [$block getInsts] {
  if {[string match {u_regs.[hirw]*$_DFF*} [$inst getName]]} {
    set net [[$inst findITerm RESET_B] getNet]
    if {[llength [$net getITerms]] < 8 && [lsearch -exact $reset_nets $net] < 0} {
      lappend reset_nets $net
    }
  }
}
proc nearest_reset {near} {
  set best ""
  foreach net $::reset_nets {
    lassign [centre [driver_of $net]] x y
    set distance [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1]) + [above_eco_layers $net]}]
    if {[llength [$net getITerms]] < 8 && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Synthesis built reg_irq's enable as logic: irq_hold = !((!reg_irq | update) & irq_next_n)
# and irq_next_n = !((low_bits_a | low_bits_b) & update), where one of the two
# low-bit terms is an inverter of an a22oi.
set irq_hold [driver_of [register_net {u_regs.reg_irq$_DFFE_PN0P_} D]]
expect_master $irq_hold sg13g2_o21ai_*
set irq_next_n [driver_of [[$irq_hold findITerm B1] getNet]]
expect_master $irq_next_n sg13g2_o21ai_*
set update_net [[$irq_next_n findITerm B1] getNet]
foreach pin {A1 A2} {
  if {[[$irq_hold findITerm $pin] getNet] eq $update_net} {
    set update_pin $pin
  }
  set term_driver [driver_of [[$irq_next_n findITerm $pin] getNet]]
  if {[string match sg13g2_inv_* [[$term_driver getMaster] getName]]} {
    set low_bits_pin $pin
    dict set signal low_bits_n [[$term_driver findITerm A] getNet]
  }
}
if {![info exists update_pin] || ![info exists low_bits_pin]} {
  error "ECO: reg_irq's enable logic is not built as this patch expects"
}
dict set signal irq_update $update_net
set update_or [driver_of $update_net]
foreach iterm [$update_or getITerms] {
  if {[$iterm getNet] eq [dict get $signal write_select3]} {
    set update_select3_pin $iterm
  }
}

# The ID's version bit 8 comes from read_select[0] through one AOI input in
# the cone of reg_rdata[8]. It is found by walking back from the flop.
proc read_select0_nets {} {
  set nets [list [register_net {u_regs.read_select[0]$_DFF_PN0_} Q]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}
set select0 [read_select0_nets]
set version_pins {}
set frontier [list [register_net {u_regs.reg_rdata[8]$_DFF_PN0_} D]]
for {set depth 0} {$depth < 6} {incr depth} {
  set next {}
  foreach net $frontier {
    set inst [driver_of $net]
    if {[[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[lsearch -exact $select0 [$iterm getNet]] >= 0} {
        lappend version_pins $iterm
      } else {
        lappend next [$iterm getNet]
      }
    }
  }
  set frontier $next
}
if {[llength $version_pins] != 1} {
  error "ECO: read_select\[0\] reaches reg_rdata\[8\] at [llength $version_pins] pins, expected one"
}
set version_pin [lindex $version_pins 0]
expect_master [$version_pin getInst] sg13g2_a2*oi_*
if {[llength [[[[$version_pin getInst] findITerm Y] getNet] getITerms]] != 2} {
  error "ECO: the ID term of bit 8 is shared with other bits"
}

# The term loses read_select[0] by a bypass rather than by moving the AOI's
# pin, so that read_select[0], which runs up to Metal5, only gains pins and
# keeps its wires. With read_select[0] high the bypass gives the AOI's
# value for that input at 0: the NAND of the other pair, or the inverse of
# the single input.
set version_aoi [$version_pin getInst]
set version_input [[$version_pin getMTerm] getName]
set other_inputs [dict get {A1 {B1} A2 {B1} B1 {A1 A2} B2 {A1 A2}} $version_input]
if {[string match sg13g2_a22oi_* [[$version_aoi getMaster] getName]]} {
  set other_inputs [dict get {A1 {B1 B2} A2 {B1 B2} B1 {A1 A2} B2 {A1 A2}} $version_input]
}
foreach pin $other_inputs index {0 1} {
  if {$pin ne ""} {
    dict set signal version_other$index [[$version_aoi findITerm $pin] getNet]
  }
}
dict set signal version_term [[$version_aoi findITerm Y] getNet]
set version_load {}
foreach iterm [[dict get $signal version_term] getITerms] {
  if {[$iterm getInst] ne $version_aoi} {
    set version_load $iterm
  }
}

# Spares are "<unit>spare_<module>_<kind><n>" with inputs on their module's
# tie cells and outputs open. One is free while its output is unconnected;
# a spare flop is free while its D is on a tie net.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      return [expr {[$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] == 1}]
    }
    if {$name eq "D"} {
      return [string match sg13g2_tie* [[[driver_of [$iterm getNet]] getMaster] getName]]
    }
  }
  return 0
}

# Gates may come from any unit's modules, the nearest first. The two new
# registers are on clk_reg, whose spare flops stand in the register clock
# side and in the register port's box alone.
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *spare_* $name] || ![spare_is_free $inst]} {
    continue
  }
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]
      && ![string match u_regs.spare_* $name] && ![string match ports_register.spare_* $name]} {
    continue
  }
  lappend spares $inst
}

# A spare's pins had no net in the base, so other nets' Metal2 may run
# right over them. The ECO's router holds those wires, so such a spare can't
# be reached and is passed over.
set pin_margin 0
set tile [expr {10 * $dbu}]
set pin_tiles [dict create]
foreach inst $spares {
  set own_nets [lmap iterm [$inst getITerms] {$iterm getNet}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set pin_box [list [expr {[$box xMin] - $pin_margin}] [expr {[$box yMin] - $pin_margin}] \
      [expr {[$box xMax] + $pin_margin}] [expr {[$box yMax] + $pin_margin}]]
    lassign $pin_box x0 y0 x1 y1
    for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
      for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
        dict lappend pin_tiles $tx,$ty [list $inst {*}$pin_box $own_nets]
      }
    }
  }
}
set shut [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    if {"Metal2" ni $layers} {
      continue
    }
    set box [$shape getBox]
    for {set tx [expr {[$box xMin] / $tile}]} {$tx <= [$box xMax] / $tile} {incr tx} {
      for {set ty [expr {[$box yMin] / $tile}]} {$ty <= [$box yMax] / $tile} {incr ty} {
        if {![dict exists $pin_tiles $tx,$ty]} {
          continue
        }
        foreach entry [dict get $pin_tiles $tx,$ty] {
          lassign $entry inst x0 y0 x1 y1 own_nets
          if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1
              && $net ni $own_nets} {
            dict set shut $inst 1
          }
        }
      }
    }
  }
}
set spares [lmap inst $spares {expr {[dict exists $shut $inst] ? [continue] : $inst}}]
puts "ECO: [llength $spares] free spare cells, [dict size $shut] others passed over for wires across their pins"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc take_spare {masters near} {
  set best ""
  foreach inst $::spares {
    if {[[$inst getMaster] getName] ni $masters} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare $masters left"
  }
  set ::spares [lsearch -all -inline -not -exact $::spares $best]
  return $best
}

set ties {}
foreach inst [$block getInsts] {
  if {[string match *spare_* [$inst getName]] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}

proc nearest_tie {master near} {
  set best ""
  foreach inst $::ties {
    if {[[$inst getMaster] getName] ne $master} continue
    set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
    set full [expr {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 8}]
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
    # a tie with a free load comes before any full one
    set distance [expr {$distance + $full * 1000000000}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [[$best findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
}

# every net whose pins change is routed again
# Spare gates are dont_touch, so each is let go for its reconnection and held
# again after it.
set touched [dict create]
set lost [dict create]
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    dict set ::lost [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
  $inst setDoNotTouch $held
}

# The two new registers. Spare flops already hang on the free clk_reg tree
# and in a scan chain, so only D and RESET_B move.
set status_anchor [centre [$block findInst {u_regs.irq_status[4]$_DFFE_PN0P_}]]
set irq_status5 [take_spare sg13g2_sdfrbpq_1 $status_anchor]
set irq_en5 [take_spare sg13g2_sdfrbpq_1 [centre [$block findInst {u_regs.irq_en[4]$_DFF_PN0_}]]]
foreach flop [list $irq_status5 $irq_en5] name {irq_status5 irq_en5} {
  move_pin [$flop findITerm RESET_B] [nearest_reset [centre $flop]]
  set output [$flop findITerm Q]
  if {[$output getNet] eq "NULL"} {
    move_pin $output [odb::dbNet_create $block u_regs.eco_$name]
  }
  dict set signal $name [$output getNet]
}

# The patch, one spare gate a row: output, kind, and its inputs by pin. A
# name in the patch's own column is a row above, tie_high and tie_low are
# the nearest spare module's tie cells.
set patch {
  word_high_n     sg13g2_a21oi_1 {A1 host_word4 A2 host_word3 B1 host_word5}
  word_pick       sg13g2_mux2_1  {A0 host_word4 A1 host_word3 S host_word1}
  word_low_n      sg13g2_nand2_1 {A host_word2 B host_word0}
  word_mid_n      sg13g2_mux2_1  {A0 tie_high A1 word_low_n S word_pick}
  write_n         sg13g2_nand2_1 {A access B host_we}
  address_error   sg13g2_a21oi_1 {A1 word_high_n A2 word_mid_n B1 write_n}
  select3_n       sg13g2_inv_1   {A write_select3}
  select3         sg13g2_inv_1   {A select3_n}
  clear5_n        sg13g2_nand2_1 {A select3 B host_wdata5}
  status5_next_n  sg13g2_a21oi_1 {A1 irq_status5 A2 clear5_n B1 address_error}
  status5_next    sg13g2_inv_1   {A status5_next_n}
  enable5_next    sg13g2_mux2_1  {A0 host_wdata5 A1 irq_en5 S write_select2_n}
  irq_update_new  sg13g2_mux2_1  {A0 irq_update A1 tie_high S address_error}
  pending5_n      sg13g2_nand2_1 {A status5_next B enable5_next}
  pending_low     sg13g2_nand2_1 {A low_bits_n B pending5_n}
  read5_n         sg13g2_a21oi_1 {A1 read_select2 A2 irq_en5 B1 read_data5}
  read5_status_n  sg13g2_nand2_1 {A read_select3 B irq_status5}
  read5           sg13g2_nand2_1 {A read5_n B read5_status_n}
  read9           sg13g2_mux2_1  {A0 read_data9 A1 tie_high S read_select0}
}
if {[llength $other_inputs] == 2} {
  lappend patch version_other_n sg13g2_nand2_1 {A version_other0 B version_other1}
} else {
  lappend patch version_other_n sg13g2_inv_1 {A version_other0}
}
lappend patch version_bypass sg13g2_mux2_1 {A0 version_term A1 version_other_n S read_select0}

# Gates are taken in patch order, each nearest to the cells that drive it.
set used {}
foreach {output kind inputs} $patch {
  set xs {}
  set ys {}
  foreach {pin name} $inputs {
    if {[dict exists $signal $name]} {
      lassign [centre [driver_of [dict get $signal $name]]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set near [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
  # An inverter may also be a spare NAND2 with one input tied high, the
  # nearer of the two, because the inverters near the registers are few.
  set kinds [list $kind]
  if {$kind eq "sg13g2_inv_1"} {
    lappend kinds sg13g2_nand2_1
  }
  set gate [take_spare $kinds $near]
  set master [[$gate getMaster] getName]
  if {$master ne $kind} {
    lappend inputs B tie_high
  }
  foreach {pin name} $inputs {
    switch $name {
      tie_high { set net [nearest_tie sg13g2_tiehi [centre $gate]] }
      tie_low { set net [nearest_tie sg13g2_tielo [centre $gate]] }
      default { set net [source_copy [dict get $signal $name] [centre $gate]] }
    }
    move_pin [$gate findITerm $pin] $net
  }
  set net [odb::dbNet_create $block u_regs.eco_$output]
  move_pin [$gate findITerm [expr {[string match sg13g2_mux2_* $master] ? "X" : "Y"}]] $net
  dict set signal $output $net
  lappend used [list $output [$gate getName] $master [$gate getLocation]]
}

# loads of the base that move onto the patch
move_pin [$irq_status5 findITerm D] [dict get $signal status5_next]
move_pin [$irq_en5 findITerm D] [dict get $signal enable5_next]
move_pin [$irq_hold findITerm $update_pin] [dict get $signal irq_update_new]
move_pin $update_select3_pin [dict get $signal select3]
move_pin [$irq_next_n findITerm B1] [dict get $signal irq_update_new]
move_pin [$irq_next_n findITerm $low_bits_pin] [dict get $signal pending_low]
move_pin [[$block findInst {u_regs.reg_rdata[5]$_DFF_PN0_}] findITerm D] [dict get $signal read5]
move_pin [[$block findInst {u_regs.reg_rdata[9]$_DFF_PN0_}] findITerm D] [dict get $signal read9]
move_pin $version_load [dict get $signal version_bypass]

set mapping [open $reports/eco_address_error_cells.txt w]
puts $mapping "irq_status\[5\] [$irq_status5 getName] [$irq_status5 getLocation]"
puts $mapping "irq_en\[5\] [$irq_en5 getName] [$irq_en5 getLocation]"
foreach row $used {
  puts $mapping [join $row " "]
}
puts $mapping "ID bit 8 term bypassed: [$version_aoi getName]/$version_input"
close $mapping

# Every touched net is routed again whole, in a session of its own that
# holds all other wiring fixed (flow/eco_route.tcl), so its old wire goes.
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again, [dict size $lost] of them lost a pin"
set listing [open $reports/eco_address_error_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] "\n"]
close $listing

# No cell may move, change or be added.
set cells_after {}
foreach inst [$block getInsts] {
  lappend cells_after [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
if {$cells_after ne $cells_before} {
  error "ECO: the cells differ from the base"
}

write_def $build/7_1_eco_patched.def
set slack_report [open $reports/eco_address_error_slack_base.rpt w]
puts $slack_report $slack_before
close $slack_report
