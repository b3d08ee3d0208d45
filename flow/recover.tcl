# Vt recovery on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set stage_start [clock seconds]

# Time with the tree as built and parasitics extracted from the routes
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_recover_before.spef
read_spef $::env(RESULTS_DIR)/5_4_recover_before.spef

# Report slack, limit violations, Vt counts and power under a label
proc report_recovery {label} {
  set slvt 0
  set logic 0
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(L|SL)$} $master]} {
      continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  puts [format "recover: %s setup %.2f ps at slow, hold %.2f ps at fast, setup TNS %.2f ps" $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [total_negative_slack -max]]
  puts [format "recover: %s limit violations: slew %d, capacitance %d, fanout %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  puts [format "recover: %s SLVT %d of %d logic cells (%.2f%%)" $label $slvt $logic [expr {100.0 * $slvt / $logic}]]
  foreach corner $::env(CORNERS) {
    puts "recover: $label power at the $corner corner"
    report_power -corner $corner
  }
}

report_recovery before

# Hold setup at the floor, or at what routing left if that was less, and hold at the flow's margin or at what it had.
# No swap may add a slew or capacitance violation.
set setup_floor [expr {min($::env(TQR_RECOVER_SETUP_FLOOR), [worst_slack -max])}]
set hold_floor [expr {min($::env(HOLD_SLACK_MARGIN), [worst_slack -min])}]
set slew_count [sta::max_slew_violation_count]
set capacitance_count [sta::max_capacitance_violation_count]
puts [format "recover: setup floor %.2f ps, hold floor %.2f ps" $setup_floor $hold_floor]

# Check every bound on the timing as it stands
proc bounds_met {} {
  return [expr {[worst_slack -max] >= $::setup_floor && [worst_slack -min] >= $::hold_floor
                && [sta::max_slew_violation_count] <= $::slew_count
                && [sta::max_capacitance_violation_count] <= $::capacitance_count}]
}

# Worst setup slack through any pin of a cell
proc cell_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swap a group of cells to one side of their entries (1 SLVT, 2 LVT)
proc swap_group {group side} {
  foreach entry $group {
    replace_cell [lindex $entry 0] [lindex $entry $side]
  }
}

# Swap a group to LVT and keep it if the bounds hold; otherwise take it back and try each half
proc try_group {group} {
  swap_group $group 2
  if {[bounds_met]} {
    return [llength $group]
  }
  swap_group $group 1
  if {[llength $group] == 1} {
    return 0
  }
  set half [expr {[llength $group] / 2}]
  return [expr {[try_group [lrange $group 0 $half-1]] + [try_group [lrange $group $half end]]}]
}

# Collect the SLVT data cells that have an LVT twin. Clock buffers, inverters and gates stay SLVT, since the
# tree and the port budgets were built on their delays.
set candidates {}
set clock_cells 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]
      || ![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} {
    continue
  }
  set on_clock [get_property $cell is_clock_gate]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    incr clock_cells
    continue
  }
  if {[get_lib_cells -quiet */$twin] eq ""} {
    puts "recover: no LVT twin of $master"
    continue
  }
  lappend candidates [list [get_full_name $cell] $master $twin]
}
puts "recover: [llength $candidates] SLVT data cells to try, $clock_cells SLVT clock cells kept"

# Swap in order of slack, the most first, in groups that shrink as fewer swaps pass. A cell within the guard of
# the floor seldom passes and costs a timing update to try, so it stays SLVT untried.
set batch $::env(TQR_RECOVER_BATCH)
set guard $::env(TQR_RECOVER_GUARD)
set swapped 0
set rejected 0
set rounds 0
while {[llength $candidates] > 0} {
  set ranked {}
  foreach entry $candidates {
    set slack [cell_slack [lindex $entry 0]]
    if {$slack >= $setup_floor + $guard} {
      lappend ranked [list $slack $entry]
    } else {
      incr rejected
    }
  }
  if {[llength $ranked] == 0} {
    break
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set group {}
  foreach item [lrange $ranked 0 $batch-1] {
    lappend group [lindex $item 1]
  }
  set candidates {}
  foreach item [lrange $ranked $batch end] {
    lappend candidates [lindex $item 1]
  }

  set kept [try_group $group]
  incr swapped $kept
  incr rejected [expr {[llength $group] - $kept}]
  incr rounds
  puts [format "recover: round %d, %d of %d swapped from slack %.1f ps, setup %.2f ps, hold %.2f ps, %d left" \
    $rounds $kept [llength $group] [lindex $ranked 0 0] [worst_slack -max] [worst_slack -min] [llength $candidates]]
  if {$kept == 0 && $batch <= 8} {
    break
  }
  if {2 * $kept < [llength $group] && $batch > 8} {
    set batch [expr {$batch / 2}]
  }
}
incr rejected [llength $candidates]
puts "recover: $swapped cells swapped to LVT, $rejected kept SLVT by the bounds"

report_recovery after
puts "recover: stage took [expr {[clock seconds] - $stage_start}] s"
orfs_write_db $::env(RESULTS_DIR)/5_4_recover.odb
