# Muroran-FOA scan shift mode

# clocks, both ports at 25 MHz from the tester
set main_period 40.0
set reg_period 40.0
create_clock -name clk -period $main_period [get_ports clk]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# The tester holds test_mode high. scan_en is timed, because the tester
# drops it between the last shift and the capture.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] foa_common.sdc]

# every port at 40% of its clock's period
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_reg [at_mean_arrival clk_reg]
set clk_delay [expr {0.4 * $main_period}]
set reg_delay [expr {0.4 * $reg_period}]
set clk_inputs [concat $sample_inputs $result_inputs $clk_scan_in [get_ports rst_n]]
set clk_outputs [concat $sample_outputs $result_outputs $clk_scan_out]
set reg_side_inputs [concat $reg_inputs $reg_scan_in [get_ports rst_reg_n]]
set reg_side_outputs [concat $reg_outputs $reg_scan_out]

set_input_delay {*}$at_clk -max $clk_delay $clk_inputs
set_input_delay {*}$at_clk -min 0.0 $clk_inputs
set_output_delay {*}$at_clk -max $clk_delay $clk_outputs
set_output_delay {*}$at_clk -min 0.0 $clk_outputs

set_input_delay {*}$at_reg -max $reg_delay $reg_side_inputs
set_input_delay {*}$at_reg -min 0.0 $reg_side_inputs
set_output_delay {*}$at_reg -max $reg_delay $reg_side_outputs
set_output_delay {*}$at_reg -min 0.0 $reg_side_outputs

# scan_en reaches the scan flops and clock gates of both domains, so it is
# timed against each clock. test_mode is constant and takes clk alone.
set_input_delay {*}$at_clk -max $clk_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$at_clk -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$at_reg -add_delay -max $reg_delay [get_ports scan_en]
set_input_delay {*}$at_reg -add_delay -min 0.0 [get_ports scan_en]
