# Picture of a layout, drawn from its DEF (the placed one by default)

set build $::env(BUILD_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
set def_in [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build/3_3_detail_place.def"}]
set png_out [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$build/place.png"}]
read_def $def_in

# The supply straps would cover the cells, and the drawing cannot hide a
# layer without the window, so this session drops them before it draws.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

save_image -width 1600 $png_out
