# Setup slack of every core register endpoint at one period, for the stage-group table of flow/stage_groups.py
#
# Reads a layout (DEF or database) with the slow corner's libraries and parasitics, times the functional constraints at
# TQR_CORE_PERIOD, and writes one line an endpoint: its name, its slack in ps, the number of cells on its worst path
# and how many of them are SLVT. Endpoints whose slack is above STAGE_SLACK_MAX (ps) are written with their slack
# alone, since the table only needs their worst figure.

set out [open $::env(STAGE_OUT) w]
foreach lib $::env(STAGE_LIBS) {
    read_liberty $lib
}
# Take the router's layout as DEF with its LEFs, or a database that OpenROAD wrote
if {[info exists ::env(STAGE_DEF)]} {
    foreach lef $::env(STAGE_LEFS) {
        read_lef $lef
    }
    read_def $::env(STAGE_DEF)
} else {
    read_db $::env(STAGE_DB)
}
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/tqr_func.sdc

set slack_max $::env(STAGE_SLACK_MAX)
set counted 0
set written 0

# Each endpoint's worst path, the failing ones with the cells on them
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path_end slack]
    if {$slack eq "INF"} {
        continue
    }
    set cells 0
    set slvt 0
    if {$slack <= $slack_max} {
        set seen {}
        foreach point [get_property $path_end points] {
            set point_pin [get_property $point pin]
            if {[get_property $point_pin is_port]} {
                continue
            }
            set cell [get_cells -of_objects $point_pin]
            set cell_name [get_full_name $cell]
            if {[dict exists $seen $cell_name]} {
                continue
            }
            dict set seen $cell_name 1
            incr cells
            if {[string match "*_ASAP7_75t_SL" [get_property $cell ref_name]]} {
                incr slvt
            }
        }
        incr counted
    }
    set start [get_full_name [get_property $path_end startpoint]]
    puts $out [join [list $name [format %.1f $slack] $cells $slvt $start] "\t"]
    incr written
}
close $out
puts "stage timing: $written endpoints written, $counted with their paths' cells, at [lindex [get_property [get_clocks core_clk] period] 0] ps"
