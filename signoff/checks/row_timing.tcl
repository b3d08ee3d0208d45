# Flat timing of a row of four slices

set started [clock seconds]

proc row_error {message} {
    puts "row_timing: ERROR $message"
    exit 2
}

# Read the session's settings
foreach name {ROW_NAME ROW_PART_NETLIST ROW_NETLIST ROW_LIBS ROW_CORNER ROW_MODE ROW_SKEWS ROW_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        row_error "$name is not set"
    }
}
set session $::env(ROW_NAME)
set mode $::env(ROW_MODE)
set corner $::env(ROW_CORNER)
set skews $::env(ROW_SKEWS)
set sweep [expr {[info exists ::env(ROW_SWEEP)] && $::env(ROW_SWEEP) eq "1"}]
set out $::env(ROW_OUT)
set row_netlist $::env(ROW_NETLIST)
set row_base [file rootname $row_netlist]
set sdc signoff/checks/row_$mode.sdc
if {$mode eq "func"} {
    if {![info exists ::env(TQR_CORE_PERIOD)]} {
        row_error "TQR_CORE_PERIOD is not set for the functional mode"
    }
    set period $::env(TQR_CORE_PERIOD)
} elseif {$mode eq "shift"} {
    set period 10000
} else {
    row_error "mode $mode is neither func nor shift"
}
foreach skew $skews {
    if {![string is integer -strict $skew]} {
        row_error "skew $skew is not a whole number of ps"
    }
}
set inputs [list $::env(ROW_PART_NETLIST) $row_netlist $row_base.joined $sdc {*}$::env(ROW_LIBS)]
if {[info exists ::env(ROW_PART_SPEF)]} {
    lappend inputs $::env(ROW_PART_SPEF)
} else {
    lappend inputs $row_base.spef
}
foreach path $inputs {
    if {![file readable $path]} {
        row_error "$path can't be read"
    }
}
file mkdir $out
puts "row_timing: $session, $mode mode at $corner, core period $period ps, skews $skews ps"

# Read the libraries, the part's netlist and the row
foreach library $::env(ROW_LIBS) {
    read_liberty $library
}
read_verilog $::env(ROW_PART_NETLIST)
read_verilog $row_netlist
link_design tqr_row
if {[sta::time_ui_sta 1] < 0.99e-12 || [sta::time_ui_sta 1] > 1.01e-12} {
    row_error "the figures below assume picoseconds"
}

# Read the parasitics: the row's merged SPEF, or each slice's own under its instance when ROW_PART_SPEF is given
if {[info exists ::env(ROW_PART_SPEF)]} {
    set spef_log ""
    foreach slice {s0 s1 s2 s3} {
        puts "row_timing: reading $::env(ROW_PART_SPEF) under $slice"
        with_output_to_variable text [list read_spef -path $slice $::env(ROW_PART_SPEF)]
        append spef_log $text
    }
} else {
    puts "row_timing: reading $row_base.spef"
    with_output_to_variable spef_log [list read_spef $row_base.spef]
}
set spef_warnings [regexp -all -line {^Warning} $spef_log]
if {$spef_warnings > 0} {
    puts [join [lrange [split $spef_log "\n"] 0 9] "\n"]
    row_error "$spef_warnings warnings while reading the parasitics"
}

# Read the mode's constraints with the clocks propagated
set ::clock_tree_built 1
if {$mode eq "func"} {
    set ::TQR_CORE_PERIOD $period
}
puts "row_timing: reading $sdc"
read_sdc $sdc
puts "row_timing: constraints read after [expr {[clock seconds] - $started}] s"
set failures {}

# Check every driver's parasitics. A driver that no SPEF net names must drive nothing, and no driver may reach a
# load that its parasitic network leaves out.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated {}
set partial 0
foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section none
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
        set section partial
    } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> pin]} {
        lappend unannotated $pin
    }
}
if {![info exists count] || [llength $unannotated] != $count} {
    row_error "can't read the parasitic annotation report"
}
set loaded 0
foreach name $unannotated {
    set net [[get_pins $name] net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
        incr loaded
        if {$loaded <= 10} {
            puts "row_timing: FAIL no parasitics on the net of $name"
        }
    }
}
puts "row_timing: $count drivers without parasitics drive nothing, $partial drivers miss a load"
if {$loaded > 0 || $partial > 0} {
    lappend failures "$loaded driven nets without parasitics, $partial drivers that miss a load"
}

