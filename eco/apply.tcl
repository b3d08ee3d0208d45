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

# Move the changed endpoints to their new cones, keeping the nets that they leave
set left {}
foreach entry $eco_rewired {
  lassign $entry kind name pin reference
  if {$kind eq "port"} {
    set terminal [$block findBTerm $name]
  } else {
    set terminal [$instance($name) findITerm $pin]
  }
  if {[$terminal getNet] ne "NULL"} {
    lappend left [$terminal getNet]
  }
  $terminal disconnect
  $terminal connect [source_net $reference]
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

# Sweep the gates that drove only the nets left behind, and those behind them, until none is left. Cells that were
# without load before the change stay as they are.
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
set destroyed {}
while {[llength $left] > 0} {
  set net [lindex $left 0]
  set left [lrange $left 1 end]
  if {[lsearch -exact $destroyed $net] >= 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    if {![is_dead $inst]} {
      continue
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach other $nets {
      if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
        lappend destroyed $other
        odb::dbNet_destroy $other
      } else {
        lappend left $other
      }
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
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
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

# Clock each new register from the leaf net of its nearest peer on the same clock, and take the scan enable from
# the same peer's branch of the enable's buffer tree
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
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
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

# Insert the new registers of each clock as one run of its chains, ahead of the flop nearest to their centre, so
# that each clock touches one link of the old chains and no chain ends on a new synchronizer's first stage
proc output_net {inst} {
  global block
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    [$inst findITerm QN] connect $net
  }
  return $net
}

foreach inst $new_registers {
  dict for {chain members} [array get chains] {
    if {[lsearch -exact $members $peer_of($inst)] >= 0} {
      lappend group([dict get $chain_clock $chain]) $inst
    }
  }
}
foreach clock [lsort [array names group]] {
  set sum_x 0
  set sum_y 0
  foreach inst $group($clock) {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $group($clock)]}]
  set centre_y [expr {$sum_y / [llength $group($clock)]}]

  # Take the nearest flop of the clock's chains to the centre
  set best_chain ""
  set best_index -1
  set best_distance 0
  dict for {chain members} [array get chains] {
    if {[dict get $chain_clock $chain] ne $clock} {
      continue
    }
    set index 0
    foreach member $members {
      lassign [$member getLocation] x y
      set gap [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best_index < 0 || $gap < $best_distance} {
        set best_chain $chain
        set best_index $index
        set best_distance $gap
      }
      incr index
    }
  }
  set next [lindex $chains($best_chain) $best_index]

  # Order the run back from that flop, each time to the nearest new register left
  set run {}
  set left $group($clock)
  set current $next
  while {[llength $left] > 0} {
    set nearest [lindex $left 0]
    foreach inst $left {
      if {[distance $current $inst] < [distance $current $nearest]} {
        set nearest $inst
      }
    }
    set run [linsert $run 0 $nearest]
    set left [lsearch -all -inline -not -exact $left $nearest]
    set current $nearest
  }

  # Link the run between the flop's old scan input and the flop
  set next_input [$next findITerm SI]
  set link [$next_input getNet]
  $next_input disconnect
  foreach inst $run {
    [$inst findITerm SI] connect $link
    set link [output_net $inst]
  }
  $next_input connect $link
  set chains($best_chain) [concat [lrange $chains($best_chain) 0 [expr {$best_index - 1}]] $run \
    [lrange $chains($best_chain) $best_index end]]
  puts "eco: [llength $run] new $clock registers ahead of [$next getName] in chain $best_chain"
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
