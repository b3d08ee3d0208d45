# Clock tree preparation

# Estimate clock wires on M5, which has a third of the resistance of the platform's average
set_wire_rc -clock -layer M5

# Take the memory clock pins off the tree, so that it balances the registers alone.
# post_cts.tcl gives each of them a buffer of its own afterwards.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock"
  }
  lappend ::memory_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts: [llength $::memory_clock_pins] memory clock pins held back from the tree"