# Hold each net between slices to the sum of both halves' capacitance, which the row's SPEF gives
set joined_file [open $row_base.joined]
set joined {}
foreach line [split [read $joined_file] "\n"] {
    if {[llength $line] == 2} {
        dict set joined {*}$line
    } elseif {$line ne ""} {
        row_error "$row_base.joined: can't read '$line'"
    }
}
close $joined_file
if {[dict size $joined] == 0} {
    row_error "$row_base.joined lists no nets"
}
set short 0
dict for {net expected} $joined {
    with_output_to_variable text [list report_net -digits 4 $net]
    if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]
        || ![regexp {Number of loads: (\d+)} $text -> loads]} {
        row_error "can't read report_net of $net"
    }
    if {$high eq ""} {
        set high $low
    }
    if {$loads < 1 || abs($low - $expected) > 0.01 * $expected || abs($high - $expected) > 0.01 * $expected} {
        incr short
        if {$short <= 10} {
            puts "row_timing: FAIL $net carries $low to $high fF of wire and $loads loads, not both halves' $expected fF"
        }
    }
}
puts "row_timing: [dict size $joined] nets between slices, [expr {[dict size $joined] - $short}] with both halves' wire"
if {$short > 0} {
    lappend failures "$short nets between slices not annotated with both halves' parasitics"
}

