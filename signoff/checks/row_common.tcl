# Derates, drivers, loads and asynchronous bounds of a row, in every mode

# Every crossing and reset bound is the slice's own: the 1.2 GHz grade's core period in every mode and part
set crossing_bound 833

# on-chip variation, on the whole clock and data path of every slice
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their delays carry 10% each way
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# drivers and loads, the clock ports included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

foreach slice $row_slices {
    # Leave out hold between a slice's own two clocks, as the slice does: each crossing bit enters a two-stage
    # synchronizer or is held stable while a synchronized request qualifies it.
    set_false_path -hold -from [get_clocks ${slice}_cfg_clk] -to [get_clocks ${slice}_core_clk]
    set_false_path -hold -from [get_clocks ${slice}_core_clk] -to [get_clocks ${slice}_cfg_clk]

    # Bound each raw reset to its synchronizer, as the slice does
    set resets [get_ports [list ${slice}_core_rst_n ${slice}_cfg_rst_n]]
    set_max_delay $crossing_bound -ignore_clock_latency -from $resets
    set_false_path -hold -from $resets
}
