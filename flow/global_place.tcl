# First global placement, timing-driven, ahead of scan stitching

set design_in $::env(BUILD_DIR)/2_3_pdn.odb
source [file join [file dirname [info script]] load.tcl]

repair_tie_fanout
buffer_ports

# Timing-driven placement buffers nets too, so the SRAM read nets are held
# from here on.
protect_sram_reads $block

# every unit in its area of the floorplan
source [file join [file dirname [info script]] unit_areas.tcl]
source $build/unit_areas.tcl
hold_units $block $unit_boxes

global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $build/3_1_global_place.odb
