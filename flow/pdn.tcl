# Block power grid: Metal1 rails, Metal5 and TopMetal1 straps, Metal5 over the SRAMs

set design_in $::env(BUILD_DIR)/2_2_scan_swap.odb
source [file join [file dirname [info script]] load.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails feed straight up to the TopMetal1 straps, which are the
# block's supply pins. Horizontal Metal5 would run parallel to the rails and
# join none of them, so Metal5 is used only over the SRAMs.
define_pdn_grid -name block -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid block -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid block -layer TopMetal1 -width $::env(TM1_STRAP_WIDTH) \
  -pitch $::env(TM1_STRAP_PITCH) -offset [expr {$::env(TM1_STRAP_PITCH) / 4}]
add_pdn_connect -grid block -layers {Metal1 TopMetal1}

# The SRAMs' supply pins run upright on Metal4, and VDD! covers only the
# bottom 39 um of each macro. Close Metal5 straps cross every pin segment.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(SRAM_STRAP_WIDTH) \
  -pitch $::env(SRAM_STRAP_PITCH) -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $build/2_3_pdn.odb
write_def $build/2_3_pdn.def
