run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells
layout_01_first_layout,final,37.7,0,11.3,0,0,5872,39411
layout_02_power_grid,final,32.3,0,13.3,0,0,5895,39700
synth_01_first_synthesis,synthesis,17,0,,,,4904,33530
layout_03_both_corners,final,26.2,0,8.1,0,0,6189,43576
layout_04_bank_gap,route,,,,0,6,,
layout_05_second_netlist,final,25.4,0,7.6,0,0,6198,42168
layout_06_port_registers_held,final,26.2,0,7.1,0,0,6183,42051
signoff_01_first_whole_run,final,32.2,0,6.6,,0,6183,42051
layout_07_memory_clock_buffers,final,43.6,0,8.3,0,0,6169,41827
signoff_02_frozen_rtl,final,27.2,0,7.3,0,0,6159,42043
eco_01_routed_database,eco,21.2,0,12.6,,0,,
place_frozen_rtl,place,4.2,0,11.4,,,,
signoff_03_clean_checkout,final,27.2,0,7.3,0,0,6159,42043
synth_02_lanes_6,final,29.3,0,0.7,350,0,6932,45380
synth_02_lanes_7,final,23.8,0,4.9,403,0,7700,49800
synth_02_lanes_8,final,30.2,0,2.4,360,0,6491,42658
synth_02_lanes_9,final,25.7,0,0.9,224,0,8550,55560
synth_02_lanes_10,final,,,,295,0,8699,57050
signoff_04_nine_lanes,final,25.7,0,0.9,224,0,8460,55560
layout_08_scan_input_hold,final,29.4,0,8.2,206,,,
signoff_05_scan_input_hold,final,29.4,0,8.2,206,0,8478,55655
signoff_06_clean_checkout,final,29.4,0,8.2,206,0,8478,55655
release_01,final,29.4,0,8.2,206,0,8478,55655
views_01,views,,,,,,,
shift_both,timing,27.2,0,7.3,,,6159,42043
eco_02_error_flag,eco,29.4,0,3.5,0,0,8495,55751
signoff_07_release_1_1,final,29.4,0,3.5,,0,8495,55751
views_02,views,,,,,,,
signoff_08_clean_checkout,final,29.4,0,3.5,,0,8495,55751
release_02,final,29.4,0,3.5,,0,8495,55751
power_01,power,,,,,,8495,55751
power_02,power,15.9,0,8.3,,,,
recover_01_vt_recovery,final,25.8,0,11.6,,0,,61151
layout_09_spare_cells,final,,,,,0,8542,56674
power_03,power,31.2,0,8.6,,,,57003
power_04,power,27.2,0,9.0,,0,,57102
power_05,power,27.7,0,7.7,,,,
grt_01_scripts,final,19.2,0,4.9,184,0,,
grt_01_chains_at_pins,final,12.2,0,3.1,12,0,,
grt_02_scripts,final,23.8,0,12.6,123,0,,
grt_02_first_stage_early,route,,,,137,,,
grt_02_west_chains_packed,final,17.9,0,13.3,64,0,,
grt_02_east_chains_packed,final,19.7,0,10.0,25,0,,
grt_02_chains_spread,final,16.5,0,13.3,15,0,,
grt_02_north_stages_early,final,25.0,0,13.1,22,0,,
grt_03_hold_delay_cells,route,,,,827,,,
grt_03_first_stage_root,final,,,,301,,,
signoff_09_release_1_2,final,28.9,0,8.8,22,0,8582,56633
views_03,views,,,,,,,
signoff_10_clean_checkout,final,28.9,0,8.8,22,0,8582,56633
release_03,final,28.9,0,8.8,22,0,8582,56633
timing_01_release_1_2_at_833,final,-81.1,-39166.9,,22,,8582,56633
timing_02_flow_at_833,final,19.0,0,8.4,22,0,,
timing_03_rebalanced_stages,final,19.7,0,9.0,30,0,8798,59572
clock_01_memory_clock_pins,final,,,,,,,
integration_01_clock_and_ports,final,,,,,,,
signoff_11_release_2_0_grade,final,19.7,0,9.0,30,0,8798,59572
signoff_12_release_2_0_mission,final,129.7,0,9.0,30,0,8798,59572
signoff_13_clean_checkout,final,19.7,0,9.0,30,0,8798,59572
release_04,final,19.7,0,9.0,30,0,8798,59572
area_01_release_2_0,final,19.7,0,9.0,30,0,8888.7,62669
compact_01_138_24,eco,22.07,0,9.28,11,0,,
compact_01_136_08,eco,21.09,0,9.11,127,0,,
compact_01_133_92,eco,10.96,0,9.25,110,0,,
compact_01_138_24_density,eco,24.58,0,9.38,26,0,,
compact_01_138_24_band50,eco,24.29,0,9.41,40,0,,
compact_01_138_24_shift216,eco,21.98,0,8.83,52,0,,
clock_02_mission_833,eco,17.66,0,9.03,25,0,,
signoff_14_tqr_compact,final,26.5,0,8.7,11,0,8569.8,57257
signoff_15_tqr_1200,final,22.0,0,8.8,25,0,8810.3,59527
signoff_16_tqr,final,132.0,0,8.8,25,0,8810.3,59527
integration_02_release_2_1,final,,,,,,,
signoff_17_clean_checkout,final,22.0,0,8.8,25,0,8810.3,59527
release_05,final,22.0,0,8.8,25,0,8810.3,59527
qp_02_scale_entries,bench,,,,,,,
ir_02_row_phases,final,,,,,,,
row_01_abutment_timing,final,17.9,0,9.0,,,,
signoff_18_clean_checkout,final,22.0,0,8.8,25,0,8810.3,59527
release_06,final,22.0,0,8.8,25,0,8810.3,59527
seq_01_rejected_unit_drain,bench,,,,,,,
latency_01_queued_bounds,bench,,,,,,,
signoff_19_tqr_compact,final,25.6,0,9.1,42,0,8582.2,57491
signoff_20_tqr_1200,final,21.0,0,8.6,37,0,8789.1,59175
signoff_21_tqr,final,131.0,0,8.6,37,0,8789.1,59175
integration_03_release_2_3,final,,,,,,,
ir_03_row_phases,final,,,,,,,
row_02_abutment_timing,final,16.4,0,9.2,,,,
signoff_22_clean_checkout,final,21.0,0,8.6,37,0,8789.1,59175
release_07,final,21.0,0,8.6,37,0,8789.1,59175
