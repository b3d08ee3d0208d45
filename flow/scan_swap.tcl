# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: the port scan_en drives no net"
}

# Replace each plain flop by the scan flop of the same drive and threshold voltage
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
      error "scan: [$inst getName] is a $master, which has no rising-edge scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  foreach pin {D CLK QN} {
    set net($pin) [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    if {$net($pin) ne "NULL"} {
      [$scan findITerm $pin] connect $net($pin)
    }
  }
  [$scan findITerm SE] connect $scan_enable

  # Tie the scan input to the data input until the chains are stitched after placement
  [$scan findITerm SI] connect $net(D)
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"
