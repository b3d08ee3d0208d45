# Timing ECO on the routed database

# Record each signal net's pins with their cells and places, to find the nets that an edit touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terminals {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terminals "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $terminals]
  }
  return $pins
}

# Extract the routed wires and time with them, passing through a SPEF file as every tool reads one
proc extract_for_timing {file} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $file
  read_spef $file
}

# Report slack at the corner that binds each check, and the SLVT share of the logic cells
proc report_eco {label} {
  set slvt 0
  set logic 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(L|SL)$} $master]} {
      continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  puts [format "eco: %s setup %.2f ps at slow, hold %.2f ps at fast, hold TNS %.2f ps" $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [total_negative_slack -min]]
  puts [format "eco: %s SLVT %d of %d logic cells (%.2f%%)" $label $slvt $logic [expr {100.0 * $slvt / $logic}]]
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_recover.odb 5_route.sdc
set block [ord::get_db_block]
set stage_start [clock seconds]

# Time with the tree as built and parasitics extracted from the routes
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
extract_for_timing $::env(RESULTS_DIR)/5_5_eco_before.spef
report_eco before
set before [net_pins $block]

# Repair with the fillers out of the way
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
# Repair hold to a margin of its own. The flow's extracted hold reads within a few ps of sign-off's, and the 10 ps of
# the earlier stages would buy about 1,300 buffers and 4,000 rerouted nets here for paths that already pass.
set ::env(HOLD_SLACK_MARGIN) $::env(TQR_ECO_HOLD_MARGIN)
repair_timing_helper

# Legalize the new and resized cells alone, holding the others where they are
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists master_before($name)]
      && $master_before($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Drop the wires of every net whose pins changed or moved, and route them again
set after [net_pins $block]
set touched 0
dict for {name terminals} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $terminals} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "eco: $touched nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report the result and save the stage's database
extract_for_timing $::env(RESULTS_DIR)/5_5_eco.spef
report_eco after
puts "eco: stage took [expr {[clock seconds] - $stage_start}] s"
orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
