# Clock tree preparation

# Estimate clock wires on M5, which has a third of the resistance of the platform's average
set_wire_rc -clock -layer M5

# Take the memory clock gates off the tree, so that it balances the registers alone. Each macro's clock pin is
# driven by a gate of its own, which post_cts.tcl hangs on the built tree afterwards.
set block [ord::get_db_block]
set ::memory_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "cts: the clock of [$inst getName] comes from no clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  set root [$gate_clock getNet]
  if {$root eq "NULL"} {
    error "cts: [$gate getName] has no clock"
  }
  lappend ::memory_clock_gates [list [$gate getName] [$inst getName] [$root getName]]
  $gate_clock disconnect
}
puts "cts: [llength $::memory_clock_gates] memory clock gates held back from the tree"
