# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the technology, the cells, the memories and the final layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_DFFHQNV2X.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(PICTURE_DEF)

# Frame the die with a 2 um margin
set die [[ord::get_db_block] getDieArea]
set area {}
foreach corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] offset {-2 -2 2 2} {
    lappend area [expr {[ord::dbu_to_microns $corner] + $offset}]
}
set picture [file normalize $::env(PICTURE_FILE)]
file delete -force $picture

# Draw in the offscreen viewer, since colors and highlights are set only there
gui::show {
    # Hide the wiring, the filler and tap cells, the pins and the names
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false

    # Fill the memories in light gray
    # Their obstructions are the only shapes left on the layers.
    gui::set_display_controls "Layers/*" color "#a0a0a0"

    # Fill the standard cells in one color
    # Draw no outlines for them, which at this scale add only noise and file size.
    gui::set_display_controls "Instances/StdCells/*" visible false
    select -type Inst -filter "Description=Standard cell" -highlight 2
    gui::clear_selections

    save_image -area $area -resolution 0.2 $picture
} false

if {![file exists $picture]} {
    puts "picture: FAIL no image written to $picture"
    exit 1
}
puts "picture: wrote $picture ([file size $picture] bytes)"
