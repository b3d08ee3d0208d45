# Routing settings

# Keep signals on M2 to M7 and clocks on M4 to M7; M8 and M9 carry the supply mesh only
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Pack the pass-through input chains between their pins and registers, now that hold repair has added its buffers
source [file join [file dirname [info script]] pass_through.tcl]
