# Overflow of the global route by layer, net and unit

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(AREA_OUT)
file mkdir $out

# Read the slow corner, LVT first, then SLVT and the memories
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_db $::env(AREA_DATABASE)
puts "overflow: read $::env(AREA_DATABASE)"

# Route again as the flow's first global route did, in this session only
if {$::env(AREA_ROUTE)} {
  read_sdc $::env(AREA_SDC)
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  source $::env(AREA_FLOW)/route.tcl
  pin_access
  global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 30 \
    -congestion_report_iter_step 5 -verbose
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(AREA_WINDOW) window_x0 window_y0 window_x1 window_y1
set window [list [expr {int($window_x0 * $dbu)}] [expr {int($window_y0 * $dbu)}] \
  [expr {int($window_x1 * $dbu)}] [expr {int($window_y1 * $dbu)}]]

# Write every gcell whose usage exceeds its capacity, layer by layer
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set report [open $out/overflow_gcells.tsv w]
puts $report "layer\tdirection\tx0_um\ty0_um\tx1_um\ty1_um\tcapacity\tusage"
set overflow 0
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      if {$usage > $capacity} {
        puts $report [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%g\t%g" $name [$layer getDirection] \
          [expr {[lindex $grid_x $i] / double($dbu)}] [expr {[lindex $grid_y $j] / double($dbu)}] \
          [expr {[lindex $grid_x [expr {$i + 1}]] / double($dbu)}] \
          [expr {[lindex $grid_y [expr {$j + 1}]] / double($dbu)}] $capacity $usage]
        set overflow [expr {$overflow + $usage - $capacity}]
      }
    }
  }
}
close $report
puts "overflow: $overflow tracks over capacity in the gcell grid"

# Name the unit of an instance: its first hierarchy level, or the kind of a flow buffer
proc unit_of {inst} {
  set name [$inst getName]
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  if {[regexp {^spare_} $name]} {
    return spare
  }
  return ""
}

# Follow a net through buffers and inverters of the flow to the units or ports at its far ends
proc net_ends {net direction depth} {
  set ends {}
  if {$depth > 12} {
    return $ends
  }
  foreach bterm [$net getBTerms] {
    regsub {\[\d+\]$} [$bterm getName] {} port
    lappend ends "port:$port"
  }
  foreach iterm [$net getITerms] {
    set is_driver [$iterm isOutputSignal]
    if {($direction eq "in" && !$is_driver) || ($direction eq "out" && $is_driver)} {
      continue
    }
    set inst [$iterm getInst]
    set unit [unit_of $inst]
    if {$unit ne ""} {
      lappend ends $unit
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other isOutputSignal] == $is_driver} {
          continue
        }
        if {[$other getSigType] eq "SIGNAL" || [$other getSigType] eq "CLOCK"} {
          lappend ends {*}[net_ends $other_net $direction [expr {$depth + 1}]]
        }
      }
    } else {
      lappend ends "cell:[regsub {\d+$} [$inst getName] {}]"
    }
  }
  return [lsort -unique $ends]
}

# Write the guides that meet the window, with the units at both ends of each net
set report [open $out/window_guides.tsv w]
puts $report "net\tsignal\tlayer\tx0_um\ty0_um\tx1_um\ty1_um\tdrivers\tloads"
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set lines {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lassign $window x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
      continue
    }
    lappend lines [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" [[$guide getLayer] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  if {[llength $lines] == 0} {
    continue
  }
  set drivers [join [net_ends $net in 0] ,]
  set loads [join [net_ends $net out 0] ,]
  foreach line $lines {
    puts $report "[$net getName]\t[$net getSigType]\t$line\t$drivers\t$loads"
  }
  incr nets
}
close $report
puts "overflow: $nets nets have guides in the window"

# Write the cells placed in the window with the units that they serve
set report [open $out/window_cells.tsv w]
puts $report "instance\tmaster\tx_um\ty_um\tarea_um2\tunit\tdrivers\tloads"
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign $window x0 y0 x1 y1
  if {$centre_x < $x0 || $centre_x >= $x1 || $centre_y < $y0 || $centre_y >= $y1} {
    continue
  }
  set drivers {}
  set loads {}
  if {[unit_of $inst] eq ""} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend loads {*}[net_ends $net out 0]
      } else {
        lappend drivers {*}[net_ends $net in 0]
      }
    }
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  puts $report [format "%s\t%s\t%.3f\t%.3f\t%.4f\t%s\t%s\t%s" [$inst getName] [$master getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $area [unit_of $inst] \
    [join [lsort -unique $drivers] ,] [join [lsort -unique $loads] ,]]
  incr cells
}
close $report
puts "overflow: $cells cells placed in the window"
