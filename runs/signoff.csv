name,figure,value
kkr,bench_frame_latency_cycles,43037
kkr,bench_frames_dropped,5
kkr,bench_workload_end_ns,411191
kkr,bench_workload_start_ns,86071
kkr,cell_area_um2,8055.11
kkr,core_area_um2,44722
kkr,die_area_um2,46954.9
kkr,excepted_endpoints,3470
kkr,exceptions,25
kkr,hold_slack_ns,0.006302
kkr,max_delays_ns,27.8
kkr,period_ns,1
kkr,power_mw,64.2705
kkr,setup_slack_ns,0.096464
kkr,synth_cells,49498
kkr,timed_endpoints,43234
kkr,wire_length_um,526573
