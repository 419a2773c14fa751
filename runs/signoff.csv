name,figure,value
tcm_tile,bench_apb_reset_commits_applied,3
tcm_tile,bench_apb_reset_commits_cancelled,3
tcm_tile,bench_checked_elements,2400
tcm_tile,bench_core_reset_burst_conflicts,127
tcm_tile,bench_cycles,1089
tcm_tile,bench_gather_latency_cycles,14
tcm_tile,bench_gather_latency_spread_cycles,0
tcm_tile,bench_gathers_per_cycle,0.955
tcm_tile,bench_latency_gathers,86
tcm_tile,bench_max_in_flight,32
tcm_tile,bench_peak_accept_per_cycle,1
tcm_tile,bench_peak_banks_00ff_gathers_per_cycle,1
tcm_tile,bench_peak_banks_5555_gathers_per_cycle,1
tcm_tile,bench_peak_banks_aaaa_gathers_per_cycle,1
tcm_tile,bench_peak_banks_ff00_gathers_per_cycle,1
tcm_tile,bench_peak_gathers_per_cycle,1
tcm_tile,bench_peak_response_per_cycle,1
tcm_tile,bench_ring_full_in_flight,31
tcm_tile,bench_unchecked_elements,0
tcm_tile,bench_weights_backlog_requests,10
tcm_tile,bench_weights_dma_wait_cycles,9
tcm_tile,bench_weights_gather_turn_ratio_least,4
tcm_tile,bench_weights_gather_turn_ratio_most,4
tcm_tile,bench_weights_ls_turn_ratio_least,0.245
tcm_tile,bench_weights_ls_turn_ratio_most,0.25
tcm_tile,bench_weights_ls_wait_cycles,1
tcm_tile,bench_workload_end_ns,1211.6
tcm_tile,bench_workload_start_ns,858
tcm_tile,cell_area_um2,2880.21
tcm_tile,core_area_um2,9895.74
tcm_tile,die_area_um2,10345.3
tcm_tile,excepted_endpoints,0
tcm_tile,exceptions,1
tcm_tile,hold_slack_ns,2.3e-05
tcm_tile,period_ns,1.111
tcm_tile,power_mw,28.6735
tcm_tile,setup_slack_ns,0.101
tcm_tile,synth_cells,15582
tcm_tile,timed_endpoints,21389
tcm_tile,wire_length_um,131792
tcm_top,bench_apb_reset_commits_applied,3
tcm_top,bench_apb_reset_commits_cancelled,3
tcm_top,bench_checked_elements,2400
tcm_top,bench_core_reset_burst_conflicts,127
tcm_top,bench_cycles,1089
tcm_top,bench_gather_latency_cycles,14
tcm_top,bench_gather_latency_spread_cycles,0
tcm_top,bench_gathers_per_cycle,0.955
tcm_top,bench_latency_gathers,86
tcm_top,bench_max_in_flight,32
tcm_top,bench_peak_accept_per_cycle,1
tcm_top,bench_peak_banks_00ff_gathers_per_cycle,1
tcm_top,bench_peak_banks_5555_gathers_per_cycle,1
tcm_top,bench_peak_banks_aaaa_gathers_per_cycle,1
tcm_top,bench_peak_banks_ff00_gathers_per_cycle,1
tcm_top,bench_peak_gathers_per_cycle,1
tcm_top,bench_peak_response_per_cycle,1
tcm_top,bench_ring_full_in_flight,31
tcm_top,bench_unchecked_elements,0
tcm_top,bench_weights_backlog_requests,10
tcm_top,bench_weights_dma_wait_cycles,9
tcm_top,bench_weights_gather_turn_ratio_least,4
tcm_top,bench_weights_gather_turn_ratio_most,4
tcm_top,bench_weights_ls_turn_ratio_least,0.245
tcm_top,bench_weights_ls_turn_ratio_most,0.25
tcm_top,bench_weights_ls_wait_cycles,1
tcm_top,bench_workload_end_ns,1211.6
tcm_top,bench_workload_start_ns,858
tcm_top,cell_area_um2,12192.5
tcm_top,core_area_um2,146395
tcm_top,die_area_um2,148275
tcm_top,excepted_endpoints,26648
tcm_top,exceptions,16
tcm_top,hold_slack_ns,-0.009223
tcm_top,max_delays_ns,1.111
tcm_top,period_ns,1.111
tcm_top,power_mw,306.218
tcm_top,setup_slack_ns,-0.007797
tcm_top,synth_cells,48291
tcm_top,timed_endpoints,72606
tcm_top,wire_length_um,1.526e+06
