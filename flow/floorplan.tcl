# Floorplan: outline from the synthesized area, keep-out, SRAMs and pins

set design_in $::env(BUILD_DIR)/1_synth.v
source [file join [file dirname [info script]] load.tcl]
set db [ord::get_db]

# area to place, with every flop counted as the scan flop that replaces it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    continue
  }
  set scan_master [$db findMaster [regsub {^sg13g2_(dfrbp)} [$master getName] {sg13g2_s\1}]]
  if {$scan_master ne "NULL"} {
    set master $scan_master
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

# outline of the given aspect whose core, a margin inside the die, holds
# the area at the target utilization: (aspect h - 2m)(h - 2m) = core
set util $::env(CORE_UTILIZATION)
set aspect $::env(ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set keepout_size $::env(KEEPOUT_SIZE)
set channel $::env(SRAM_CHANNEL)
set keepout_in_core [expr {($keepout_size - $margin) ** 2}]
set core_need [expr {($cell_area + $macro_area) / $util + $keepout_in_core}]
set quad_b [expr {2.0 * $margin * ($aspect + 1)}]
set quad_c [expr {4.0 * $margin * $margin - $core_need}]
set die_height [expr {($quad_b + sqrt($quad_b * $quad_b - 4.0 * $aspect * $quad_c)) / (2.0 * $aspect)}]
set die_width [expr {$aspect * $die_height}]

# the north strip needs three frame buffers, two channels and half a channel at each end
set fb_master [$db findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist]
set bank_master [$db findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
set fb_width [expr {double([$fb_master getWidth]) / $dbu}]
set fb_height [expr {double([$fb_master getHeight]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set strip_width [expr {3 * $fb_width + 3 * $channel + 2 * $margin}]
if {$die_width < $strip_width} {
  set die_width $strip_width
  set die_height [expr {$core_need / ($die_width - 2 * $margin) + 2 * $margin}]
}

# the middle between the strips must hold both banks and four capture rows
set capture_row $::env(CAPTURE_ROW)
set south_y $::env(SOUTH_STRIP_Y)
set stack_height [expr {$south_y + 2 * $fb_height + 2 * $bank_height + 4 * $capture_row + $margin}]
if {$die_height < $stack_height} {
  set die_height $stack_height
}

set site_width 0.48
set row_height 3.78
set core_width [expr {ceil(($die_width - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {ceil(($die_height - 2 * $margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# The outline was fixed at RTL freeze from this derivation, and later
# netlists are placed in it, so that an ECO leaves the die as it was.
if {[info exists ::env(FROZEN_DIE)] && $::env(FROZEN_DIE) ne ""} {
  puts [format "  derived die %.2f x %.2f um, frozen die %s um" $die_width $die_height $::env(FROZEN_DIE)]
  lassign $::env(FROZEN_DIE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
}

puts "Outline derivation"
puts [format "  standard cells with scan flops  %10.0f um2" $cell_area]
puts [format "  SRAMs                           %10.0f um2" $macro_area]
puts [format "  at %.0f%% utilization              %10.0f um2" [expr {100 * $util}] [expr {($cell_area + $macro_area) / $util}]]
puts [format "  keep-out inside the core        %10.0f um2" $keepout_in_core]
puts [format "  core needed                     %10.0f um2" $core_need]
puts [format "  the north strip needs a die width of %.1f um" $strip_width]
puts [format "  the SRAM stack needs a die height of %.1f um" $stack_height]
puts [format "  die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um, margin %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $margin]
puts [format "  utilization %.1f%% of the core outside the keep-out" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_in_core)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# keep-out for the fuse bank at the southwest corner
set keepout [expr {round($keepout_size * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout} {
    continue
  }
  set site [$row getSite]
  set step [$site getWidth]
  set x_start [$box xMin]
  set x_end [$box xMax]
  set x_new [expr {$x_start + (($keepout - $x_start + $step - 1) / $step) * $step}]
  set name [$row getName]
  set orient [$row getOrient]
  set y_row [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x_new $y_row $orient HORIZONTAL [expr {($x_end - $x_new) / $step}] $step
}
odb::dbBlockage_create $block 0 0 $keepout $keepout
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer 0 0 $keepout $keepout
  }
}

# SRAMs found by their masters, in the order of their names
set frame_buffers {}
set banks {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    if {[string match *u_history* [$inst getName]]} {
      set history $inst
    } else {
      lappend frame_buffers [$inst getName]
    }
  } elseif {$master_name eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    lappend banks [$inst getName]
  }
}
set frame_buffers [lsort -dictionary $frame_buffers]
set banks [lsort -dictionary $banks]
if {[llength $frame_buffers] != 5 || ![info exists history]} {
  error "expected five frame buffers and one history SRAM, found [llength $frame_buffers] frame buffers"
}

set core_top [expr {$die_height - $margin}]
set centre [expr {$die_width / 2.0}]
set north_y [expr {$core_top - $fb_height}]
set south_top [expr {$south_y + $fb_height}]
set fb0_x [expr {$centre - $fb_width / 2.0}]
set west_x [expr {$fb0_x - $channel - $fb_width}]
set east_x [expr {$fb0_x + $fb_width + $channel}]

# Each engine's banks sandwich it with their pins facing each other. The upper
# bank sits a capture row below the north strip, and the lower one leaves the
# rest of the middle to the band unit. The height between them is shared in
# proportion to the two units' cell areas, so that each gets its area.
source [file join [file dirname [info script]] unit_areas.tcl]
set unit_areas [unit_cell_areas $block]

# Another grade of the block takes the same place in the chip, so it sizes
# the SRAM rows and unit areas from the cell areas of the base's floorplan.
if {[info exists ::env(UNIT_AREAS_REFERENCE)] && $::env(UNIT_AREAS_REFERENCE) ne ""} {
  set file [open $::env(UNIT_AREAS_REFERENCE)]
  set reference [read $file]
  close $file
  set matched 0
  foreach {- unit area} [regexp -all -inline {"name": "(\w+)"[^\n]*"cell_area": ([0-9.]+)} $reference] {
    if {[dict exists $unit_areas $unit]} {
      puts [format "  unit %-10s cells %9.0f um2, sized as %9.0f um2 from %s" $unit [dict get $unit_areas $unit] \
        $area $::env(UNIT_AREAS_REFERENCE)]
      dict set unit_areas $unit $area
      incr matched
    }
  }
  if {$matched != [llength $unit_prefixes] / 2 + 1} {
    error "floorplan: $::env(UNIT_AREAS_REFERENCE) gives $matched unit areas"
  }
}
set engine_share [expr {[dict get $unit_areas engine0] / ([dict get $unit_areas engine0] + [dict get $unit_areas band0])}]
puts [format "  engine share of the middle height %.3f" $engine_share]
set upper_bank_y [expr {$north_y - $capture_row - $bank_height}]
set engine_span [expr {$engine_share * ($upper_bank_y - $south_top - $capture_row - $bank_height)}]
set lower_bank_y [expr {$upper_bank_y - $engine_span - $bank_height}]

set placements [list \
  [lindex $frame_buffers 1] $west_x $north_y R0 \
  [lindex $frame_buffers 0] $fb0_x $north_y R0 \
  [lindex $frame_buffers 4] $east_x $north_y R0 \
  [lindex $frame_buffers 2] $west_x $south_y MX \
  [$history getName] $fb0_x $south_y R0 \
  [lindex $frame_buffers 3] $east_x $south_y MX]
for {set engine 0} {$engine < [llength $banks] / 2} {incr engine} {
  set engine_x [expr {$engine == 0 ? $west_x : $east_x}]
  lappend placements [lindex $banks [expr {2 * $engine}]] $engine_x $upper_bank_y R0
  lappend placements [lindex $banks [expr {2 * $engine + 1}]] $engine_x $lower_bank_y MX
}

foreach {name x y orient} $placements {
  set x [expr {floor($x / $site_width) * $site_width}]
  set y [expr {$margin + floor(($y - $margin) / $row_height) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "  %-60s %s at (%.2f, %.2f)" $name $orient $x $y]
}

set halo $::env(SRAM_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins: results and main clock in the west channel's mouth, register port in
# the east one, samples and test ports on the south edge east of the keep-out
proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}
set west_mouth [format "top:%.2f-%.2f" [expr {$west_x + $fb_width + 5}] [expr {$fb0_x - 5}]]
set east_mouth [format "top:%.2f-%.2f" [expr {$fb0_x + $fb_width + 5}] [expr {$east_x - 5}]]
set sample_edge [format "bottom:%.2f-%.2f" [expr {$keepout_size + 40}] [expr {$keepout_size + 340}]]
set test_edge [format "bottom:%.2f-%.2f" [expr {$keepout_size + 400}] [expr {$keepout_size + 700}]]
set_io_pin_constraint -region $west_mouth -pin_names [port_names {clk rst_n res_*}]
set_io_pin_constraint -region $east_mouth -pin_names [port_names {clk_reg rst_reg_n reg_*}]
set_io_pin_constraint -region $sample_edge -pin_names [port_names {smp_*}]
set_io_pin_constraint -region $test_edge -pin_names [port_names {scan_* test_mode}]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} \
  -exclude bottom:0-[expr {$keepout_size + 10}] -exclude left:0-[expr {$keepout_size + 10}]

# Another grade takes the base's place in the chip, so every pin goes
# where the base's floorplan put it, on the same layer and with the same
# shape. The pin placer would move them with the grade's own netlist.
if {[info exists ::env(PIN_PLACEMENT_REFERENCE)] && $::env(PIN_PLACEMENT_REFERENCE) ne ""} {
  set file [open $::env(PIN_PLACEMENT_REFERENCE)]
  set reference [read $file]
  close $file
  regexp {\nPINS \d+ ;(.*?)\nEND PINS} $reference -> pin_section
  set placed 0
  foreach entry [split [string map {";\n" "\x01"} $pin_section] "\x01"] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]
        || ![regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N} $entry -> x y]} {
      error "floorplan: pin $name of $::env(PIN_PLACEMENT_REFERENCE) is not a placed rectangle"
    }
    set name [string map {\\ ""} $name]
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x + ($x1 + $x2) / 2.0) / $dbu}] [expr {($y + ($y1 + $y2) / 2.0) / $dbu}]] \
      -pin_size [list [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
    incr placed
  }
  if {$placed != [llength [$block getBTerms]]} {
    error "floorplan: $placed pins from $::env(PIN_PLACEMENT_REFERENCE), the block has [llength [$block getBTerms]]"
  }
  puts "  $placed pins placed as in $::env(PIN_PLACEMENT_REFERENCE)"
}

# Unit areas follow the pins, since each pin group's buffers get a box at
# its pins.
set unit_boxes [write_unit_areas $block $unit_areas $build/unit_areas.json]

# The placer would fill the channels between SRAMs with logic, which then
# crowds the routes into the north pins and the frame buffers. Soft
# blockages keep them for buffers and the capture flops, but for the port
# buffers' boxes at the pins.
set port_boxes {}
foreach {group patterns} $port_groups {
  lappend port_boxes {*}[dict get $unit_boxes $group]
}
foreach strip_y [list $north_y $south_y] {
  foreach left_x [list $west_x $fb0_x] {
    set pieces [list [list [expr {$left_x + $fb_width + $halo}] $strip_y \
      [expr {$left_x + $fb_width + $channel - $halo}] [expr {$strip_y + $fb_height}]]]
    foreach port_box $port_boxes {
      set pieces [concat {*}[lmap piece $pieces {box_minus $piece $port_box}]]
    }
    foreach piece $pieces {
      lassign [lmap value $piece {expr {round($value * $dbu)}}] x1 y1 x2 y2
      [odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setSoft
    }
  }
}

report_design_area
write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
