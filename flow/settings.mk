# Layout settings by stage

LAYOUT_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# floorplan
# Each part has its outline and plan figures in a file of its own: the mission's part (the default) or the compact part
TQR_PART ?= mission
include $(LAYOUT_SCRIPTS)/part_$(TQR_PART).mk
export FOOTPRINT_TCL = $(LAYOUT_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/scan_swap.tcl

# plan figures shared by the scripts and the floorplan check, the same for both parts
export TQR_MACRO_HALO = 2.16
export TQR_PORT_REGISTER_REACH = 15.0
export TQR_SCAN_CHAINS = 24
export TQR_SCAN_CHAIN_LIMIT = 500

# macros and taps
export MACRO_PLACEMENT_TCL = $(LAYOUT_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X = $(TQR_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(TQR_MACRO_HALO)

# power grid
export PDN_TCL = $(LAYOUT_SCRIPTS)/pdn.tcl

# scan stitching after a first placement, then the spare cells
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_SCRIPTS)/first_placement.tcl
export TQR_SPARE_PREFIX = spare_
export TQR_SPARE_GRID = 7
export TQR_SPARE_GROUPS = 35

# placement
export PRE_GLOBAL_PLACE_TCL = $(LAYOUT_SCRIPTS)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_SCRIPTS)/band_release.tcl
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
export PRE_CTS_TCL = $(LAYOUT_SCRIPTS)/cts.tcl
export POST_CTS_TCL = $(LAYOUT_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Build the tree of SLVT buffers, which shortens the insertion delay and so the part of it that the 5% derate takes.
# A 45 ps slew aim with 30 ps of skew saved 0.34 mW with 428 buffers instead of 553, but raised the global route's
# overflow at the pass-through band from about 120 tracks to about 1,000 (run power_05), so the tree keeps its default aim.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL

# Each memory clock gate drives a 25 fF pin. The strongest gate has about the delay and edge of the tree's BUFx12,
# where the RTL's x2 gate would give 107 ps of transition at TT against the 60 ps limit.
export TQR_MEMORY_CLOCK_GATE = ICGx8DC_ASAP7_75t_SL

# in ps, the kit's time unit
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_SCRIPTS)/route.tcl

# Vt recovery and timing ECO after detailed routing, in ps. The flow's extracted setup slack has read up to about
# 25 ps above sign-off's, so the swaps keep that much at the slow corner, or what routing left if it was less.
export TQR_RECOVER_SETUP_FLOOR = 25
export TQR_RECOVER_GUARD = 3
export TQR_RECOVER_BATCH = 256
export TQR_ECO_HOLD_MARGIN = 3

# final report
export PRE_FINAL_REPORT_TCL = $(LAYOUT_SCRIPTS)/final.tcl
