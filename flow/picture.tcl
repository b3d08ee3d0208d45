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

# Show the cells, the memories and the upper signal wires, and leave the power mesh out
set options {}
foreach {control value} {
    "Nets/Power" false
    "Nets/Ground" false
    "Layers/M2" false
    "Layers/M3" false
    "Layers/M4" false
    "Layers/M5" false
    "Layers/M8" false
    "Layers/M9" false
    "Misc/Instances/Names" false
} {
    lappend options -display_option [list $control $value]
}
set picture [file normalize $::env(PICTURE_FILE)]
file delete -force $picture
save_image -resolution 0.4 {*}$options $picture
if {![file exists $picture]} {
    puts "picture: FAIL no image written to $picture"
    exit 1
}
puts "picture: wrote $picture"
