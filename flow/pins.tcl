# Pin placement

# Return the bit names of ports in bit order
proc port_bits {block base} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list -1 $name]
    } elseif {[regexp "^${base}\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {[llength $bits] == 0} {
    error "pins: no port named $base"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Spread pins evenly over a span of one edge, alternating the layers
proc spread_pins {names edge from to layers die} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + $step * ($index + 0.5)}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      north {set location [list $along $die_y1]}
      south {set location [list $along $die_y0]}
      west {set location [list $die_x0 $along]}
      east {set location [list $die_x1 $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die_box [$block getDieArea]
set core_box [$block getCoreArea]
set die [list [expr {[$die_box xMin] / $dbu}] [expr {[$die_box yMin] / $dbu}] \
  [expr {[$die_box xMax] / $dbu}] [expr {[$die_box yMax] / $dbu}]]
lassign $die die_x0 die_y0 die_x1 die_y1
set core_x1 [expr {[$core_box xMax] / $dbu}]
set core_y1 [expr {[$core_box yMax] / $dbu}]
set width [expr {$die_x1 - $die_x0}]
set middle [expr {($die_x0 + $die_x1) / 2.0}]
set vertical {M5 M7}
set horizontal {M4 M6}

# north: descriptor, then samples with each original sample beside its prediction
set north {}
foreach base {desc_valid desc_ready desc_width desc_height desc_split_kind desc_split_dir desc_split_pos \
                desc_intra desc_implicit desc_qp desc_reuse desc_tag smp_valid smp_ready} {
  lappend north {*}[port_bits $block $base]
}
set original [port_bits $block smp_orig]
set prediction [port_bits $block smp_pred]
for {set sample 0} {$sample < 8} {incr sample} {
  lappend north {*}[lrange $original [expr {10 * $sample}] [expr {10 * $sample + 9}]]
  lappend north {*}[lrange $prediction [expr {10 * $sample}] [expr {10 * $sample + 9}]]
}
spread_pins $north north [expr {$die_x0 + 0.15 * $width}] [expr {$die_x1 - 0.15 * $width}] $vertical $die

# south, west third: scan, register port, clocks and resets
set southwest [port_bits $block scan_en]
foreach scan_input [port_bits $block scan_in] scan_output [port_bits $block scan_out] {
  lappend southwest $scan_input $scan_output
}
foreach base {cfg_rst_n cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata core_rst_n} {
  lappend southwest {*}[port_bits $block $base]
}
spread_pins $southwest south [expr {$die_x0 + 1.0}] [expr {$die_x0 + $width / 3.0 - 3.0}] $vertical $die
place_pin -pin_name cfg_clk -layer M7 -location [list [expr {$die_x0 + $width / 3.0 - 1.5}] $die_y0] \
  -force_to_die_boundary

# south, middle: core clock at the centre with the coefficients on both sides
place_pin -pin_name core_clk -layer M7 -location [list $middle $die_y0] -force_to_die_boundary
set coefficients {}
foreach base {coef_valid coef_last coef_error coef_tag coef_data} {
  lappend coefficients {*}[port_bits $block $base]
}
set half [expr {[llength $coefficients] / 2}]
spread_pins [lrange $coefficients 0 [expr {$half - 1}]] south [expr {$die_x0 + $width / 3.0}] \
  [expr {$middle - 1.0}] $vertical $die
spread_pins [lrange $coefficients $half end] south [expr {$middle + 1.0}] \
  [expr {$die_x0 + 2.0 * $width / 3.0}] $vertical $die

# Keep the reconstruction pins west of the prediction macro in the south-east corner
set prediction_width 0.0
foreach inst [$block getInsts] {
  if {[regexp {u_pred_mem[./]u_macro$} [$inst getName]]} {
    set prediction_width [expr {[[$inst getMaster] getWidth] / $dbu}]
  }
}
if {$prediction_width == 0.0} {
  error "pins: no prediction macro found"
}
set reconstruction {}
foreach base {rec_valid rec_last rec_error rec_tag rec_data} {
  lappend reconstruction {*}[port_bits $block $base]
}
set east_limit [expr {$core_x1 - $prediction_width - $::env(TQR_MACRO_HALO) - 1.0}]
spread_pins $reconstruction south [expr {$die_x0 + 2.0 * $width / 3.0 + 1.0}] $east_limit $vertical $die

# west and east: pass-through bits face each other across the north band
set band_bottom [expr {$core_y1 - $::env(TQR_BAND_HEIGHT)}]
set through_in [concat [port_bits $block pt_in_valid] [lreverse [port_bits $block pt_in_data]]]
set through_out [concat [port_bits $block pt_out_valid] [lreverse [port_bits $block pt_out_data]]]
spread_pins [lreverse $through_in] west $band_bottom $core_y1 $horizontal $die
spread_pins [lreverse $through_out] east $band_bottom $core_y1 $horizontal $die

# Fail on any port left without a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || !([[lindex $bpins 0] getPlacementStatus] in {PLACED FIRM LOCKED FIXED COVER})} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: ports without a place: $unplaced"
}

