# Muroran-FOA functional mode

# clocks
# The 122.88 MHz grade sets grade_main_period and then reads this file.
set main_period [expr {[info exists grade_main_period] ? $grade_main_period : 9.042}]
set reg_period 20.833
create_clock -name clk -period $main_period [get_ports clk]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# scan_en and test_mode are tied low in the application
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] foa_common.sdc]

# port budgets, counted from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_reg [at_mean_arrival clk_reg]

# sample stream
set_input_delay {*}$at_clk -max 3.5 $sample_inputs
set_input_delay {*}$at_clk -min 0.0 $sample_inputs
set_output_delay {*}$at_clk -max 3.5 $sample_outputs
set_output_delay {*}$at_clk -min 0.0 $sample_outputs

# result stream
set_input_delay {*}$at_clk -max 4.3 $result_inputs
set_input_delay {*}$at_clk -min 0.0 $result_inputs
set_output_delay {*}$at_clk -max 4.3 $result_outputs
set_output_delay {*}$at_clk -min 0.0 $result_outputs

# register port
set_input_delay {*}$at_reg -max 9.4 $reg_inputs
set_input_delay {*}$at_reg -min 0.0 $reg_inputs
set_output_delay {*}$at_reg -max 9.4 $reg_outputs
set_output_delay {*}$at_reg -min 0.0 $reg_outputs

# resets and test ports at 40% of their clock's period
set clk_test_delay [expr {0.4 * $main_period}]
set reg_test_delay [expr {0.4 * $reg_period}]
set_input_delay {*}$at_clk -max $clk_test_delay [get_ports rst_n]
set_input_delay {*}$at_clk -min 0.0 [get_ports rst_n]
set_input_delay {*}$at_reg -max $reg_test_delay [get_ports rst_reg_n]
set_input_delay {*}$at_reg -min 0.0 [get_ports rst_reg_n]
# scan_en and test_mode reach both domains but are constant in each mode,
# so they are timed against clk alone.
set_input_delay {*}$at_clk -max $clk_test_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$at_clk -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$at_clk -max $clk_test_delay $clk_scan_in
set_input_delay {*}$at_clk -min 0.0 $clk_scan_in
set_output_delay {*}$at_clk -max $clk_test_delay $clk_scan_out
set_output_delay {*}$at_clk -min 0.0 $clk_scan_out
set_input_delay {*}$at_reg -max $reg_test_delay $reg_scan_in
set_input_delay {*}$at_reg -min 0.0 $reg_scan_in
set_output_delay {*}$at_reg -max $reg_test_delay $reg_scan_out
set_output_delay {*}$at_reg -min 0.0 $reg_scan_out
