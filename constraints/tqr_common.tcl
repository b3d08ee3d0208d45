# Derates, drivers, loads and asynchronous bounds of every mode

# Every crossing and reset bound is the 1.2 GHz grade's core period, fixed in every mode and configuration: it meets
# the grade's longest bound of 833 ps and the mission's of 943 ps, where a bound that followed the mode's period
# would be 10 ns in scan shift.
set crossing_bound 833

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their delays carry 10% each way
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Leave out the hold check between the two clocks. Each crossing bit enters a two-stage synchronizer, or is held
# stable while a synchronized request qualifies it. In shift no chain crosses, and capture pulses one clock at a time.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Bound the raw resets the same way. Each enters only the two-stage synchronizer of its own clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
