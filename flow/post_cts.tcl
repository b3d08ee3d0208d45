# Memory clocks and repair after the tree

# Collect the leaf nets of a clock below its root, through buffers and inverters but not through gates
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each memory's clock gate on the net above the nearest register leaf, in place of a leaf buffer. A memory
# clock pin loads 25 fF, as much as 40 flops, so the gate is sized up to drive it with the edge of a leaf buffer,
# and the memory then sees as many stages as the flops of that leaf.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(TQR_MEMORY_CLOCK_GATE)]
if {$gate_master eq "NULL"} {
  error "cts: no clock gate $::env(TQR_MEMORY_CLOCK_GATE) in the libraries"
}
foreach entry $::memory_clock_gates {
  lassign $entry gate_name name root_name
  set gate [$block findInst $gate_name]
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y

  # Find the leaf buffer nearest to the pin
  set nearest ""
  set nearest_distance 1e18
  foreach leaf [register_leaves [$block findNet $root_name]] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
          set nearest [$iterm getInst]
          set nearest_distance $distance
        }
      }
    }
  }
  if {$nearest eq ""} {
    error "cts: no register leaf of $root_name for $name"
  }

  # Take the net that feeds it
  set parent ""
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set parent [$iterm getNet]
    }
  }
  if {$parent eq ""} {
    error "cts: [$nearest getName] has no input net"
  }

  # Size the gate, hang it on that net and place it at the pin, where legalization moves it out of the halo
  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect $parent
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s, beside leaf %s %.1f um away" $name $gate_name \
    [$parent getName] [$nearest getName] [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
}

# Clock the gates of the input port registers one tree level early: the pass-through's first stage on the west
# edge, and the sample and descriptor stages on the north edge. Their inputs may change at the mean clock arrival,
# so each bit needed three or four hold buffers between its pin and its register, which crowded the north band, and
# one buffer stage less of clock delay saves most of them. Two levels reach the root and take the port registers
# 49 ps from the mean.
foreach gate_name {u_passthru.u_first_gate.u_cell u_input.u_smp_gate.u_cell u_input.u_desc_gate.u_cell} {
  set clock_pin [[$block findInst $gate_name] findITerm CLK]
  set leaf [$clock_pin getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    error "cts: $gate_name is not on a buffered leaf"
  }
  set upper [[$driver findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $upper
  puts "cts: $gate_name moved from [$leaf getName] up to [$upper getName]"
}

# Legalize the gates
detailed_placement

# Time the ports from the built tree, then repair setup and hold
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
