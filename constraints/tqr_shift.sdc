# Scan shift mode

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built, so that the flow reads this file before and after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The scan enable is left free, so that its tree to every scan flop and clock gate, and the capture paths, are timed
# at the shift clock. It takes the 40% budget of the core inputs below.

source constraints/tqr_common.tcl

# Count the budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# Put every port at 40% of the period, on the clock of its interface. Chain 0 and the register port are on cfg_clk.
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* scan_in[0]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata* scan_out[0]}]
set core_inputs [delete_from_list [all_inputs] [concat $cfg_inputs [get_ports {core_clk cfg_clk core_rst_n cfg_rst_n}]]]
set core_outputs [delete_from_list [all_outputs] $cfg_outputs]

# register port and chain 0
set_input_delay {*}$cfg -max 4000 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 4000 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs

# every other port
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# The scan enable reaches the flops and clock gates of both clocks, so time it against cfg_clk as well. Both clocks
# come from the one shift clock in phase, so setup between them is timed over the whole period.
set_input_delay {*}$cfg -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg -min 0 -add_delay [get_ports scan_en]
