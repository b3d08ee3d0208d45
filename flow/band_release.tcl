# Lift the band's density blockage after global placement

if {[info exists ::env(TQR_BAND_DENSITY)] && $::env(TQR_BAND_DENSITY) ne ""} {
  set lifted 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      odb::dbBlockage_destroy $blockage
      incr lifted
    }
  }
  if {$lifted != 1} {
    error "place: $lifted band blockages found after global placement, where there should be one"
  }
  puts "place: band blockage lifted"
}
