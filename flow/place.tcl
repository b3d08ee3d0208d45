# Port register placement

# Follow a net forward through buffers and inverters to the data pins of flops
proc registers_after {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 4} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[registers_after [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Follow a net back through buffers and inverters to the flop that drives it
proc register_before {net depth} {
  if {$net eq "NULL" || $depth > 4} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [register_before [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return ""
}

# Take a span out of the free space of a row
proc occupy {row_key from to} {
  upvar #0 place_occupied occupied
  lappend occupied($row_key) [list $from $to]
  set occupied($row_key) [lsort -integer -index 0 $occupied($row_key)]
}

# Find the free place nearest to a target, searching rows outward from it
proc nearest_place {target_x target_y width} {
  upvar #0 place_rows row_list place_occupied occupied
  set best {}
  set best_distance 1e18
  foreach row $row_list {
    lassign $row key row_y height x0 x1 site orient
    set dy [expr {abs($row_y + $height / 2 - $target_y)}]
    if {$dy >= $best_distance} {
      continue
    }
    set want [expr {$target_x - $width / 2}]
    set gap_start $x0
    foreach span [concat $occupied($key) [list [list $x1 $x1]]] {
      lassign $span busy_from busy_to
      set gap_end [expr {min($busy_from, $x1)}]
      if {$gap_end - $gap_start >= $width} {
        set x [expr {max($gap_start, min($want, $gap_end - $width))}]
        set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
        if {$x + $width > $gap_end} {
          set x [expr {$x - $site}]
        }
        if {$x >= $gap_start} {
          set distance [expr {abs($x + $width / 2 - $target_x) + $dy}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $key $x $row_y $orient]
          }
        }
      }
      set gap_start [expr {max($gap_start, $busy_to)}]
    }
  }
  return $best
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# rows and the cells already fixed in them
set ::place_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set key "[$box yMin]:[$box xMin]"
  lappend ::place_rows [list $key [$box yMin] [expr {[$box yMax] - [$box yMin]}] [$box xMin] [$box xMax] \
    [$row getSpacing] [$row getOrient]]
  set ::place_occupied($key) {}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || !([$inst getPlacementStatus] in {FIXED FIRM LOCKED})} {
    continue
  }
  set box [$inst getBBox]
  foreach row $::place_rows {
    lassign $row key row_y height x0 x1
    if {$row_y >= [$box yMin] && $row_y < [$box yMax] && [$box xMax] > $x0 && [$box xMin] < $x1} {
      occupy $key [$box xMin] [$box xMax]
    }
  }
}

# Collect the register at each data port with the place where its pin meets the core
set wanted {}
set skipped {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(scan_|core_clk|cfg_clk|core_rst_n|cfg_rst_n)} $name]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [lsort -unique [registers_after [$bterm getNet] 0]]
  } else {
    set registers [register_before [$bterm getNet] 0]
  }
  if {[llength $registers] == 0 || [llength $registers] > 4} {
    lappend skipped $name
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set corner_distance 1e18
  foreach corner_x [list [$core xMin] [$core xMax]] {
    foreach corner_y [list [$core yMin] [$core yMax]] {
      set corner_distance [expr {min($corner_distance, abs($pin_x - $corner_x) + abs($pin_y - $corner_y))}]
    }
  }
  foreach inst $registers {
    lappend wanted [list $corner_distance $name $inst $pin_x $pin_y]
  }
}

# Place the registers of pins near the corners first, since they have the fewest rows around them.
# They stay fixed for the rest of the flow, so that repair and legalization place other cells around them.
set placed 0
set report [open $::env(REPORTS_DIR)/port_registers.txt w]
foreach entry [lsort -real -index 0 $wanted] {
  lassign $entry corner_distance name inst pin_x pin_y
  if {[odb::dbBoolProperty_find $inst port_register] ne "NULL"} {
    continue
  }
  set target_x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
  set target_y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
  set width [[$inst getMaster] getWidth]
  set place [nearest_place $target_x $target_y $width]
  if {$place eq ""} {
    error "place: no free place for [$inst getName]"
  }
  lassign $place key x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbBoolProperty_create $inst port_register 1
  occupy $key $x [expr {$x + $width}]
  set distance [expr {(abs($x + $width / 2 - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
  puts $report [format "%-24s %-40s %7.2f" $name [$inst getName] $distance]
  incr placed
}
close $report
puts "place: $placed port registers placed at their pins"
if {[llength $skipped] > 0} {
  puts "place: ports without a register of their own: $skipped"
}

# Hold the pass-through band to a cell density of its own during global placement, where the part sets one, so that
# logic of the units beside it leaves tracks to the bus that crosses it; band_release.tcl lifts it afterwards
if {[info exists ::env(TQR_BAND_DENSITY)] && $::env(TQR_BAND_DENSITY) ne ""} {
  set band_bottom [expr {[$core yMax] - round($::env(TQR_BAND_HEIGHT) * $dbu)}]
  set band_blockage [odb::dbBlockage_create $block [$core xMin] $band_bottom [$core xMax] [$core yMax]]
  $band_blockage setMaxDensity $::env(TQR_BAND_DENSITY)
  puts "place: cells in the band held to $::env(TQR_BAND_DENSITY)% for global placement"
}
