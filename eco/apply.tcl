# Functional ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PLAN)

# Give a name without the escapes that the database keeps, and back
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Record each signal net's pins with their cells and places, to find the nets that the edits touch
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terminals {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terminals "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    foreach bterm [$net getBTerms] {
      lappend terminals "port/[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $terminals]
  }
  return $pins
}

# Report the worst slack of each corner and check type
proc report_slack {when} {
  foreach corner {slow fast} {
    foreach type {max min} {
      set slack [sta::worst_slack_scene [sta::find_corner $corner] $type]
      puts [format "eco: %s %s %s worst slack %.1f ps" $when $corner $type [expr {$slack * 1e12}]]
    }
  }
}

# Time the start with the tree as built and its extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
report_slack before

foreach inst [$block getInsts] {
  set start_master([$inst getName]) [[$inst getMaster] getName]
  set start_location([$inst getName]) [$inst getLocation]
  set instance([plain [$inst getName]]) $inst
}
set before [net_pins $block]

# Take the fill out, and keep the global routes of the untouched nets under the flow's routing layers
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Resolve a source of the plan to a net of the database
set plan_nets [dict create]
proc plan_net {name} {
  global plan_nets block
  if {![dict exists $plan_nets $name]} {
    dict set plan_nets $name [odb::dbNet_create $block "eco1_net_[dict size $plan_nets]"]
  }
  return [dict get $plan_nets $name]
}

proc source_net {reference} {
  global instance block
  lassign $reference kind name pin
  switch $kind {
    net {
      return [plan_net $name]
    }
    pin {
      set iterm [$instance($name) findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [[$block findBTerm $name] getNet]
    }
  }
  error "eco: unknown source $reference"
}

# Create the copied gates and the new registers, which become scan flops
set scan_enable [[$block findBTerm scan_en] getNet]
set added {}
set new_registers {}
foreach entry $eco_cells {
  lassign $entry name cell kind pins
  if {$kind eq "register"} {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $cell -> drive flavour]} {
      error "eco: $name is a $cell, which has no scan twin"
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set inst [odb::dbInst_create $block $master [escaped $name]]
    [$inst findITerm SE] connect $scan_enable
    lappend new_registers $inst
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $cell] "eco1_$name"]
  }
  set instance($name) $inst
  lappend added $inst
}
foreach entry $eco_cells {
  lassign $entry name cell kind pins
  dict for {pin reference} $pins {
    [$instance($name) findITerm $pin] connect [source_net $reference]
  }
}
puts "eco: [llength $added] cells added, [llength $new_registers] of them registers"

# Move the changed endpoints to their new cones
foreach entry $eco_rewired {
  lassign $entry kind name pin reference
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    $bterm disconnect
    $bterm connect [source_net $reference]
  } else {
    set iterm [$instance($name) findITerm $pin]
    $iterm disconnect
    $iterm connect [source_net $reference]
  }
}
puts "eco: [llength $eco_rewired] endpoints rewired"

# Remove registers that the change drops, joining their neighbours in the scan chain
foreach name $eco_removed_registers {
  set inst $instance($name)
  set scan_in [[$inst findITerm SI] getNet]
  set scan_out [[$inst findITerm QN] getNet]
  foreach iterm [$scan_out getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect $scan_in
    }
  }
  odb::dbInst_destroy $inst
}

# Sweep gates whose outputs no longer reach a load, until none is left
proc is_dead {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|DFF|SDF|ICG)} $master]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    if {[is_dead $inst]} {
      lappend removed "[$inst getName] [[$inst getMaster] getName]"
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      set sweeping 1
    }
  }
}
puts "eco: [llength $removed] dead cells removed"
foreach line $removed {
  puts "eco: removed $line"
}

# Start each new cell at the mean place of what it connects to, a few rounds so that new neighbours count too
set placed {}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net eq $scan_enable} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ([lsearch -exact $added $other_inst] >= 0 && [lsearch -exact $placed $other_inst] < 0)} {
          continue
        }
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [$box xMin]
        incr sum_y [$box yMin]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      if {[lsearch -exact $placed $inst] < 0} {
        lappend placed $inst
      }
    }
  }
}
if {[llength $placed] != [llength $added]} {
  error "eco: [expr {[llength $added] - [llength $placed]}] new cells have no placed neighbour"
}

# Legalize the new cells alone, holding every other cell where it is
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Clock each new register from the leaf net of its nearest peer on the same clock
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

foreach entry $eco_clock_peers {
  lassign $entry name peers
  set inst $instance($name)
  set nearest ""
  foreach peer $peers {
    if {$nearest eq "" || [distance $inst $instance($peer)] < [distance $inst $nearest]} {
      set nearest $instance($peer)
    }
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  set peer_of($inst) $nearest
}

# Read the chains of the start, each a list of instances from scan_in to scan_out
set record [open $::env(ECO_CHAINS)]
set chain_clock {}
while {[gets $record line] >= 0} {
  if {[string match "#*" $line] || [string match "chain*" $line]} {
    continue
  }
  lassign [split $line "\t"] chain position clock name
  if {[info exists instance([plain $name])]} {
    lappend chains($chain) $instance([plain $name])
    dict set chain_clock $chain $clock
  }
}
close $record

# Insert each new register ahead of the nearest flop of its clock's chains, so that no chain ends on a new
# synchronizer's first stage
foreach inst $new_registers {
  set peer $peer_of($inst)
  set clock ""
  dict for {chain members} [array get chains] {
    if {[lsearch -exact $members $peer] >= 0} {
      set clock [dict get $chain_clock $chain]
    }
  }
  set best_chain ""
  set best_index -1
  dict for {chain members} [array get chains] {
    if {[dict get $chain_clock $chain] ne $clock} {
      continue
    }
    set index 0
    foreach member $members {
      if {$best_index < 0 || [distance $inst $member] < [distance $inst [lindex $chains($best_chain) $best_index]]} {
        set best_chain $chain
        set best_index $index
      }
      incr index
    }
  }
  set next [lindex $chains($best_chain) $best_index]
  set next_input [$next findITerm SI]
  set link [$next_input getNet]
  $next_input disconnect
  [$inst findITerm SI] connect $link
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block [$block makeNewNetName]]
    [$inst findITerm QN] connect $output
  }
  $next_input connect $output
  set chains($best_chain) [linsert $chains($best_chain) $best_index $inst]
}

# Write the chain record of the ECO
set record [open $::env(RESULTS_DIR)/tqr_scan_chains.tsv w]
puts $record "# generated by eco/apply.tcl"
puts $record "chain\tposition\tclock\tinstance"
foreach chain [lsort -integer [array names chains]] {
  set position 0
  foreach inst $chains($chain) {
    puts $record "$chain\t$position\t[dict get $chain_clock $chain]\t[$inst getName]"
    incr position
  }
  puts "eco: chain $chain has $position flops"
}
close $record

# Drop the wires of every net whose pins changed or moved, and route them again
set after [net_pins $block]
set rerouted 0
dict for {name terminals} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $terminals} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt -verbose
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Count the changes against the start, fill aside
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_location($name)] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  if {$start_master($name) ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$start_location($name) ne [$inst getLocation]} {
    incr moved
  }
}
puts "eco: summary added [llength $added] removed [llength $removed] resized $resized moved $moved rerouted $rerouted"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