# Show one joined bit: its net, and the delay of its driver and of its wire into the next slice
set shown [lindex [dict keys $joined] 0]
with_output_to_variable text [list report_net -digits 3 $shown]
if {![regexp -line {^ (\S+) output \(} $text -> driver] || ![regexp -line {^ (\S+) input \(} $text -> receiver]} {
    row_error "can't find the driver and receiver of $shown"
}
set driver_input [get_pins -of_objects [[get_pins $driver] instance] -filter "direction == input"]
set joined_report $out/$session.joined_net.txt
report_net -digits 3 $shown > $joined_report
report_dcalc -from [lindex $driver_input 0] -to $driver -digits 3 >> $joined_report
with_output_to_variable text [list report_edges -from [get_pins $driver] -to [get_pins $receiver]]
set report_file [open $joined_report a]
puts $report_file $text
close $report_file
puts "row_timing: $shown from $driver to $receiver, see $joined_report"

# Every endpoint must have a clock check or a path delay bound. The reset synchronizers' first flops have no clock
# check, since their resets are raw inputs, and are bounded by set_max_delay instead.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set bounded 0
set open_endpoints 0
foreach line [split $text "\n"] {
    if {![regexp {^  (\S+)$} $line -> name]} {
        continue
    }
    set ends [find_timing_paths -to [get_pins $name] -path_delay max]
    if {[llength $ends] > 0 && [string is double -strict [get_property [lindex $ends 0] slack]]} {
        incr bounded
    } else {
        incr open_endpoints
        puts "row_timing: FAIL unconstrained endpoint $name"
    }
}
puts "row_timing: $bounded endpoints without a clock check are bounded by a path delay, $open_endpoints unconstrained"
if {$open_endpoints > 0} {
    lappend failures "$open_endpoints unconstrained endpoints"
}

# The pass-through pins of slices 1 to 3, which every path between slices crosses
set between_pins [get_pins {s1/pt_in_* s2/pt_in_* s3/pt_in_*}]
if {[llength $between_pins] != [dict size $joined]} {
    row_error "[llength $between_pins] pass-through pins between slices against [dict size $joined] joined nets"
}

# Shift each slice's clocks by its place in the row, so that a positive skew makes the east neighbour lag
proc set_skew {skew} {
    foreach index {0 1 2 3} {
        set_clock_latency -source [expr {$index * $skew}] [get_clocks [list s${index}_core_clk s${index}_cfg_clk]]
    }
}

proc worst_between {delay} {
    set ends [find_timing_paths -through $::between_pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        row_error "no $delay path between slices"
    }
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc worst_row {delay} {
    with_output_to_variable text [list report_worst_slack -$delay -digits 3]
    if {![regexp "worst slack $delay (\\S+)" $text -> slack] || ![string is double -strict $slack]} {
        row_error "can't read the row's worst $delay slack"
    }
    return $slack
}

proc write_paths {file} {
    report_checks -through $::between_pins -path_delay max -format full_clock_expanded \
        -fields {slew cap input_pin net fanout} -digits 2 > $file.setup.txt
    report_checks -through $::between_pins -path_delay min -format full_clock_expanded \
        -fields {slew cap input_pin net fanout} -digits 2 > $file.hold.txt
}

# Time the row at each skew that the session is given
set figures [open $out/$session.skews.tsv w]
puts $figures "session\tskew_ps\tsetup_between_ps\thold_between_ps\tsetup_row_ps\thold_row_ps"
foreach skew $skews {
    set_skew $skew
    set setup [worst_between max]
    set hold [worst_between min]
    set row_setup [worst_row max]
    set row_hold [worst_row min]
    puts [format "row_timing: skew %+d ps: between slices setup %+.1f ps, hold %+.1f ps; whole row setup %+.1f ps, hold %+.1f ps" \
        $skew $setup $hold $row_setup $row_hold]
    puts $figures [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $session $skew $setup $hold $row_setup $row_hold]
    write_paths [format "%s/%s.skew%+d" $out $session $skew]
    if {$row_setup < 0 || $row_hold < 0} {
        lappend failures [format "negative slack at skew %+d ps (setup %+.1f ps, hold %+.1f ps)" $skew $row_setup $row_hold]
    }
    if {$skew == 0} {
        set zero_setup $setup
        set zero_hold $hold
        set zero_row_setup $row_setup
        set zero_row_hold $row_hold
    }
}
close $figures

# Find the largest skew each way at which setup and hold between slices both pass, to 1 ps. The slack between
# slices moves with the skew ps for ps, since source latency takes no derate, so the zero-skew slack is the first
# guess, and the search then proves the guess passes and 1 ps more fails.
proc between_passes {skew} {
    set_skew $skew
    set setup [worst_between max]
    set hold [worst_between min]
    puts [format "row_timing: probe skew %+d ps: between slices setup %+.1f ps, hold %+.1f ps" $skew $setup $hold]
    expr {$setup >= 0 && $hold >= 0}
}

proc largest_skew {sign guess limit} {
    set low 0
    set high [expr {max(1, int(floor($guess)) + 1)}]
    while {[between_passes [expr {$sign * $high}]]} {
        set low $high
        set high [expr {2 * $high}]
        if {$high > $limit} {
            row_error "the row still passes at a skew of [expr {$sign * $low}] ps"
        }
    }
    if {$high - 1 > $low} {
        if {[between_passes [expr {$sign * ($high - 1)}]]} {
            set low [expr {$high - 1}]
        } else {
            set high [expr {$high - 1}]
        }
    }
    while {$high - $low > 1} {
        set middle [expr {($low + $high) / 2}]
        if {[between_passes [expr {$sign * $middle}]]} {
            set low $middle
        } else {
            set high $middle
        }
    }
    return $low
}

if {$sweep} {
    if {![info exists zero_setup]} {
        row_error "the sweep needs skew 0 among the session's skews"
    }
    if {$zero_setup < 0 || $zero_hold < 0} {
        puts "row_timing: no skew passes, since the row fails between slices at zero skew"
    } else {
        set lag [largest_skew 1 $zero_hold [expr {4 * $period}]]
        set lead [largest_skew -1 $zero_setup [expr {4 * $period}]]
        puts "row_timing: largest skew with setup and hold met between slices: east lags by $lag ps, east leads by $lead ps"
    }

    # Time the worst paths between slices once more without OCV and uncertainty, for the margins' breakdown
    set_skew 0
    set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set_timing_derate -early 1.0 -cell_delay $memories
    set_timing_derate -late 1.0 -cell_delay $memories
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    set plain_setup [worst_between max]
    set plain_hold [worst_between min]
    write_paths $out/$session.plain
    puts [format "row_timing: without OCV and uncertainty, between slices setup %+.1f ps, hold %+.1f ps" \
        $plain_setup $plain_hold]
}

# Record the session's figures, run time and peak memory
set seconds [expr {[clock seconds] - $started}]
set peak ""
catch {regexp {VmHWM:\s+(\d+) kB} [exec cat /proc/[pid]/status] -> peak}
set summary [open $out/$session.summary.tsv w]
puts $summary [join {session part period_ps corner mode setup_between_ps hold_between_ps setup_row_ps hold_row_ps
                     lead_limit_ps lag_limit_ps plain_setup_ps plain_hold_ps seconds peak_mb} "\t"]
set row [list $session [lindex [split $session _] 0] $period $corner $mode]
foreach name {zero_setup zero_hold zero_row_setup zero_row_hold} {
    lappend row [expr {[info exists $name] ? [format %.1f [set $name]] : ""}]
}
foreach name {lead lag} {
    lappend row [expr {[info exists $name] ? [set $name] : ""}]
}
foreach name {plain_setup plain_hold} {
    lappend row [expr {[info exists $name] ? [format %.1f [set $name]] : ""}]
}
lappend row $seconds [expr {$peak eq "" ? "" : $peak / 1024}]
puts $summary [join $row "\t"]
close $summary
puts "row_timing: $seconds s, peak memory [expr {$peak eq "" ? "unknown" : "[expr {$peak / 1024}] MB"}]"

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "row_timing: FAIL $session: $failure"
    }
    exit 1
}
puts "row_timing: PASS $session"
exit 0
