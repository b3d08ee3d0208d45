# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set prefix $::env(TQR_SPARE_PREFIX)

# cells of one group, row by row, in LVT
set group_rows {
  {{TIELOx1 tie} {INVx2 inv_0} {INVx2 inv_1} {BUFx2 buf} {NAND2x1 nand2_0} {NAND2x1 nand2_1} {NOR2x1 nor2_0}
   {NOR2x1 nor2_1}}
  {{AOI21x1 aoi21} {OAI21x1 oai21} {XOR2x1 xor2} {SDFHx1 flop}}
}

# Sort the row segments by height. Macros split the rows, so one height can hold several segments.
set heights {}
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  dict lappend segments $y $row
  lappend heights $y
}
set heights [lsort -integer -unique $heights]

# Keep the groups clear of the macros by their halo and as much again, since the halo's edge fills with buffers
set clearance [expr {2 * $::env(TQR_MACRO_HALO) * $dbu}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

# Record the spans of fixed cells at each height, taps among them
foreach y $heights {
  set taken($y) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  foreach y $heights {
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      lappend taken($y) [list [$box xMin] [$box xMax]]
    }
  }
}

proc overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$x0 < $box_x1 && $x1 > $box_x0 && $y0 < $box_y1 && $y1 > $box_y0} {
      return 1
    }
  }
  return 0
}

# Find the first free span of a width at or right of x, within one row segment at height y
proc free_span {segments y x width spans} {
  foreach row [dict get $segments $y] {
    set box [$row getBBox]
    set origin [$box xMin]
    set site [$row getSpacing]
    if {$x < $origin || $x >= [$box xMax]} {
      continue
    }
    set start [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $spans {
        lassign $span from to
        if {$start < $to && $start + $width > $from} {
          set start [expr {$origin + (($to - $origin + $site - 1) / $site) * $site}]
          set moved 1
        }
      }
    }
    if {$start + $width <= [$box xMax]} {
      return [list $row $start]
    }
  }
  return {}
}

# Spread the groups over a square grid of the core, one at the centre of each cell of the grid
set grid $::env(TQR_SPARE_GRID)
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($grid)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($grid)}]
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report "group\tinstance\tmaster\tx_um\ty_um"
set groups 0
set cells 0
set area 0
for {set column 0} {$column < $grid} {incr column} {
  for {set line 0} {$line < $grid} {incr line} {
    set target_x [expr {int([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set target_y [expr {int([$core yMin] + ($line + 0.5) * $pitch_y)}]

    # Take the two heights nearest the target, the lower one of even index, so that every group has the same
    # orientations
    set lower 0
    while {$lower < [llength $heights] - 2 && [lindex $heights [expr {$lower + 1}]] <= $target_y} {
      incr lower
    }
    set lower [expr {$lower - ($lower % 2)}]

    # Find room for each row of the group right of its left edge, clear of the macros
    set places {}
    foreach cells_of_row $group_rows y [lrange $heights $lower [expr {$lower + 1}]] {
      set width 0
      foreach entry $cells_of_row {
        set width [expr {$width + [[$db findMaster [lindex $entry 0]_ASAP7_75t_L] getWidth]}]
      }
      set place [free_span $segments $y [expr {$target_x - $width / 2}] $width $taken($y)]
      if {$place eq ""} {
        break
      }
      lassign $place row x
      set top [[$row getBBox] yMax]
      if {[overlaps $x $y [expr {$x + $width}] $top $keep_outs]} {
        break
      }
      lappend places [list $row $x $y $width]
    }
    if {[llength $places] < [llength $group_rows]} {
      puts "spares: no group at grid point $column $line, which lies by a macro"
      continue
    }

    # Create the group, tie every input low, and hold each cell against removal, resizing and legalization
    set group [format %02d $groups]
    set tie_net [odb::dbNet_create $block ${prefix}${group}_tie_lo]
    foreach place $places cells_of_row $group_rows {
      lassign $place row x y width
      lappend taken($y) [list $x [expr {$x + $width}]]
      foreach entry $cells_of_row {
        lassign $entry cell kind
        set master [$db findMaster ${cell}_ASAP7_75t_L]
        set inst [odb::dbInst_create $block $master ${prefix}${group}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] || ($kind eq "tie" && [$iterm isOutputSignal])} {
            $iterm connect $tie_net
          }
        }
        $inst setDoNotTouch 1
        puts $report [format "%s\t%s\t%s\t%.3f\t%.3f" $group [$inst getName] [$master getName] \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set x [expr {$x + [$master getWidth]}]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        incr cells
      }
    }
    $tie_net setDoNotTouch 1
    incr groups
  }
}
close $report

# Join the new cells to the supplies
global_connect
puts [format "spares: %d groups of %d cells, %.2f um2" $groups [expr {$cells / $groups}] \
  [expr {$area / double($dbu) / $dbu}]]
