# Capacitance of the nets that feed the memory gates
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_def $::env(STUDY_DEF)
read_spef $::env(STUDY_SPEF)
foreach net $::env(STUDY_NETS) {
  puts "net_report: $net"
  report_net -digits 2 $net
}
