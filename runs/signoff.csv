name,figure,value
foa,bench_dropped_frames,0
foa,bench_frame_cycles,1081
foa,bench_idle_end_ns,87377
foa,bench_idle_start_ns,9254
foa,bench_two_channels_end_ns,1.27514e+06
foa,bench_two_channels_start_ns,25177
foa,bench_workload_end_ns,940698
foa,bench_workload_start_ns,25196
foa,cell_area_um2,2.12514e+06
foa,core_area_um2,5.73755e+06
foa,die_area_um2,6.03357e+06
foa,excepted_endpoints,51680
foa,exceptions,10
foa,hold_slack_ns,0.076532
foa,max_delays_ns,69.875
foa,period_ns,9.042
foa,power_mw,27.8182
foa,setup_slack_ns,0.736479
foa,synth_cells,99132
foa,timed_endpoints,103073
foa,wire_length_um,7.18521e+06
foa_eco,bench_dropped_frames,0
foa_eco,bench_frame_cycles,1081
foa_eco,bench_idle_end_ns,87377
foa_eco,bench_idle_start_ns,9254
foa_eco,bench_two_channels_end_ns,1.27514e+06
foa_eco,bench_two_channels_start_ns,25177
foa_eco,bench_workload_end_ns,940698
foa_eco,bench_workload_start_ns,25196
foa_eco,cell_area_um2,2.11514e+06
foa_eco,core_area_um2,5.73755e+06
foa_eco,die_area_um2,6.03357e+06
foa_eco,excepted_endpoints,51688
foa_eco,exceptions,10
foa_eco,hold_slack_ns,0.079499
foa_eco,max_delays_ns,69.875
foa_eco,period_ns,9.042
foa_eco,power_mw,27.4358
foa_eco,setup_slack_ns,0.586114
foa_eco,synth_cells,99456
foa_eco,timed_endpoints,103087
foa_eco,wire_length_um,7.1681e+06
foa_fast,bench_dropped_frames,0
foa_fast,bench_frame_cycles,1081
foa_fast,bench_idle_end_ns,86478
foa_fast,bench_idle_start_ns,8354
foa_fast,bench_two_channels_end_ns,1.27464e+06
foa_fast,bench_two_channels_start_ns,24638
foa_fast,bench_workload_end_ns,940179
foa_fast,bench_workload_start_ns,24654
foa_fast,cell_area_um2,2.14449e+06
foa_fast,core_area_um2,5.73755e+06
foa_fast,die_area_um2,6.03357e+06
foa_fast,excepted_endpoints,51688
foa_fast,exceptions,10
foa_fast,hold_slack_ns,0.059374
foa_fast,max_delays_ns,68.971
foa_fast,period_ns,8.138
foa_fast,power_mw,27.7521
foa_fast,setup_slack_ns,0.147716
foa_fast,synth_cells,101163
foa_fast,timed_endpoints,103087
foa_fast,wire_length_um,7.04483e+06
