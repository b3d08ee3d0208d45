name,figure,value
tqr,bench_fwd_cycles_16x16,1024
tqr,bench_latency_4x4,80
tqr,cell_area_um2,6158.97
tqr,core_area_um2,19963.1
tqr,die_area_um2,21236.1
tqr,excepted_endpoints,224
tqr,exceptions,8
tqr,hold_slack_ns,0.007255
tqr,max_delays_ns,0.943
tqr,period_ns,0.943
tqr,power_mw,70.7463
tqr,setup_slack_ns,0.027198
tqr,synth_cells,33585
tqr,timed_endpoints,31232
tqr,wire_length_um,323182
