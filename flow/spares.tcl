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

# Find room for both rows of a group from the even height index lower, right of the target's left edge and clear of
# the keep-outs; return the places or nothing
proc group_places {lower target_x} {
  upvar #0 spare_heights heights spare_segments segments spare_taken taken spare_rows group_rows \
    spare_keep_outs keep_outs
  set db [ord::get_db]
  set places {}
  foreach cells_of_row $group_rows y [lrange $heights $lower [expr {$lower + 1}]] {
    if {$y eq ""} {
      return {}
    }
    set width 0
    foreach entry $cells_of_row {
      set width [expr {$width + [[$db findMaster [lindex $entry 0]_ASAP7_75t_L] getWidth]}]
    }
    set place [free_span $segments $y [expr {$target_x - $width / 2}] $width $taken($y)]
    if {$place eq ""} {
      return {}
    }
    lassign $place row x
    set top [[$row getBBox] yMax]
    if {[overlaps $x $y [expr {$x + $width}] $top $keep_outs]} {
      return {}
    }
    lappend places [list $row $x $y $width]
  }
  return $places
}

# Take a group's rows out of the free spans
proc reserve {places} {
  upvar #0 spare_taken taken
  foreach place $places {
    lassign $place row x y width
    lappend taken($y) [list $x [expr {$x + $width}]]
  }
}

set ::spare_heights $heights
set ::spare_segments $segments
set ::spare_rows $group_rows
set ::spare_keep_outs $keep_outs
foreach y $heights {
  set ::spare_taken($y) $taken($y)
}

# Spread the groups over a square grid of the core, one at the centre of each cell of the grid. The groups take the
# two heights nearest the target, the lower one of even index, so that every group has the same orientations.
set grid $::env(TQR_SPARE_GRID)
set wanted_groups $::env(TQR_SPARE_GROUPS)
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($grid)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($grid)}]
set blocked {}
for {set column 0} {$column < $grid} {incr column} {
  for {set line 0} {$line < $grid} {incr line} {
    set target_x [expr {int([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set target_y [expr {int([$core yMin] + ($line + 0.5) * $pitch_y)}]
    set lower 0
    while {$lower < [llength $heights] - 2 && [lindex $heights [expr {$lower + 1}]] <= $target_y} {
      incr lower
    }
    set lower [expr {$lower - ($lower % 2)}]
    set places [group_places $lower $target_x]
    if {[llength $places] == [llength $group_rows]} {
      reserve $places
      set placed_at($column,$line) $places
      continue
    }

    # A point on a macro gets no group; one in a keep-out beside it may move
    set inside 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {$target_x > [$box xMin] && $target_x < [$box xMax] && $target_y > [$box yMin] && $target_y < [$box yMax]} {
          set inside 1
        }
      }
    }
    if {$inside} {
      puts "spares: no group at grid point $column $line, which lies on a macro"
    } else {
      lappend blocked [list $column $line $lower $target_x]
    }
  }
}

# Search the row pairs outward from a blocked point's own for the nearest free one; return its places or nothing
proc moved_places {lower target_x} {
  upvar #0 spare_heights heights spare_rows group_rows
  for {set step 2} {$step < [llength $heights]} {incr step 2} {
    foreach candidate [list [expr {$lower - $step}] [expr {$lower + $step}]] {
      if {$candidate >= 0 && $candidate + 1 < [llength $heights]} {
        set places [group_places $candidate $target_x]
        if {[llength $places] == [llength $group_rows]} {
          return $places
        }
      }
    }
  }
  return {}
}

# Where the grid leaves the part short of its groups, move the groups of the points beside a keep-out to the nearest
# rows that are free, the shortest moves first
set moves {}
foreach point $blocked {
  lassign $point column line lower target_x
  set places [moved_places $lower $target_x]
  if {$places ne ""} {
    lappend moves [list [expr {abs([lindex $places 0 2] - [lindex $heights $lower])}] $column $line $lower $target_x]
  }
}
set short [expr {$wanted_groups - [array size placed_at]}]
foreach move [lsort -integer -index 0 $moves] {
  lassign $move distance column line lower target_x
  if {$short <= 0} {
    puts "spares: no group at grid point $column $line, which lies by a macro, since the part has its groups"
    continue
  }
  set places [moved_places $lower $target_x]
  if {$places eq ""} {
    continue
  }
  reserve $places
  set placed_at($column,$line) $places
  incr short -1
  puts [format "spares: group of grid point %d %d moved %.2f um from a keep-out" $column $line \
    [expr {abs([lindex $places 0 2] - [lindex $heights $lower]) / double($dbu)}]]
}
foreach point $blocked {
  lassign $point column line
  if {![info exists placed_at($column,$line)] && $short > 0} {
    puts "spares: no group at grid point $column $line, which lies by a macro"
  }
}
if {[array size placed_at] != $wanted_groups} {
  error "spares: [array size placed_at] groups found room, where the part takes $wanted_groups"
}

# Create the groups in grid order, tie every input low, and hold each cell against removal, resizing and legalization
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report "group\tinstance\tmaster\tx_um\ty_um"
set groups 0
set cells 0
set area 0
for {set column 0} {$column < $grid} {incr column} {
  for {set line 0} {$line < $grid} {incr line} {
    if {![info exists placed_at($column,$line)]} {
      continue
    }
    set group [format %02d $groups]
    set tie_net [odb::dbNet_create $block ${prefix}${group}_tie_lo]
    foreach place $placed_at($column,$line) cells_of_row $group_rows {
      lassign $place row x y width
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
