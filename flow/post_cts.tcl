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

# Hang each memory's clock gate at the level of the leaf buffers nearest the macro's clock pin, in place of a leaf
# buffer. A memory clock pin loads 25 fF, as much as 40 flops, so the gate is sized up to drive it with the edge of a
# leaf buffer, and the memory then sees as many stages as the flops of that leaf. The gate's own clock pin loads
# about 6 fF, and the tree sized the driver above the leaf without it, so the gate takes a driver of its own: a tree
# buffer beside the leaves' driver, fed from the same net, and sized for the gate and its wire as that driver was
# for its own net.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(TQR_MEMORY_CLOCK_GATE)]
if {$gate_master eq "NULL"} {
  error "cts: no clock gate $::env(TQR_MEMORY_CLOCK_GATE) in the libraries"
}
set buffers {}
foreach buffer_name [split $::env(CTS_BUF_LIST)] {
  if {[regexp {^BUFx(\d+)_} $buffer_name -> strength]} {
    lappend buffers [list $strength $buffer_name]
  }
}
set buffers [lsort -integer -index 0 $buffers]
set gate_drivers {}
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

  # The leaves' driver and the net that feeds it
  set driver ""
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUFx(\d+)_} [[$driver getMaster] getName] -> driver_strength]} {
    error "cts: [$parent getName] has no tree buffer as its driver"
  }
  set upper [[$driver findITerm A] getNet]

  # The gate's driver beside the leaves' driver, sized below
  set wrapper [regsub {[./]u_macro$} $name ""]
  set gate_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $buffers 0 1]] clkbuf_memory_${wrapper}]
  set gate_net [odb::dbNet_create $block clknet_memory_${wrapper}]
  $gate_net setSigType CLOCK
  [$gate_buffer findITerm A] connect $upper
  [$gate_buffer findITerm Y] connect $gate_net
  lassign [$driver getLocation] driver_x driver_y
  $gate_buffer setLocation $driver_x $driver_y
  $gate_buffer setPlacementStatus PLACED
  lappend gate_drivers [list $gate_buffer $gate_net $parent $driver_strength]

  # Size the gate, hang it on its driver and place both at the pin, where legalization moves them out of the halo
  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect $gate_net
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s through %s, level of leaf %s %.1f um away" $name $gate_name \
    [$upper getName] [$gate_buffer getName] [$nearest getName] \
    [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
}

# Size each gate's driver: the smallest tree buffer whose drive over its net is at least the leaves' driver's over
# the leaves' net
estimate_parasitics -placement
foreach entry $gate_drivers {
  lassign $entry gate_buffer gate_net parent driver_strength
  set load [get_property [get_nets [$gate_net getName]] capacitance]
  set needed [expr {$driver_strength * $load / [get_property [get_nets [$parent getName]] capacitance]}]
  set chosen [lindex $buffers end 1]
  foreach buffer $buffers {
    if {[lindex $buffer 0] >= $needed} {
      set chosen [lindex $buffer 1]
      break
    }
  }
  $gate_buffer swapMaster [[ord::get_db] findMaster $chosen]
  puts [format "cts: %s drives %.1f fF as %s" [$gate_buffer getName] $load $chosen]
}

global_connect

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
