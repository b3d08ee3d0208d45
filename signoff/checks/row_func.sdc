# Functional mode of a row of four slices

# The core period in ps is the slice's: 943 at the mission's clock and 833 at the 1.2 GHz grade
if {[info exists ::TQR_CORE_PERIOD]} {
    set core_period $::TQR_CORE_PERIOD
} elseif {[info exists ::env(TQR_CORE_PERIOD)]} {
    set core_period $::env(TQR_CORE_PERIOD)
} else {
    error "row_func.sdc: TQR_CORE_PERIOD is not set"
}
set row_slices {s0 s1 s2 s3}

# Clocks, one pair for each slice. The core clocks of all slices come from the one chip clock at the same period, so
# paths between slices are timed from one core clock to the next. Each slice's tree starts at its own pin, so no
# two slices share a clock path.
foreach slice $row_slices {
    create_clock -name ${slice}_core_clk -period $core_period [get_ports ${slice}_core_clk]
    create_clock -name ${slice}_cfg_clk -period 4000 [get_ports ${slice}_cfg_clk]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# scan enable low in every slice
foreach slice $row_slices {
    set_case_analysis 0 [get_ports ${slice}_scan_en]
}

source signoff/checks/row_common.tcl

# crossings between each slice's own two clocks
foreach slice $row_slices {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ${slice}_cfg_clk] -to [get_clocks ${slice}_core_clk]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ${slice}_core_clk] -to [get_clocks ${slice}_cfg_clk]
}

# Count each slice's budgets from its own registers' mean clock arrival
source /opt/signoff/sdc.tcl
foreach slice $row_slices {
    set core [at_mean_arrival ${slice}_core_clk]
    set cfg [at_mean_arrival ${slice}_cfg_clk]
    set row_core($slice) $core

    # north: descriptors and samples
    set north_inputs [get_ports -filter "direction == input" [list ${slice}_desc_* ${slice}_smp_*]]
    set north_outputs [get_ports [list ${slice}_desc_ready ${slice}_smp_ready]]
    set_input_delay {*}$core -max 380 $north_inputs
    set_input_delay {*}$core -min 0 $north_inputs
    set_output_delay {*}$core -max 380 $north_outputs
    set_output_delay {*}$core -min 0 $north_outputs

    # south: coefficients
    set_output_delay {*}$core -max 515 [get_ports ${slice}_coef_*]
    set_output_delay {*}$core -min 0 [get_ports ${slice}_coef_*]

    # south: reconstruction
    set_output_delay {*}$core -max 425 [get_ports ${slice}_rec_*]
    set_output_delay {*}$core -min 0 [get_ports ${slice}_rec_*]

    # south: register port
    set register_inputs [get_ports [list ${slice}_cfg_req ${slice}_cfg_write ${slice}_cfg_addr* ${slice}_cfg_wdata*]]
    set register_outputs [get_ports [list ${slice}_cfg_ack ${slice}_cfg_rdata*]]
    set_input_delay {*}$cfg -max 1600 $register_inputs
    set_input_delay {*}$cfg -min 0 $register_inputs
    set_output_delay {*}$cfg -max 1600 $register_outputs
    set_output_delay {*}$cfg -min 0 $register_outputs

    # south: scan chain 0, on cfg_clk
    set chain_in [get_ports "${slice}_scan_in\[0\]"]
    set chain_out [get_ports "${slice}_scan_out\[0\]"]
    set_input_delay {*}$cfg -max 1600 $chain_in
    set_input_delay {*}$cfg -min 0 $chain_in
    set_output_delay {*}$cfg -max 1600 $chain_out
    set_output_delay {*}$cfg -min 0 $chain_out

    # south: scan chains 1 to 23 and the scan enable, on core_clk at 40% of its period
    set core_scan_in [get_ports -filter "direction == input" [list ${slice}_scan_en ${slice}_scan_in*]]
    set core_scan_out [get_ports ${slice}_scan_out*]
    set core_scan_in [delete_from_list $core_scan_in $chain_in]
    set core_scan_out [delete_from_list $core_scan_out $chain_out]
    set core_scan_budget [expr {0.4 * $core_period}]
    set_input_delay {*}$core -max $core_scan_budget $core_scan_in
    set_input_delay {*}$core -min 0 $core_scan_in
    set_output_delay {*}$core -max $core_scan_budget $core_scan_out
    set_output_delay {*}$core -min 0 $core_scan_out
}

# west and east: the row's pass-through, on the first slice's and the last slice's core clocks
set_input_delay {*}$row_core(s0) -max 470 [get_ports pt_in_*]
set_input_delay {*}$row_core(s0) -min 0 [get_ports pt_in_*]
set_output_delay {*}$row_core(s3) -max 470 [get_ports pt_out_*]
set_output_delay {*}$row_core(s3) -min 0 [get_ports pt_out_*]
