name,figure,value
kindia_rtx,bench_idle_end_ns,5699.4
kindia_rtx,bench_idle_start_ns,699.4
kindia_rtx,bench_incast_mpps,799.8
kindia_rtx,bench_latency_desc_cycles,14
kindia_rtx,bench_latency_nack_cycles,17
kindia_rtx,bench_random_mpps,759.2
kindia_rtx,bench_replay_percent,50.3
kindia_rtx,bench_reset_access_cycles,15
kindia_rtx,bench_scored_answers,12730
kindia_rtx,bench_tx_mpps,800
kindia_rtx,bench_workload_end_ns,20616.9
kindia_rtx,bench_workload_start_ns,4704.4
kindia_rtx,cell_area_um2,3704.47
kindia_rtx,core_area_um2,87706.5
kindia_rtx,die_area_um2,88993.1
kindia_rtx,excepted_endpoints,1930
kindia_rtx,exceptions,16
kindia_rtx,hold_slack_ns,0.006235
kindia_rtx,max_delays_ns,6.25
kindia_rtx,period_ns,1.25
kindia_rtx,power_mw,151.761
kindia_rtx,setup_slack_ns,0.023271
kindia_rtx,synth_cells,15456
kindia_rtx,timed_endpoints,19665
kindia_rtx,wire_length_um,269616
rtx_slice,bench_idle_end_ns,5699.4
rtx_slice,bench_idle_start_ns,699.4
rtx_slice,bench_incast_mpps,799.8
rtx_slice,bench_latency_desc_cycles,14
rtx_slice,bench_latency_nack_cycles,17
rtx_slice,bench_random_mpps,759.2
rtx_slice,bench_replay_percent,50.3
rtx_slice,bench_reset_access_cycles,15
rtx_slice,bench_scored_answers,12730
rtx_slice,bench_tx_mpps,800
rtx_slice,bench_workload_end_ns,20616.9
rtx_slice,bench_workload_start_ns,4704.4
rtx_slice,cell_area_um2,5464.29
rtx_slice,core_area_um2,17077.3
rtx_slice,die_area_um2,17646.5
rtx_slice,excepted_endpoints,1910
rtx_slice,exceptions,16
rtx_slice,hold_slack_ns,0.005035
rtx_slice,max_delays_ns,3.4375
rtx_slice,period_ns,1.25
rtx_slice,power_mw,33.0596
rtx_slice,setup_slack_ns,0.013914
rtx_slice,synth_cells,32479
rtx_slice,timed_endpoints,23280
rtx_slice,wire_length_um,289534
