# Macro placement

# Find the macro inside a wrapper
proc wrapped_macro {block wrapper} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  error "macros: no macro inside $wrapper"
}

# Round down to a grid measured from the die origin
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Place one macro, fix it, and keep cells out of its halo
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set block [$inst getBlock]
  set halo [$block micronsToDbu $::env(TQR_MACRO_HALO)]
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  puts [format "macros: %-28s %-4s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set channel $::env(TQR_CHANNEL_WIDTH)
set band $::env(TQR_BAND_HEIGHT)

# Keep every macro on the row grid, its M4 pins on M4 tracks, and its sides on whole sites.
# Rows are 0.27 um and M4 tracks 0.048 um apart, so bottoms lie on a 2.16 um grid.
set row_grid 2.16
set site_grid 0.054

set resid [wrapped_macro $block u_resid_mem]
set pred [wrapped_macro $block u_pred_mem]
set bank_width [expr {[[[wrapped_macro $block u_fwd_bank0] getMaster] getWidth] / $dbu}]
set bank_height [expr {[[[wrapped_macro $block u_fwd_bank0] getMaster] getHeight] / $dbu}]
set resid_height [expr {[[$resid getMaster] getHeight] / $dbu}]
set pred_width [expr {[[$pred getMaster] getWidth] / $dbu}]

# Leave one grid step between banks, because the router cannot reach the end pins of abutted banks
set bank_pitch [expr {$bank_height + $row_grid}]
set column_height [expr {4 * $bank_pitch - $row_grid}]

# bank columns, centred between the south edge and the north band, less the part's shift to the south in whole grid
# steps
set column_shift [expr {[info exists ::env(TQR_COLUMN_SHIFT)] ? $::env(TQR_COLUMN_SHIFT) : 0.0}]
set column_bottom [expr {[snap [expr {($core_y0 + $core_y1 - $band - $column_height) / 2.0}] $row_grid] - \
  [snap [expr {$column_shift + 1e-6}] $row_grid]}]
set forward_x [expr {$core_x0 + [snap [expr {$middle - $channel / 2.0 - $bank_width - $core_x0}] $site_grid]}]
set inverse_x [expr {$core_x0 + [snap [expr {$middle + $channel / 2.0 - $core_x0 + $site_grid - 1e-6}] $site_grid]}]

# Mirror the forward banks so that their pins face east into the channel
for {set bank 0} {$bank < 4} {incr bank} {
  set y [expr {$column_bottom + (3 - $bank) * $bank_pitch}]
  put_macro [wrapped_macro $block u_fwd_bank$bank] $forward_x $y MY
  put_macro [wrapped_macro $block u_inv_bank$bank] $inverse_x $y R0
}

# residual macro in the north-west under the band, pins facing east
set resid_y [snap [expr {$core_y1 - $band - $::env(TQR_MACRO_HALO) - $resid_height}] $row_grid]
put_macro $resid $core_x0 $resid_y MY

# prediction macro in the south-east corner, pins facing west
set pred_x [expr {$core_x0 + [snap [expr {$core_x1 - $pred_width - $core_x0}] $site_grid]}]
put_macro $pred $pred_x $core_y0 R0

# Fail on a macro left unplaced
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macros: [$inst getName] has no place"
  }
}
