# Clock tree figures of one corner and mode

# Stop on a missing input, since a check that can't read its layout fails
foreach name {CLOCK_TREE_DEF CLOCK_TREE_SPEF CLOCK_TREE_SDC CLOCK_TREE_CORNER CLOCK_TREE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_tree: ERROR $name is not set"
        exit 2
    }
}
foreach name {CLOCK_TREE_DEF CLOCK_TREE_SPEF CLOCK_TREE_SDC} {
    if {![file readable $::env($name)]} {
        puts "clock_tree: ERROR $::env($name) can't be read"
        exit 2
    }
}
set corner $::env(CLOCK_TREE_CORNER)
set corner_libs [dict create slow SS fast FF]
if {![dict exists $corner_libs $corner]} {
    puts "clock_tree: ERROR corner $corner is neither slow nor fast"
    exit 2
}
set mode [file rootname [file tail $::env(CLOCK_TREE_SDC)]]
if {[info exists ::env(CLOCK_TREE_MODE)]} {
    set mode $::env(CLOCK_TREE_MODE)
}
puts "clock_tree: $mode at the $corner corner"

# Read the kit's cells of every flavour at this corner, in the platform's releases, and the memories' only view
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef [glob $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT RVT SLVT} {
    dict for {group date} $library_dates {
        set view [dict get $corner_libs $corner]
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${view}_nldm_${date}.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# Read the layout, its parasitics and the mode's constraints with the clocks propagated
puts "clock_tree: reading $::env(CLOCK_TREE_DEF)"
read_def $::env(CLOCK_TREE_DEF)
read_spef $::env(CLOCK_TREE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)

# Lift any case analysis on scan_en. The timer passes no clock edge through a clock gate whose test enable is held
# at 1, so a mode that held it high would leave every gated register without a clock, while the tree is the same in
# every mode.
if {![catch {unset_case_analysis [get_ports scan_en]}]} {
    puts "clock_tree: scan_en left free, so that the clock passes the clock gates"
}

if {[sta::time_ui_sta 1] < 0.99e-12 || [sta::time_ui_sta 1] > 1.01e-12} {
    puts "clock_tree: ERROR the figures below assume picoseconds"
    exit 2
}

# Find the clock-path slew limits that the constraints set
set sdc_copy [file join [file dirname $::env(CLOCK_TREE_REPORT)] $mode.$corner.sdc]
write_sdc $sdc_copy
set slew_limits {}
set sdc_file [open $sdc_copy]
foreach line [split [read $sdc_file] "\n"] {
    set pattern {^set_max_transition\s+-clock_path\s+(?:-rise\s+|-fall\s+)*([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]}
    if {[regexp $pattern $line -> limit names]} {
        foreach name $names {
            if {![dict exists $slew_limits $name] || $limit < [dict get $slew_limits $name]} {
                dict set slew_limits $name $limit
            }
        }
    }
}
close $sdc_file

# Take a register's latency midway between its early and late arrival, as the port budgets do
proc latency {pin rise} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    if {abs($early) > 1e6 || abs($late) > 1e6} {
        return ""
    }
    expr {($early + $late) / 2.0 - $rise}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Tell memories from flops by their LEF class
set block_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend block_masters [$master getName]
        }
    }
}

# Collect the registers on paths from and to the ports. Clocks and resets are left out, and so is scan_en,
# which reaches every flop.
set left_out {core_rst_n cfg_rst_n scan_en}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend left_out [get_full_name $source]
    }
}
set port_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $left_out} {
        lappend port_inputs $port
    }
}
set port_registers {}
foreach instance [get_fanout -from $port_inputs -endpoints_only -only_cells] {
    dict set port_registers [get_full_name $instance] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin direction] eq "input"} {
        dict set port_registers [get_full_name [$pin instance]] 1
    }
}

set failures 0
set report [open $::env(CLOCK_TREE_REPORT) w]
puts $report "clock\tfigure\tvalue_ps\tlimit_ps\twhere"

foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[llength [get_property $clock sources]] == 0} {
        continue
    }
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]

    # Measure every flop and memory clock pin of this clock
    set flop_latency {}
    set macro_latency {}
    set flop_instance {}
    set unclocked 0
    foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
        set value [latency $pin $rise]
        if {$value eq ""} {
            incr unclocked
            if {$unclocked <= 10} {
                puts "clock_tree: FAIL $name reaches [get_full_name $pin] with no edge"
            }
            continue
        }
        if {[get_property [$pin instance] ref_name] in $block_masters} {
            dict set macro_latency [get_full_name $pin] $value
        } else {
            dict set flop_latency [get_full_name $pin] $value
            dict set flop_instance [get_full_name $pin] [get_full_name [$pin instance]]
        }
    }
    if {$unclocked > 0} {
        puts "clock_tree: FAIL $name has $unclocked register clock pins with no arrival"
        incr failures $unclocked
    }
    if {[dict size $flop_latency] == 0} {
        puts "clock_tree: ERROR $name reaches no register"
        incr failures
        continue
    }

    # Insertion delay and skew over the flops
    set values [dict values $flop_latency]
    set flop_mean [mean $values]
    set lowest [tcl::mathfunc::min {*}$values]
    set highest [tcl::mathfunc::max {*}$values]
    puts [format "clock_tree: %s %d flops, insertion delay %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
        $name [llength $values] $lowest $highest $flop_mean [expr {$highest - $lowest}]]
    puts $report [format "%s\tinsertion_min\t%.1f\t\t" $name $lowest]
    puts $report [format "%s\tinsertion_max\t%.1f\t\t" $name $highest]
    puts $report [format "%s\tinsertion_mean\t%.1f\t\t" $name $flop_mean]
    puts $report [format "%s\tskew\t%.1f\t\t" $name [expr {$highest - $lowest}]]

    # Memories against the flops' mean
    # The plan balances the memories' clock pins with the registers, and the sign-off command leaves
    # macro clock pins out of its skew figures, so hold them to the port registers' 30 ps here.
    set memory_limit 30.0
    if {[dict size $macro_latency] > 0} {
        set values [dict values $macro_latency]
        set memory_offset [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $flop_mean)}}]]
        puts [format "clock_tree: %s %d memory clock pins at %.1f to %.1f ps, %+.1f to %+.1f from the flops' mean, limit %.0f ps" \
            $name [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::min {*}$values] - $flop_mean}] [expr {[tcl::mathfunc::max {*}$values] - $flop_mean}] \
            $memory_limit]
        puts $report [format "%s\tmemory_offset_max\t%.1f\t%.1f\t" $name $memory_offset $memory_limit]
        if {$memory_offset > $memory_limit} {
            puts [format "clock_tree: FAIL %s memory clock pins up to %.1f ps from the flops' mean" $name $memory_offset]
            incr failures
        }
    }

    # Port registers against the mean of every flop, reported only: the sign-off command judges them
    set worst_offset 0.0
    set worst_pin ""
    set port_count 0
    dict for {pin value} $flop_latency {
        if {![dict exists $port_registers [dict get $flop_instance $pin]]} {
            continue
        }
        incr port_count
        set offset [expr {abs($value - $flop_mean)}]
        if {$offset > $worst_offset} {
            set worst_offset $offset
            set worst_pin $pin
        }
    }
    if {$port_count == 0} {
        puts "clock_tree: ERROR $name has no port register"
        incr failures
    } else {
        puts [format "clock_tree: %s %d port registers, the farthest %.1f ps from the mean (%s)" \
            $name $port_count $worst_offset $worst_pin]
        puts $report [format "%s\tport_skew\t%.1f\t\t%s" $name $worst_offset $worst_pin]
    }

    # Walk the tree from its source through buffers, inverters and clock gates, and read the slew at every pin
    set tree_pins {}
    set frontier [get_property $clock sources]
    while {[llength $frontier] > 0} {
        set next {}
        foreach driver $frontier {
            dict set tree_pins [get_full_name $driver] $driver
            set connected [$driver connected_pin_iterator]
            while {[$connected has_next]} {
                set load [$connected next]
                if {[$load is_top_level_port] || [get_property $load direction] ne "input"} {
                    continue
                }
                dict set tree_pins [get_full_name $load] $load
                foreach output [get_pins -quiet -of_objects [$load instance] -filter "direction == output"] {
                    if {[sta::is_clock $output] && ![dict exists $tree_pins [get_full_name $output]]} {
                        lappend next $output
                    }
                }
            }
            $connected finish
        }
        set frontier $next
    }
    set worst_slew 0.0
    set worst_slew_pin ""
    set slew_misses 0
    dict for {pin_name pin} $tree_pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_slew_pin $pin_name
        }
        if {[dict exists $slew_limits $name] && $slew > [dict get $slew_limits $name]} {
            incr slew_misses
            if {$slew_misses <= 10} {
                set limit [dict get $slew_limits $name]
                puts [format "clock_tree: FAIL %s slew %.1f ps at %s, over %.1f ps" $name $slew $pin_name $limit]
            }
        }
    }
    if {$slew_misses > 0} {
        puts "clock_tree: FAIL $name $slew_misses tree pins over the slew limit"
        incr failures $slew_misses
    }
    if {[dict exists $slew_limits $name]} {
        set limit [dict get $slew_limits $name]
        puts [format "clock_tree: %s %d tree pins, worst slew %.1f ps at %s, limit %.1f ps" \
            $name [dict size $tree_pins] $worst_slew $worst_slew_pin $limit]
    } else {
        set limit ""
        puts [format "clock_tree: %s %d tree pins, worst slew %.1f ps at %s; the constraints set no clock-path limit" \
            $name [dict size $tree_pins] $worst_slew $worst_slew_pin]
    }
    puts $report [format "%s\tslew_max\t%.1f\t%s\t%s" $name $worst_slew $limit $worst_slew_pin]
}
close $report

if {$failures > 0} {
    puts "clock_tree: FAIL $mode at the $corner corner, $failures misses"
    exit 1
}
puts "clock_tree: PASS $mode at the $corner corner"
exit 0
