# Functional mode

# The core clock's period in ps is the mode's: 943 at the mission's clock and 833 at the 1.2 GHz grade. Sign-off's
# configurations set TQR_CORE_PERIOD in each mode, and synthesis and the flow take it from the environment.
if {[info exists ::TQR_CORE_PERIOD]} {
    set core_period $::TQR_CORE_PERIOD
} elseif {[info exists ::env(TQR_CORE_PERIOD)]} {
    set core_period $::env(TQR_CORE_PERIOD)
} else {
    error "tqr_func.sdc: TQR_CORE_PERIOD is not set"
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built, so that the flow reads this file before and after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The flow's own runs set SCAN_EN_FREE and leave the scan enable free, so that the shift paths get hold repair as well
if {![info exists ::env(SCAN_EN_FREE)]} {
    # Hold the scan enable low, which is what defines the functional mode: every scan flop takes its D input and
    # every clock gate follows its own enable.
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/tqr_common.tcl

# Bound every path between the two asynchronous clocks to the grade's core period of 833 ps, in both configurations,
# which meets the mission's bound of 943 ps too. The Gray counts need their bits within one core period of each other,
# and no crossing may take longer than a synchronizer stage. The bound is fixed, not the mode's period, since in
# scan shift that would be 10 ns.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Count the budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# north: descriptors and samples
set north_inputs [get_ports -filter "direction == input" {desc_* smp_*}]
set_input_delay {*}$core -max 380 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 380 [get_ports {desc_ready smp_ready}]
set_output_delay {*}$core -min 0 [get_ports {desc_ready smp_ready}]

# south: coefficients
set_output_delay {*}$core -max 515 [get_ports coef_*]
set_output_delay {*}$core -min 0 [get_ports coef_*]

# south: reconstruction
set_output_delay {*}$core -max 425 [get_ports rec_*]
set_output_delay {*}$core -min 0 [get_ports rec_*]

# west and east: pass-through
set_input_delay {*}$core -max 470 [get_ports pt_in_*]
set_input_delay {*}$core -min 0 [get_ports pt_in_*]
set_output_delay {*}$core -max 470 [get_ports pt_out_*]
set_output_delay {*}$core -min 0 [get_ports pt_out_*]

# south: register port
set_input_delay {*}$cfg -max 1600 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg -min 0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg -max 1600 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg -min 0 [get_ports {cfg_ack cfg_rdata*}]

# south: scan chain 0, on cfg_clk at 40% of its period
set_input_delay {*}$cfg -max 1600 [get_ports {scan_in[0]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$cfg -max 1600 [get_ports {scan_out[0]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[0]}]

# south: scan chains 1 to 23 and the scan enable, on core_clk at 40% of its period (377.2 ps at 943, 333.2 at 833). The enable also reaches the
# cfg_clk flops, over the bounded crossing, since an input takes one clock.
set core_scan_in [get_ports -filter "direction == input" {scan_en scan_in*}]
set core_scan_out [get_ports scan_out*]
set core_scan_in [delete_from_list $core_scan_in [get_ports {scan_in[0]}]]
set core_scan_out [delete_from_list $core_scan_out [get_ports {scan_out[0]}]]
set core_scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core -max $core_scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Time the scan inputs' hold 20 ps harder in the flow's own runs than at sign-off. A chain's first flop can sit on a
# gated branch clocked up to 30 ps after the register that the budget counts from, and sign-off picks that register
# again on the routed layout, so the flow's hold margin alone left these ports at 1 to 6 ps.
if {[info exists ::env(SCAN_EN_FREE)]} {
    set_input_delay {*}$cfg -min -20 [get_ports {scan_in[0]}]
    set_input_delay {*}$core -min -20 $core_scan_in
}
