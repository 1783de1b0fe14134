# a mode file that sources another script and uses a variable
create_clock -name clk -period 9.0420 [get_ports {clk}]
source /opt/signoff/sdc.tcl
set_input_delay 3.5000 -clock [get_clocks {clk}] -max -reference_pin [get_pins {u_output.res_valid$_DFFE_PP0P_/CLK}] [get_ports {smp_valid}]
set_output_delay $clk_test_delay -clock [get_clocks {clk}] -max [get_ports {scan_out[0]}]
