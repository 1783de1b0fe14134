name,figure,value
foa,bench_dropped_frames,0
foa,bench_frame_cycles,1081
foa,bench_idle_end_ns,87377
foa,bench_idle_start_ns,9254
foa,bench_two_channels_end_ns,1.27514e+06
foa,bench_two_channels_start_ns,25177
foa,bench_workload_end_ns,940698
foa,bench_workload_start_ns,25196
foa,cell_area_um2,2.11873e+06
foa,core_area_um2,5.73755e+06
foa,die_area_um2,6.03357e+06
foa,excepted_endpoints,51396
foa,exceptions,10
foa,hold_slack_ns,0.07824
foa,max_delays_ns,69.875
foa,period_ns,9.042
foa,power_mw,28.3295
foa,setup_slack_ns,0.714901
foa,synth_cells,98234
foa,timed_endpoints,102541
foa,wire_length_um,7.12941e+06
foa_eco,bench_dropped_frames,0
foa_eco,bench_frame_cycles,1081
foa_eco,bench_idle_end_ns,87377
foa_eco,bench_idle_start_ns,9254
foa_eco,bench_two_channels_end_ns,1.27514e+06
foa_eco,bench_two_channels_start_ns,25177
foa_eco,bench_workload_end_ns,940698
foa_eco,bench_workload_start_ns,25196
foa_eco,cell_area_um2,2.09536e+06
foa_eco,core_area_um2,5.73755e+06
foa_eco,die_area_um2,6.03357e+06
foa_eco,excepted_endpoints,51404
foa_eco,exceptions,10
foa_eco,hold_slack_ns,0.070576
foa_eco,max_delays_ns,69.875
foa_eco,period_ns,9.042
foa_eco,power_mw,27.6306
foa_eco,setup_slack_ns,0.734445
foa_eco,synth_cells,97971
foa_eco,timed_endpoints,102555
foa_eco,wire_length_um,7.00837e+06
foa_fast,bench_dropped_frames,0
foa_fast,bench_frame_cycles,1081
foa_fast,bench_idle_end_ns,86478
foa_fast,bench_idle_start_ns,8354
foa_fast,bench_two_channels_end_ns,1.27464e+06
foa_fast,bench_two_channels_start_ns,24638
foa_fast,bench_workload_end_ns,940179
foa_fast,bench_workload_start_ns,24654
foa_fast,cell_area_um2,2.17692e+06
foa_fast,core_area_um2,5.73755e+06
foa_fast,die_area_um2,6.03357e+06
foa_fast,excepted_endpoints,51408
foa_fast,exceptions,10
foa_fast,hold_slack_ns,0.042803
foa_fast,max_delays_ns,68.971
foa_fast,period_ns,8.138
foa_fast,power_mw,29.4414
foa_fast,setup_slack_ns,0.311597
foa_fast,synth_cells,99765
foa_fast,timed_endpoints,102561
foa_fast,wire_length_um,6.7922e+06
