# Port timing and clock insertion delay of the final layout

foreach name {PORT_STEP PORT_CORNER PORT_LIBS PORT_LEFS PORT_DEF PORT_SPEF PORT_SDC PORT_OUT TQR_CORE_PERIOD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "port_timing: ERROR $name is not set"
        exit 2
    }
}
set step $::env(PORT_STEP)
set corner $::env(PORT_CORNER)
set period $::env(TQR_CORE_PERIOD)
puts "port_timing: $step at $corner, core period $period ps"

# Read the kit, the layout and its parasitics
foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
}
foreach lef $::env(PORT_LEFS) {
    read_lef $lef
}
read_def $::env(PORT_DEF)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
puts "port_timing: read $::env(PORT_DEF) and $::env(PORT_SPEF)"

set clock_ports {core_clk cfg_clk}

# Drive the clock pins from an ideal source at the given slew in the insertion step. The constraints give every
# input a BUFx4, and a driving cell can't be taken back once set, so it is kept off the clock pins while they are read.
if {$step eq "insertion"} {
    rename set_driving_cell constraints_set_driving_cell
    proc set_driving_cell {args} {
        set ports [lindex $args end]
        set kept {}
        foreach port $ports {
            if {[get_full_name $port] ni $::clock_ports} {
                lappend kept $port
            }
        }
        constraints_set_driving_cell {*}[lrange $args 0 end-1] $kept
    }
}
set sdc $::env(PORT_SDC)
read_sdc $sdc
puts "port_timing: read $sdc"
if {$step eq "insertion"} {
    rename set_driving_cell {}
    rename constraints_set_driving_cell set_driving_cell
    # Take each clock pin's slew from the session that kept the BUFx4
    if {![info exists ::env(PORT_SLEWS)] || ![file readable $::env(PORT_SLEWS)]} {
        puts "port_timing: ERROR PORT_SLEWS names no readable ports session"
        exit 2
    }
    set slews {}
    set slew_file [open $::env(PORT_SLEWS)]
    foreach line [split [read $slew_file] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "clock"} {
            dict set slews [lindex $fields 1] [lindex $fields 3]
        }
    }
    close $slew_file
    foreach port $clock_ports {
        if {![dict exists $slews $port]} {
            puts "port_timing: ERROR $::env(PORT_SLEWS) gives no slew for $port"
            exit 2
        }
        set slew [dict get $slews $port]
        set_input_transition $slew [get_ports $port]
        puts "port_timing: $port driven by an ideal source at $slew ps"
    }
}

if {$sdc eq "constraints/tqr_func.sdc" && abs([get_property [get_clocks core_clk] period] - $period) > 0.001} {
    puts "port_timing: ERROR core_clk has a period of [get_property [get_clocks core_clk] period] ps"
    exit 2
}

# Find the memories by their LEF class
set block_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend block_masters [$master getName]
        }
    }
}

# Take each register's clock latency midway between early and late arrival
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

set out [open $::env(PORT_OUT) w]

# Write the clock pins' slew and every register's latency, flops apart from memories and clock gates
foreach clock_name $clock_ports {
    set port_pin [sta::get_port_pin [get_ports $clock_name]]
    puts $out [format "clock\t%s\tpin_slew\t%.2f" $clock_name [get_property $port_pin slew_max]]
    set counts {flop 0 memory 0 gate 0 unclocked 0}
    foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
        set instance [$pin instance]
        set kind flop
        if {[get_property $instance ref_name] in $block_masters} {
            set kind memory
        } elseif {1 in [lmap output [get_pins -of_objects $instance -filter "direction == output"] {sta::is_clock $output}]} {
            set kind gate
        }
        set value [latency $pin]
        if {$value eq ""} {
            dict incr counts unclocked
            continue
        }
        dict incr counts $kind
        puts $out [format "latency\t%s\t%s\t%.3f\t%s" $clock_name $kind $value [get_full_name $pin]]
    }
    puts "port_timing: $clock_name [dict get $counts flop] flops, [dict get $counts memory] memories, [dict get $counts gate] gates, [dict get $counts unclocked] without an edge"
    if {[dict get $counts flop] == 0 || [dict get $counts unclocked] > 0} {
        puts "port_timing: ERROR $clock_name has no flop or a register without an edge"
        exit 2
    }
}

if {$step eq "insertion"} {
    close $out
    puts "port_timing: wrote $::env(PORT_OUT)"
    exit 0
}

# Write the budgets' reference registers and mean arrivals
foreach clock_name $clock_ports {
    puts $out [format "mean\t%s\t%.3f" $clock_name [mean_clock_arrival $clock_name]]
}
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock_name label
    puts $out "reference\t$clock_name\t$label"
}

# Name the register or port at the far end of a port's worst path
proc far_end {port direction delay} {
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $delay]
        set property endpoint
    } else {
        set ends [find_timing_paths -to $port -path_delay $delay]
        set property startpoint
    }
    if {[llength $ends] == 0} {
        return none
    }
    return [get_full_name [get_property [lindex $ends 0] $property]]
}

# Write every signal port's worst setup and hold slack under the functional constraints
set skipped [concat $clock_ports core_rst_n cfg_rst_n]
proc write_ports {out ports skipped label} {
    set count 0
    foreach direction {input output} {
        foreach port [get_ports -quiet -filter "direction == $direction" $ports] {
            set name [get_full_name $port]
            if {$name in $skipped} {
                continue
            }
            set setup [get_property $port slack_max]
            set hold [get_property $port slack_min]
            puts $out [join [list port $label $name $direction $setup [far_end $port $direction max] \
                $hold [far_end $port $direction min]] "\t"]
            incr count
        }
    }
    return $count
}
set count [write_ports $out * $skipped func]
puts "port_timing: $count ports timed under $sdc"

close $out
puts "port_timing: wrote $::env(PORT_OUT)"
exit 0
