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

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# Time with the tree as built and parasitics extracted from the routes
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
extract_for_timing $::env(RESULTS_DIR)/7_eco_before.spef
report_worst_slack -max
report_worst_slack -min
set before [net_pins $block]

# Repair with the fillers out of the way
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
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
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report the result and write it beside the flow's own
extract_for_timing $::env(RESULTS_DIR)/7_eco.spef
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def
