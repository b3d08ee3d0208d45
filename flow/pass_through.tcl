# Pass-through entry placement

# Each pt_in_data bit runs from its pin through its port buffer and hold buffers to its first-stage register.
# Legalization leaves those buffers behind the column of registers, so the bit crossed the column three times at the
# west pins. The chains are packed here from the pin inward, buffers first and the register last, row by row from the
# bottom of the band, so that each bit crosses the column once. The rows are filled up to the smallest register
# reach for which every bit fits, which spreads the bits evenly over the rows.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Collect each input bit's chain, nearest the pin first, while every net has one load
set chains {}
foreach bterm [$block getBTerms] {
  if {![string match pt_in_data* [$bterm getName]]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set cells {}
  set net [$bterm getNet]
  set register ""
  while {$register eq ""} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    lappend cells $inst
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set register $inst
    } elseif {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [llength $cells] > 8} {
      break
    } else {
      set net [[$inst findITerm Y] getNet]
    }
  }
  if {$register eq ""} {
    puts "pass_through: [$bterm getName] left as placed, since its chain branches or meets logic"
    continue
  }
  lappend chains [list [expr {([$pin yMin] + [$pin yMax]) / 2}] [expr {([$pin xMin] + [$pin xMax]) / 2}] $cells]
}
set chains [lsort -integer -index 0 $chains]
set chain_cells {}
foreach chain $chains {
  foreach inst [lindex $chain 2] {
    dict set chain_cells $inst 1
  }
}

# Take the rows that start at the west edge of the core within the span of the pins and 3 um below it
set lowest [expr {[lindex $chains 0 0] - 3 * $dbu}]
set highest [lindex $chains end 0]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$core xMin] && [$box yMin] >= $lowest && [$box yMin] <= $highest} {
    lappend rows [list [$box yMin] [$box xMin] [$row getSpacing] [$row getOrient] [expr {[$box yMax] - [$box yMin]}]]
  }
}
set rows [lsort -integer -index 0 $rows]

# Mark the fixed cells in those rows, other than the chains' own registers
foreach row $rows {
  set ::pass_through_busy([lindex $row 0]) {}
}
foreach inst [$block getInsts] {
  if {[dict exists $chain_cells $inst] || !([$inst getPlacementStatus] in {FIXED FIRM LOCKED})} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] > [$core xMin] + 20 * $dbu} {
    continue
  }
  foreach row $rows {
    set row_y [lindex $row 0]
    if {$row_y >= [$box yMin] && $row_y < [$box yMax]} {
      lappend ::pass_through_busy($row_y) [list [$box xMin] [$box xMax]]
    }
  }
}

# Find the first free place at or after x in a row, on the site grid
proc free_place {row_y x0 site x width} {
  upvar #0 pass_through_busy busy
  set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $busy($row_y) {
      lassign $span from to
      if {$x < $to && $x + $width > $from} {
        set x [expr {$x0 + (($to - $x0 + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
  }
  return $x
}

# Fill the rows bit by bit from the bottom, moving up a row where the register would pass the reach. Return the
# places, or the empty list where some bit does not fit.
proc fill_rows {chains rows reach} {
  set places {}
  set index 0
  foreach row $rows {
    set cursor([lindex $row 0]) [lindex $row 1]
  }
  foreach chain $chains {
    lassign $chain pin_y pin_x cells
    while {1} {
      if {$index >= [llength $rows]} {
        return {}
      }
      lassign [lindex $rows $index] row_y x0 site orient height
      set x $cursor($row_y)
      set chain_places {}
      foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        set x [free_place $row_y $x0 $site $x $width]
        lappend chain_places [list $inst $x $row_y $orient]
        set x [expr {$x + $width}]
      }
      set register [lindex $cells end]
      set distance [expr {abs($x - [[$register getMaster] getWidth] / 2 - $pin_x) + abs($row_y + $height / 2 - $pin_y)}]
      if {$distance <= $reach} {
        set cursor($row_y) $x
        lappend places {*}$chain_places
        break
      }
      incr index
    }
  }
  return $places
}

# Search for the smallest reach that holds every bit, keeping 0.4 um of the limit in hand
set limit [expr {int(($::env(TQR_PORT_REGISTER_REACH) - 0.4) * $dbu)}]
set places [fill_rows $chains $rows $limit]
if {$places eq ""} {
  error "pass_through: the chains of [llength $chains] bits do not fit in [llength $rows] rows within the reach"
}
set low [expr {5 * $dbu}]
set high $limit
while {$high - $low > 50} {
  set middle [expr {($low + $high) / 2}]
  if {[fill_rows $chains $rows $middle] eq ""} {
    set low $middle
  } else {
    set high $middle
  }
}
set places [fill_rows $chains $rows $high]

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
puts [format "pass_through: %d cells of %d bits packed from the pins, registers within %.1f um" [llength $places] \
  [llength $chains] [expr {$high / double($dbu)}]]
