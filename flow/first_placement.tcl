# Steps after the first placement

# Stitch the chains before the spare cells go in, because a spare flop has its clock tied low and the stitching
# stops on a flop that neither clock reaches
set scripts [file dirname [info script]]
source $scripts/scan_stitch.tcl
source $scripts/spares.tcl
