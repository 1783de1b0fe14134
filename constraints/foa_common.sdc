# Muroran-FOA constraints common to both modes

# ports by interface
set sample_inputs  [get_ports {smp_valid smp_data[*]}]
set sample_outputs [get_ports smp_ready]
set result_inputs  [get_ports res_ready]
set result_outputs [get_ports {res_valid res_last res_data[*]}]
set reg_inputs     [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs    [get_ports {reg_ack reg_rdata[*] reg_irq}]
set clk_scan_in    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set reg_scan_in    [get_ports {scan_in[7]}]
set reg_scan_out   [get_ports {scan_out[7]}]

# board drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

set_max_fanout 8 [current_design]

# rst_n and rst_reg_n are asynchronous inputs. Each is bounded to one period
# of its own domain's clock, budget included, and hold is not checked because
# the release is synchronised inside each domain.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $main_period
set_max_delay -ignore_clock_latency -from [get_ports rst_reg_n] $reg_period
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# clk and clk_reg are asynchronous. Every crossing goes through a two-flop
# synchroniser or a snapshot that stays steady while the handshake request is
# high, so its wire is bounded to one main clock period and hold is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg] $main_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk] $main_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
