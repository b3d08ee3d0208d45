# Pass-through entry and exit placement

# Each pt_in_data bit runs from its pin through its port buffer and hold buffers to its first-stage register, and
# each pt_out_data bit from its second-stage register through an inverter and its port buffer to its pin.
# Legalization leaves those buffers on the far side of the register column, so each bit crossed the column three
# times at the pins. The chains are packed here from the pin inward, buffers nearest the pin and the register last,
# row by row from the bottom of the band, so that each bit crosses the column once.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Follow a pin's net to its register, through cells of one input, nearest the pin first. An input follows the one
# load of each net, and an output the driver of each net. Return nothing where the chain branches or meets logic.
proc port_chain {bterm} {
  set net [$bterm getNet]
  set cells {}
  while {[llength $cells] <= 8} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      return {}
    }
    set inst [lindex $next 0]
    lappend cells $inst
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $cells
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return {}
    }
    set net [[$inst findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]] getNet]
  }
  return {}
}

# Collect the chains of each side, from the lowest pin up
foreach side {west east} pattern {pt_in_data* pt_out_data*} {
  set chains($side) {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set cells [port_chain $bterm]
    if {$cells eq ""} {
      puts "pass_through: [$bterm getName] left as placed, since its chain branches or meets logic"
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    lappend chains($side) [list [expr {([$pin yMin] + [$pin yMax]) / 2}] [expr {([$pin xMin] + [$pin xMax]) / 2}] $cells]
    foreach inst $cells {
      set chain_cell($inst) 1
    }
  }
  set chains($side) [lsort -integer -index 0 $chains($side)]
}

# Take the rows that reach each edge of the core within the span of its pins and 3 um below it
foreach side {west east} {
  set lowest [expr {[lindex $chains($side) 0 0] - 3 * $dbu}]
  set highest [lindex $chains($side) end 0]
  set rows($side) {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set edge [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
    if {$edge && [$box yMin] >= $lowest && [$box yMin] <= $highest} {
      lappend rows($side) [list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient] \
        [expr {[$box yMax] - [$box yMin]}]]
    }
  }
  set rows($side) [lsort -integer -index 0 $rows($side)]
}

# Mark the fixed cells near both edges, other than the chains' own registers
foreach inst [$block getInsts] {
  if {[info exists chain_cell($inst)] || !([$inst getPlacementStatus] in {FIXED FIRM LOCKED})} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] > [$core xMin] + 20 * $dbu && [$box xMax] < [$core xMax] - 20 * $dbu} {
    continue
  }
  foreach row [concat $rows(west) $rows(east)] {
    set row_y [lindex $row 0]
    if {$row_y >= [$box yMin] && $row_y < [$box yMax]} {
      lappend ::pass_through_busy($row_y) [list [$box xMin] [$box xMax]]
    }
  }
}

# Find the first free place from x in a row, on the site grid, searching east from the west edge and west from the
# east edge; x is the cell's west side on the west and its east side on the east
proc free_place {side row_y x0 site x width} {
  upvar #0 pass_through_busy busy
  if {$side eq "west"} {
    set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
  } else {
    set x [expr {$x0 + (($x - $width - $x0) / $site) * $site}]
  }
  if {![info exists busy($row_y)]} {
    return $x
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $busy($row_y) {
      lassign $span from to
      if {$x < $to && $x + $width > $from} {
        if {$side eq "west"} {
          set x [expr {$x0 + (($to - $x0 + $site - 1) / $site) * $site}]
        } else {
          set x [expr {$x0 + (($from - $width - $x0) / $site) * $site}]
        }
        set moved 1
      }
    }
  }
  return $x
}

# Fill the rows of a side bit by bit from the bottom, each chain a gap from the one before, moving up a row where
# the register would pass the reach. Return the places, or the empty list where some bit does not fit.
proc fill_rows {side chains rows reach gap} {
  set places {}
  set index 0
  foreach row $rows {
    lassign $row row_y x0 x1
    set cursor($row_y) [expr {$side eq "west" ? $x0 : $x1}]
  }
  foreach chain $chains {
    lassign $chain pin_y pin_x cells
    while {1} {
      if {$index >= [llength $rows]} {
        return {}
      }
      lassign [lindex $rows $index] row_y x0 x1 site orient height
      set x [expr {$cursor($row_y) + ($side eq "west" ? $gap : -$gap) * $site}]
      set chain_places {}
      foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        set left [free_place $side $row_y $x0 $site $x $width]
        lappend chain_places [list $inst $left $row_y $orient]
        set x [expr {$side eq "west" ? $left + $width : $left}]
      }
      set register_x [expr {$left + $width / 2}]
      set distance [expr {abs($register_x - $pin_x) + abs($row_y + $height / 2 - $pin_y)}]
      if {$distance <= $reach} {
        set cursor($row_y) $x
        lappend places {*}$chain_places
        set ::pass_through_farthest [expr {max($::pass_through_farthest, $distance)}]
        break
      }
      incr index
    }
  }
  return $places
}

# Spread each side's chains by the widest gap, in sites, that still holds every bit within the reach less 0.4 um.
# Packed without gaps, the chains' pins crowded the gcells at the east end.
set limit [expr {int(($::env(TQR_PORT_REGISTER_REACH) - 0.4) * $dbu)}]
set ::pass_through_farthest 0
set places {}
foreach side {west east} {
  if {[fill_rows $side $chains($side) $rows($side) $limit 0] eq ""} {
    error "pass_through: the $side chains of [llength $chains($side)] bits do not fit in [llength $rows($side)] rows"
  }
  set low 0
  set high 40
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[fill_rows $side $chains($side) $rows($side) $limit $middle] eq ""} {
      set high $middle
    } else {
      set low $middle
    }
  }
  set ::pass_through_farthest 0
  lappend places {*}[fill_rows $side $chains($side) $rows($side) $limit $low]
  set gap($side) $low
  set farthest($side) [expr {$::pass_through_farthest / double($dbu)}]
}

# Move the chains, and hold them while the other cells are legalized around them
foreach place $places {
  lassign $place inst x y orient
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
detailed_placement
foreach place $places {
  set inst [lindex $place 0]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
foreach side {west east} {
  puts [format "pass_through: %d %s bits packed from the pins %d sites apart, registers within %.1f um" \
    [llength $chains($side)] $side $gap($side) $farthest($side)]
}
