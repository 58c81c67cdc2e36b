name,figure,value
kkr,bench_frame_latency_cycles,43037
kkr,bench_frames_dropped,5
kkr,bench_workload_end_ns,411191
kkr,bench_workload_start_ns,86071
kkr,cell_area_um2,8221.75
kkr,core_area_um2,44722
kkr,die_area_um2,46954.9
kkr,excepted_endpoints,3536
kkr,exceptions,25
kkr,hold_slack_ns,0.007846
kkr,max_delays_ns,27.8
kkr,period_ns,1
kkr,power_mw,64.5159
kkr,setup_slack_ns,0.133697
kkr,synth_cells,49558
kkr,timed_endpoints,43234
kkr,wire_length_um,535831
kkr-1g2,bench_frame_latency_cycles,43037
kkr-1g2,bench_frames_dropped,5
kkr-1g2,bench_workload_end_ns,411191
kkr-1g2,bench_workload_start_ns,86071
kkr-1g2,cell_area_um2,8464.7
kkr-1g2,core_area_um2,44722
kkr-1g2,die_area_um2,46954.9
kkr-1g2,excepted_endpoints,3536
kkr-1g2,exceptions,25
kkr-1g2,hold_slack_ns,0.008017
kkr-1g2,max_delays_ns,27.2499
kkr-1g2,period_ns,0.8333
kkr-1g2,power_mw,72.3926
kkr-1g2,setup_slack_ns,0.098333
kkr-1g2,synth_cells,51496
kkr-1g2,timed_endpoints,43234
kkr-1g2,wire_length_um,544797
kkr-1g2-compact,bench_frame_latency_cycles,43037
kkr-1g2-compact,bench_frames_dropped,5
kkr-1g2-compact,bench_workload_end_ns,411191
kkr-1g2-compact,bench_workload_start_ns,86071
kkr-1g2-compact,cell_area_um2,8319.26
kkr-1g2-compact,core_area_um2,35677.6
kkr-1g2-compact,die_area_um2,37560.2
kkr-1g2-compact,excepted_endpoints,3570
kkr-1g2-compact,exceptions,25
kkr-1g2-compact,hold_slack_ns,0.007838
kkr-1g2-compact,max_delays_ns,27.2499
kkr-1g2-compact,period_ns,0.8333
kkr-1g2-compact,power_mw,50.3882
kkr-1g2-compact,setup_slack_ns,0.097313
kkr-1g2-compact,synth_cells,48695
kkr-1g2-compact,timed_endpoints,43270
kkr-1g2-compact,wire_length_um,502850
kkr-1g2-lowpower,bench_frame_latency_cycles,43037
kkr-1g2-lowpower,bench_frames_dropped,5
kkr-1g2-lowpower,bench_workload_end_ns,411191
kkr-1g2-lowpower,bench_workload_start_ns,86071
kkr-1g2-lowpower,cell_area_um2,8370.7
kkr-1g2-lowpower,core_area_um2,44722
kkr-1g2-lowpower,die_area_um2,46954.9
kkr-1g2-lowpower,excepted_endpoints,3570
kkr-1g2-lowpower,exceptions,25
kkr-1g2-lowpower,hold_slack_ns,0.007895
kkr-1g2-lowpower,max_delays_ns,27.2499
kkr-1g2-lowpower,period_ns,0.8333
kkr-1g2-lowpower,power_mw,50.5704
kkr-1g2-lowpower,setup_slack_ns,0.101484
kkr-1g2-lowpower,synth_cells,48695
kkr-1g2-lowpower,timed_endpoints,43270
kkr-1g2-lowpower,wire_length_um,545066
kkr-1g2-single,bench_frame_latency_cycles,43037
kkr-1g2-single,bench_frames_dropped,5
kkr-1g2-single,bench_workload_end_ns,411191
kkr-1g2-single,bench_workload_start_ns,86071
kkr-1g2-single,cell_area_um2,8495.15
kkr-1g2-single,core_area_um2,44722
kkr-1g2-single,die_area_um2,46954.9
kkr-1g2-single,excepted_endpoints,3538
kkr-1g2-single,exceptions,25
kkr-1g2-single,hold_slack_ns,0.007913
kkr-1g2-single,max_delays_ns,27.2499
kkr-1g2-single,period_ns,0.8333
kkr-1g2-single,power_mw,71.7262
kkr-1g2-single,setup_slack_ns,0.089394
kkr-1g2-single,synth_cells,51902
kkr-1g2-single,timed_endpoints,43238
kkr-1g2-single,wire_length_um,545776
kkr-compact,bench_frame_latency_cycles,43037
kkr-compact,bench_frames_dropped,5
kkr-compact,bench_workload_end_ns,411191
kkr-compact,bench_workload_start_ns,86071
kkr-compact,cell_area_um2,8092.05
kkr-compact,core_area_um2,35677.6
kkr-compact,die_area_um2,37560.2
kkr-compact,excepted_endpoints,3570
kkr-compact,exceptions,25
kkr-compact,hold_slack_ns,0.007673
kkr-compact,max_delays_ns,27.8
kkr-compact,period_ns,1
kkr-compact,power_mw,46.4551
kkr-compact,setup_slack_ns,0.129198
kkr-compact,synth_cells,47288
kkr-compact,timed_endpoints,43270
kkr-compact,wire_length_um,492528
kkr-lowpower,bench_frame_latency_cycles,43037
kkr-lowpower,bench_frames_dropped,5
kkr-lowpower,bench_workload_end_ns,411191
kkr-lowpower,bench_workload_start_ns,86071
kkr-lowpower,cell_area_um2,8144.77
kkr-lowpower,core_area_um2,44722
kkr-lowpower,die_area_um2,46954.9
kkr-lowpower,excepted_endpoints,3570
kkr-lowpower,exceptions,25
kkr-lowpower,hold_slack_ns,0.008105
kkr-lowpower,max_delays_ns,27.8
kkr-lowpower,period_ns,1
kkr-lowpower,power_mw,46.6531
kkr-lowpower,setup_slack_ns,0.135709
kkr-lowpower,synth_cells,47288
kkr-lowpower,timed_endpoints,43270
kkr-lowpower,wire_length_um,524712
kkr-single,bench_frame_latency_cycles,43037
kkr-single,bench_frames_dropped,5
kkr-single,bench_workload_end_ns,411191
kkr-single,bench_workload_start_ns,86071
kkr-single,cell_area_um2,8230.99
kkr-single,core_area_um2,44722
kkr-single,die_area_um2,46954.9
kkr-single,excepted_endpoints,3538
kkr-single,exceptions,25
kkr-single,hold_slack_ns,0.007757
kkr-single,max_delays_ns,27.8
kkr-single,period_ns,1
kkr-single,power_mw,64.6796
kkr-single,setup_slack_ns,0.116837
kkr-single,synth_cells,49522
kkr-single,timed_endpoints,43238
kkr-single,wire_length_um,556018
