# Synthesis of foa with gatesyn (run by tools.mk)

set out $::env(BUILD_DIR)/reports
file mkdir $out
set_thread_count $::env(THREADS)

# libraries at the slow corner, macros last
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef -library $lef
}

set_dont_use $::env(DONT_USE)

# Registers keep their names and values from the RTL, so that the checks
# against the RTL can pair them. This must be set before the outline is
# frozen, since it adds about 5% of cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# fine-grained clock gates on every enabled register group
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

# Each unit is built as a module of its own and written flat with its path
# in every cell's name, so that the layout can hold it to its area and a
# change inside one unit leaves the others' logic as it was.
set_keep_hierarchy foa_engine foa_band foa_decimator foa_history foa_framebuf foa_scheduler \
  foa_averager foa_output foa_regs foa_regs_main foa_reset_sync

read_rtl -top foa {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# With the reset ports under a delay limit, gatesyn counts the resets as
# untimed and infers no clock gate on their clock. Synthesis times no hold,
# so the hold-only exceptions go as well, and the resets are timed by their
# input delays alone.
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks clk_reg]
unset_path_exceptions -hold -from [get_clocks clk_reg] -to [get_clocks clk]
unset_path_exceptions -from [get_ports {rst_n rst_reg_n}]

synthesize -effort high -stages $::env(BUILD_DIR)/synth_stages
write_hints $::env(BUILD_DIR)/synth_stages

report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_estimate > $out/synth_estimate.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
write_netlist -flat -paths $::env(BUILD_DIR)/1_synth.v
