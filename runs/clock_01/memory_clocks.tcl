# Memory clock pins, stage by stage

# Read the kit and one corner's libraries
set corner $::env(STUDY_CORNER)
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT RVT SLVT} {
  dict for {group date} $library_dates {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# Read the layout, its parasitics and the functional constraints with the clocks propagated
puts "study: reading $::env(STUDY_DEF) at $corner, period $::env(TQR_CORE_PERIOD) ps"
read_def $::env(STUDY_DEF)
read_spef $::env(STUDY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STUDY_SDC)
catch {unset_case_analysis [get_ports scan_en]}
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# Take a pin's latency midway between its early and late arrival, as the own check does
proc latency {name} {
  set pin [get_pins $name]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc slew {name} {
  get_property [get_pins $name] slew_max
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Pin and total capacitance of a net in fF, from the timer's net report
proc net_caps {name} {
  sta::with_output_to_variable text [list report_net -digits 4 $name]
  set pin ""
  set total ""
  regexp {Pin capacitance:\s*([0-9.]+)(?:-[0-9.]+)?} $text -> pin
  regexp {Total capacitance:\s*([0-9.]+)(?:-[0-9.]+)?} $text -> total
  if {$pin eq "" || $total eq ""} {
    puts "study: net report of $name not parsed:\n$text"
    return {0 0}
  }
  return [list $pin $total]
}

# Count the cells between the clock port and a net
proc tree_level {net} {
  set level 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return $level
    }
    incr level
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return $level
    }
    set net $input
  }
}

# Flop mean over the core clock, as the own check takes it
set block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}
set flop_values {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  if {[get_property [$pin instance] ref_name] ni $block_masters} {
    lappend flop_values [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_values] / double([llength $flop_values])}]
puts [format "study: %d flops, mean %.1f ps" [llength $flop_values] $flop_mean]

# Read the leaf beside which each gate was hung from the tree step's log
set leaves {}
set log [open $::env(STUDY_CTS_LOG)]
foreach line [split [read $log] "\n"] {
  if {[regexp {^cts: (\S+) clocked by (\S+) from (\S+), beside leaf (\S+) ([0-9.]+) um away} $line -> macro gate parent leaf distance]} {
    dict set leaves $macro [list $gate $parent $leaf $distance]
  }
}
close $log

set report [open $::env(STUDY_REPORT) w]
puts $report [join {macro gate gate_master gate_x gate_y gate_to_pin_um net log_net level driver driver_master \
  net_sinks net_registers net_gates net_wire_um driver_to_gate_um net_hpwl_um net_pin_ff net_total_ff driver_in driver_out gate_clk gate_out \
  macro_clk driver_delay wire_delay gate_delay pin_wire offset slew_gate_clk slew_macro_clk leaf leaf_master \
  leaf_distance_um leaf_flops leaf_flop_mean leaf_offset} "\t"]

foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
  set macro [$block findInst $inst]
  set clock_net [[$macro findITerm clk] getNet]
  set gate [[driver_of $clock_net] getInst]
  set gate_name [$gate getName]
  lassign [$gate getLocation] gate_x gate_y
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
  set gate_distance [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / $microns}]

  # Net above the gate and its driver
  set net [[$gate findITerm CLK] getNet]
  set driver [driver_of $net]
  set driver_inst [$driver getInst]
  set driver_input ""
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver_input "[$driver_inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  set driver_output "[$driver_inst getName]/[[$driver getMTerm] getName]"

  # Loads on that net
  set sinks 0
  set registers 0
  set gates 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr sinks
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDFH* $master]} {
      incr registers
    } elseif {[string match ICG* $master]} {
      incr gates
    }
  }
  set wire [$net getWire]
  set wire_length ""
  if {[catch {sta::with_output_to_variable text [list report_wire_length -net [$net getName] -detailed_route]} error]} {
    puts "study: report_wire_length: $error"
  } else {
    regexp {wire length: ([0-9.]+)um} $text -> wire_length
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set driver_distance [expr {(abs($driver_x - $gate_x) + abs($driver_y - $gate_y)) / $microns}]
  set box [$net getTermBBox]
  set hpwl [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / $microns}]
  lassign [net_caps [$net getName]] pin_cap total_cap

  # Arrivals along the branch
  set at_in [latency $driver_input]
  set at_out [latency $driver_output]
  set at_gate [latency $gate_name/CLK]
  set at_gate_out [latency $gate_name/GCLK]
  set at_macro [latency $inst/clk]

  # Leaf beside which the gate was hung, and its flops
  set leaf_name ""
  set leaf_master ""
  set leaf_distance ""
  set leaf_count 0
  set leaf_mean ""
  set log_net ""
  if {[dict exists $leaves $inst]} {
    lassign [dict get $leaves $inst] logged_gate log_net leaf_name leaf_distance
    set leaf [$block findInst $leaf_name]
    if {$leaf ne "NULL"} {
      set leaf_master [[$leaf getMaster] getName]
      set leaf_values {}
      set leaf_net [[output_of $leaf] getNet]
      foreach iterm [$leaf_net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          lappend leaf_values [latency "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      set leaf_count [llength $leaf_values]
      if {$leaf_count > 0} {
        set leaf_mean [format %.1f [expr {[tcl::mathop::+ {*}$leaf_values] / double($leaf_count)}]]
      }
    }
  }

  set row [list $inst $gate_name [[$gate getMaster] getName] [format %.2f [expr {$gate_x / $microns}]] \
    [format %.2f [expr {$gate_y / $microns}]] [format %.1f $gate_distance] [$net getName] $log_net [tree_level $net] \
    [$driver_inst getName] [[$driver_inst getMaster] getName] $sinks $registers $gates $wire_length [format %.1f $driver_distance] [format %.1f $hpwl] \
    [format %.2f $pin_cap] [format %.2f $total_cap] [format %.1f $at_in] [format %.1f $at_out] [format %.1f $at_gate] \
    [format %.1f $at_gate_out] [format %.1f $at_macro] [format %.1f [expr {$at_out - $at_in}]] \
    [format %.1f [expr {$at_gate - $at_out}]] [format %.1f [expr {$at_gate_out - $at_gate}]] \
    [format %.1f [expr {$at_macro - $at_gate_out}]] [format %+.1f [expr {$at_macro - $flop_mean}]] \
    [format %.1f [slew $gate_name/CLK]] [format %.1f [slew $inst/clk]] $leaf_name $leaf_master $leaf_distance \
    $leaf_count $leaf_mean [expr {$leaf_mean eq "" ? "" : [format %+.1f [expr {$leaf_mean - $flop_mean}]]}]]
  puts $report [join $row "\t"]
  puts "study: [join $row { }]"
}
puts $report [format "flop_mean\t%.2f" $flop_mean]
close $report
