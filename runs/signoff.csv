name,figure,value
vxb_lane_pair,bench_cycles,5201
vxb_lane_pair,bench_gather_latency_cycles,12
vxb_lane_pair,bench_gather_rate,4.41
vxb_lane_pair,bench_gather_stream_rate,4.39
vxb_lane_pair,bench_identity64_cycles,50
vxb_lane_pair,bench_identity64_interval_cycles,37
vxb_lane_pair,bench_phase_gather_rate,4.43
vxb_lane_pair,bench_workload_end_ns,4846
vxb_lane_pair,bench_workload_start_ns,578
vxb_lane_pair,cell_area_um2,3556.89
vxb_lane_pair,core_area_um2,15762.5
vxb_lane_pair,die_area_um2,15833.2
vxb_lane_pair,excepted_endpoints,2212
vxb_lane_pair,exceptions,17
vxb_lane_pair,hold_slack_ns,0.005763
vxb_lane_pair,max_delays_ns,16
vxb_lane_pair,period_ns,1
vxb_lane_pair,power_mw,52.3363
vxb_lane_pair,setup_slack_ns,0.095449
vxb_lane_pair,synth_cells,17644
vxb_lane_pair,timed_endpoints,21970
vxb_lane_pair,wire_length_um,222184
vxb_lane_pair_eco,bench_cycles,5201
vxb_lane_pair_eco,bench_gather_latency_cycles,12
vxb_lane_pair_eco,bench_gather_rate,4.41
vxb_lane_pair_eco,bench_gather_stream_rate,4.4
vxb_lane_pair_eco,bench_gather_wait_max_cycles,16
vxb_lane_pair_eco,bench_identity64_cycles,50
vxb_lane_pair_eco,bench_identity64_interval_cycles,37
vxb_lane_pair_eco,bench_phase_gather_rate,4.4
vxb_lane_pair_eco,bench_workload_end_ns,4846
vxb_lane_pair_eco,bench_workload_start_ns,578
vxb_lane_pair_eco,cell_area_um2,3598.83
vxb_lane_pair_eco,core_area_um2,15762.5
vxb_lane_pair_eco,die_area_um2,15833.2
vxb_lane_pair_eco,eco_cells_changed,372
vxb_lane_pair_eco,excepted_endpoints,2232
vxb_lane_pair_eco,exceptions,17
vxb_lane_pair_eco,hold_slack_ns,0.000458
vxb_lane_pair_eco,max_delays_ns,16
vxb_lane_pair_eco,period_ns,1
vxb_lane_pair_eco,power_mw,52.4467
vxb_lane_pair_eco,setup_slack_ns,0.102246
vxb_lane_pair_eco,synth_cells,17763
vxb_lane_pair_eco,timed_endpoints,22010
vxb_lane_pair_eco,wire_length_um,231518
vxb_lane_pair_eco_fast,cell_area_um2,3598.83
vxb_lane_pair_eco_fast,core_area_um2,15762.5
vxb_lane_pair_eco_fast,die_area_um2,15833.2
vxb_lane_pair_eco_fast,eco_cells_changed,372
vxb_lane_pair_eco_fast,excepted_endpoints,2232
vxb_lane_pair_eco_fast,exceptions,17
vxb_lane_pair_eco_fast,hold_slack_ns,0.000458
vxb_lane_pair_eco_fast,max_delays_ns,16.909
vxb_lane_pair_eco_fast,period_ns,0.909
vxb_lane_pair_eco_fast,setup_slack_ns,0.011246
vxb_lane_pair_eco_fast,synth_cells,17763
vxb_lane_pair_eco_fast,timed_endpoints,22010
vxb_lane_pair_eco_fast,wire_length_um,231518
vxb_lane_pair_fast,cell_area_um2,3556.89
vxb_lane_pair_fast,core_area_um2,15762.5
vxb_lane_pair_fast,die_area_um2,15833.2
vxb_lane_pair_fast,excepted_endpoints,2212
vxb_lane_pair_fast,exceptions,17
vxb_lane_pair_fast,hold_slack_ns,0.005763
vxb_lane_pair_fast,max_delays_ns,16.909
vxb_lane_pair_fast,period_ns,0.909
vxb_lane_pair_fast,setup_slack_ns,0.004449
vxb_lane_pair_fast,synth_cells,17644
vxb_lane_pair_fast,timed_endpoints,21970
vxb_lane_pair_fast,wire_length_um,222184
vxb_top,bench_cycles,5201
vxb_top,bench_gather_latency_cycles,12
vxb_top,bench_gather_rate,4.41
vxb_top,bench_gather_stream_rate,4.39
vxb_top,bench_identity64_cycles,50
vxb_top,bench_identity64_interval_cycles,37
vxb_top,bench_phase_gather_rate,4.43
vxb_top,bench_workload_end_ns,4846
vxb_top,bench_workload_start_ns,578
vxb_top,cell_area_um2,6858.15
vxb_top,core_area_um2,108057
vxb_top,die_area_um2,108057
vxb_top,excepted_endpoints,296
vxb_top,exceptions,15
vxb_top,hold_slack_ns,0.003956
vxb_top,max_delays_ns,6
vxb_top,period_ns,1
vxb_top,power_mw,328.528
vxb_top,setup_slack_ns,0.100795
vxb_top,synth_cells,23574
vxb_top,timed_endpoints,43804
vxb_top,wire_length_um,677298
vxb_top_eco,bench_cycles,5201
vxb_top_eco,bench_gather_latency_cycles,12
vxb_top_eco,bench_gather_rate,4.41
vxb_top_eco,bench_gather_stream_rate,4.4
vxb_top_eco,bench_gather_wait_max_cycles,16
vxb_top_eco,bench_identity64_cycles,50
vxb_top_eco,bench_identity64_interval_cycles,37
vxb_top_eco,bench_phase_gather_rate,4.4
vxb_top_eco,bench_workload_end_ns,4846
vxb_top_eco,bench_workload_start_ns,578
vxb_top_eco,cell_area_um2,6858.15
vxb_top_eco,core_area_um2,108057
vxb_top_eco,die_area_um2,108057
vxb_top_eco,eco_cells_changed,0
vxb_top_eco,excepted_endpoints,296
vxb_top_eco,exceptions,15
vxb_top_eco,hold_slack_ns,0.003956
vxb_top_eco,max_delays_ns,6
vxb_top_eco,period_ns,1
vxb_top_eco,power_mw,328.969
vxb_top_eco,setup_slack_ns,0.100795
vxb_top_eco,synth_cells,23574
vxb_top_eco,timed_endpoints,43804
vxb_top_eco,wire_length_um,677298
vxb_top_eco_fast,cell_area_um2,6858.15
vxb_top_eco_fast,core_area_um2,108057
vxb_top_eco_fast,die_area_um2,108057
vxb_top_eco_fast,eco_cells_changed,0
vxb_top_eco_fast,excepted_endpoints,296
vxb_top_eco_fast,exceptions,15
vxb_top_eco_fast,hold_slack_ns,0.003956
vxb_top_eco_fast,max_delays_ns,6.909
vxb_top_eco_fast,period_ns,0.909
vxb_top_eco_fast,setup_slack_ns,0.009795
vxb_top_eco_fast,synth_cells,23574
vxb_top_eco_fast,timed_endpoints,43804
vxb_top_eco_fast,wire_length_um,677298
vxb_top_fast,cell_area_um2,6858.15
vxb_top_fast,core_area_um2,108057
vxb_top_fast,die_area_um2,108057
vxb_top_fast,excepted_endpoints,296
vxb_top_fast,exceptions,15
vxb_top_fast,hold_slack_ns,0.003956
vxb_top_fast,max_delays_ns,6.909
vxb_top_fast,period_ns,0.909
vxb_top_fast,setup_slack_ns,0.009795
vxb_top_fast,synth_cells,23574
vxb_top_fast,timed_endpoints,43804
vxb_top_fast,wire_length_um,677298
