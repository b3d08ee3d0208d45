# Synthesis of the slice

# Arguments: the output folder, then the RTL files in the order of design.json
set out [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the slow corner, LVT first so that it sets the units, then SLVT, then the memories
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# Read the layers and cell sizes for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

# Map every flop to one that has a scan twin, since DFFHQx4 has none. Scan flops come later and latches never.
# The smallest sizes are barred as in the platform, to ease routing.
set_dont_use {DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep the registers of the RTL, with their names and polarity, so that sign-off pairs them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count 4

# Leave the assertions to the simulator. A lane-count study sets TQR_LANES; the build itself never does.
set defines {}
if {[info exists ::env(TQR_LANES)]} {
    lappend defines -define TQR_LANES=$::env(TQR_LANES)
}
read_rtl -top tqr -include rtl -ignore_assertions {*}$defines {*}$sources
read_sdc -read_dir /opt/signoff constraints/tqr_func.sdc

# Build, and keep the inner stages for the equivalence checker
synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/tqr.v

# Report the share of SLVT cells, which the leakage budget holds to 32%
set cells [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_*" *]]
set slvt [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *]]
set share [format "%.1f" [expr {100.0 * $slvt / $cells}]]
puts "standard cells $cells, of them SLVT $slvt ($share%)"
set report [open $out/vt.txt w]
puts $report "standard_cells $cells"
puts $report "slvt_cells $slvt"
puts $report "slvt_percent $share"
close $report
