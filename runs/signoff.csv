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
tqr,cell_area_um2,8582.21
tqr,core_area_um2,19963.1
tqr,die_area_um2,21236.1
tqr,excepted_endpoints,10478
tqr,exceptions,7
tqr,hold_slack_ns,0.008802
tqr,logic_power_mw,14.3609
tqr,max_delays_ns,0.943
tqr,period_ns,0.943
tqr,power_mw,48.3442
tqr,setup_slack_ns,0.028883
tqr,synth_cells,46530
tqr,timed_endpoints,53416
tqr,wire_length_um,376254
