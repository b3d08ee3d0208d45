# Scan shift mode of a row of four slices

set row_slices {s0 s1 s2 s3}

# Clocks, one pair for each slice, all from the one shift clock in phase. Each slice's tree starts at its own pin,
# so no two slices share a clock path.
foreach slice $row_slices {
    create_clock -name ${slice}_core_clk -period 10000 [get_ports ${slice}_core_clk]
    create_clock -name ${slice}_cfg_clk -period 10000 [get_ports ${slice}_cfg_clk]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# The scan enable is left free in every slice, as in the slice's own shift mode

source signoff/checks/row_common.tcl

# Count each slice's budgets from its own registers' mean clock arrival
source /opt/signoff/sdc.tcl
foreach slice $row_slices {
    set core [at_mean_arrival ${slice}_core_clk]
    set cfg [at_mean_arrival ${slice}_cfg_clk]
    set row_core($slice) $core

    # Put every port at 40% of the period, on the clock of its interface. Chain 0 and the register port are on cfg_clk.
    set cfg_inputs [get_ports [list ${slice}_cfg_req ${slice}_cfg_write ${slice}_cfg_addr* ${slice}_cfg_wdata* \
                                   "${slice}_scan_in\[0\]"]]
    set cfg_outputs [get_ports [list ${slice}_cfg_ack ${slice}_cfg_rdata* "${slice}_scan_out\[0\]"]]
    set fixed [get_ports [list ${slice}_core_clk ${slice}_cfg_clk ${slice}_core_rst_n ${slice}_cfg_rst_n]]
    set core_inputs [delete_from_list [get_ports -filter "direction == input" ${slice}_*] [concat $cfg_inputs $fixed]]
    set core_outputs [delete_from_list [get_ports -filter "direction == output" ${slice}_*] $cfg_outputs]

    # register port and chain 0
    set_input_delay {*}$cfg -max 4000 $cfg_inputs
    set_input_delay {*}$cfg -min 0 $cfg_inputs
    set_output_delay {*}$cfg -max 4000 $cfg_outputs
    set_output_delay {*}$cfg -min 0 $cfg_outputs

    # every other port of the slice
    set_input_delay {*}$core -max 4000 $core_inputs
    set_input_delay {*}$core -min 0 $core_inputs
    set_output_delay {*}$core -max 4000 $core_outputs
    set_output_delay {*}$core -min 0 $core_outputs

    # The scan enable reaches the flops and clock gates of both clocks, so time it against cfg_clk as well
    set_input_delay {*}$cfg -max 4000 -add_delay [get_ports ${slice}_scan_en]
    set_input_delay {*}$cfg -min 0 -add_delay [get_ports ${slice}_scan_en]
}

# west and east: the row's pass-through at the shift mode's 40%, on the first and the last slice's core clocks
set_input_delay {*}$row_core(s0) -max 4000 [get_ports pt_in_*]
set_input_delay {*}$row_core(s0) -min 0 [get_ports pt_in_*]
set_output_delay {*}$row_core(s3) -max 4000 [get_ports pt_out_*]
set_output_delay {*}$row_core(s3) -min 0 [get_ports pt_out_*]
