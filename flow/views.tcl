# Hand-off views

set out $::env(VIEW_DIR)

# Read the final layout with the libraries of one corner
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1

if {$::env(VIEW_STEP) eq "constraints"} {

    # Write the functional constraints as timed on the layout, and the abstract
    read_sdc constraints/tqr_func.sdc
    write_sdc -no_timestamp $out/tqr.sdc
    write_abstract_lef -bloat_occupied_layers $out/tqr.lef

    # Copy the constraints without the port drivers for the timing models, since the model would count the
    # clock port's driver into every arc
    set source [open $out/tqr.sdc]
    set target [open $out/tqr_model.sdc w]
    set dropped 0
    foreach line [split [read $source] "\n"] {
        if {[string match "set_driving_cell *" $line]} {
            incr dropped
            continue
        }
        puts $target $line
    }
    close $source
    close $target
    puts "views: wrote tqr.sdc, tqr.lef and tqr_model.sdc ($dropped driver lines left out)"

} else {

    # Write one corner's timing model, alone in its session so that no other corner's figures leak into it
    read_sdc $out/tqr_model.sdc
    write_timing_model -library_name tqr_$::env(VIEW_CORNER) -cell_name tqr $out/tqr_$::env(VIEW_CORNER).lib
    puts "views: wrote tqr_$::env(VIEW_CORNER).lib"
}
