# Flow settings of the slice

export DESIGN_NAME = tqr
export DESIGN_NICKNAME = tqr
export PLATFORM = asap7
export DESIGN_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# synthesis
export SYNTH_NETLIST_FILES = $(DESIGN_HOME)/build/synth/tqr.v
export SDC_FILE = $(DESIGN_HOME)/constraints/tqr_func.sdc

# Give the functional constraints a name of their own, since SDC_FILE is unset by the time the tree is built
export FUNC_SDC_FILE = $(DESIGN_HOME)/constraints/tqr_func.sdc

# Leave the scan enable free in the flow's timing, so that the shift paths get hold repair too
export SCAN_EN_FREE = 1

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# cells and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Replace the platform's list, which resets it after this file. DFFHQx4 has no scan twin, and latches, falling-edge and
# asynchronous flops have none either.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL*

# reports
export SKIP_REPORT_METRICS = 1

# threads
export NUM_CORES = 4

# floorplan, grid, scan, placement, tree, route and their hooks
include $(DESIGN_HOME)/flow/settings.mk
