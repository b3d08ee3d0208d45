name,figure,value
tqr,bench_clear_delay_cfg_cycles,5
tqr,bench_cycles_32x32,13091
tqr,bench_fwd_cycles_16x16,928
tqr,bench_latency_4x4,83
tqr,bench_queued_descriptor_latency_4x4_behind_16x16,1756
tqr,bench_queued_descriptor_latency_4x4_behind_32x32,13178
tqr,bench_queued_latency_4x4_behind_16x16,1681
tqr,bench_queued_latency_4x4_behind_32x32,83
tqr,bench_waiting_clear_delay_cfg_cycles,5
tqr,cell_area_um2,8789.1
tqr,core_area_um2,19963.1
tqr,die_area_um2,21236.1
tqr,excepted_endpoints,10486
tqr,exceptions,7
tqr,hold_slack_ns,0.008612
tqr,max_delays_ns,0.833
tqr,period_ns,0.943
tqr,power_mw,48.7255
tqr,setup_slack_ns,0.130992
tqr,synth_cells,47842
tqr,timed_endpoints,53454
tqr,wire_length_um,367658
tqr_1200,bench_clear_delay_cfg_cycles,5
tqr_1200,bench_cycles_32x32,13091
tqr_1200,bench_fwd_cycles_16x16,928
tqr_1200,bench_latency_4x4,83
tqr_1200,bench_queued_descriptor_latency_4x4_behind_16x16,1756
tqr_1200,bench_queued_descriptor_latency_4x4_behind_32x32,13178
tqr_1200,bench_queued_latency_4x4_behind_16x16,1681
tqr_1200,bench_queued_latency_4x4_behind_32x32,83
tqr_1200,bench_waiting_clear_delay_cfg_cycles,5
tqr_1200,cell_area_um2,8789.1
tqr_1200,core_area_um2,19963.1
tqr_1200,die_area_um2,21236.1
tqr_1200,excepted_endpoints,10486
tqr_1200,exceptions,7
tqr_1200,hold_slack_ns,0.008612
tqr_1200,max_delays_ns,0.833
tqr_1200,period_ns,0.833
tqr_1200,power_mw,51.2254
tqr_1200,setup_slack_ns,0.020992
tqr_1200,synth_cells,47842
tqr_1200,timed_endpoints,53454
tqr_1200,wire_length_um,367658
tqr_compact,bench_clear_delay_cfg_cycles,5
tqr_compact,bench_cycles_32x32,13091
tqr_compact,bench_fwd_cycles_16x16,928
tqr_compact,bench_latency_4x4,83
tqr_compact,bench_queued_descriptor_latency_4x4_behind_16x16,1756
tqr_compact,bench_queued_descriptor_latency_4x4_behind_32x32,13178
tqr_compact,bench_queued_latency_4x4_behind_16x16,1681
tqr_compact,bench_queued_latency_4x4_behind_32x32,83
tqr_compact,bench_waiting_clear_delay_cfg_cycles,5
tqr_compact,cell_area_um2,8582.17
tqr_compact,core_area_um2,17934.6
tqr_compact,die_area_um2,19110.3
tqr_compact,excepted_endpoints,10486
tqr_compact,exceptions,7
tqr_compact,hold_slack_ns,0.009085
tqr_compact,max_delays_ns,0.833
tqr_compact,period_ns,0.943
tqr_compact,power_mw,48.3616
tqr_compact,setup_slack_ns,0.025571
tqr_compact,synth_cells,47266
tqr_compact,timed_endpoints,53454
tqr_compact,wire_length_um,360380
