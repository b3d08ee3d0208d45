# What-if timing of one memory clock branch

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

read_def $::env(STUDY_DEF)
read_spef $::env(STUDY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STUDY_SDC)
catch {unset_case_analysis [get_ports scan_en]}
set block [ord::get_db_block]
set branch_net $::env(STUDY_NET)
set branch_driver $::env(STUDY_DRIVER)
set memories $::env(STUDY_MEMORIES)

proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc flop_mean {} {
  set values {}
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    if {![get_property [$pin instance] is_macro]} {
      lappend values [latency $pin]
    }
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Collect the flop clock pins below a net, through buffers and inverters
proc flops_below {net_name} {
  set pins {}
  set pending [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# Print the branch's driver delay, the memory offsets and the offset of the flops below it
proc report_branch {label} {
  global branch_net branch_driver memories
  set mean [flop_mean]
  set driver_in [latency [get_pins $branch_driver/A]]
  set driver_out [latency [get_pins $branch_driver/Y]]
  set line [format "what_if: %-34s %s %s delay %.1f ps, slew %.1f ps;" $label $branch_driver \
    [get_property [get_cells $branch_driver] ref_name] [expr {$driver_out - $driver_in}] \
    [get_property [get_pins $branch_driver/Y] slew_max]]
  foreach memory $memories {
    append line [format " %s %+.1f" [lindex [split $memory .] 0] [expr {[latency [get_pins $memory/clk]] - $mean}]]
  }
  set values [lmap pin [flops_below $branch_net] {latency $pin}]
  append line [format "; %d flops below %+.1f ps; flop mean %.1f" [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / double([llength $values]) - $mean}] $mean]
  puts $line
}

# Name the cells from the clock port to the branch
set chain {}
set net [$block findNet $branch_net]
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    break
  }
  set chain [linsert $chain 0 "[$driver getName] ([[$driver getMaster] getName])"]
  set net [[$driver findITerm A] getNet]
}
puts "what_if: core_clk > [join $chain { > }] > $branch_net"

# Layout as built, then with the branch driver sized up
report_branch "extracted, as built"
set master [get_property [get_cells $branch_driver] ref_name]
foreach size {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} {
  replace_cell $branch_driver $size
  report_branch "extracted, driver $size"
}
replace_cell $branch_driver $master

# Placement parasitics as at the tree step, with the memory gates on the branch and then taken off it
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_branch "placement estimate, as built"
foreach memory $memories {
  set gate [lindex [split $memory .] 0].u_clock_gate.u_cell
  disconnect_pin $branch_net $gate/CLK
}
set memories {}
estimate_parasitics -placement
report_branch "placement estimate, gates off"
