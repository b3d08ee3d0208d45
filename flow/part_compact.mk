# The compact part

# A square die of 138.24 um (19,110 um2 against the specification's 19,112 um2), 64 steps of the 2.16 um grid, with
# the mission's part's 2.16 um pin margin on every edge. The core, 133.92 um a side, holds 2,480 sites and 496 rows,
# and its south edge stays on the 2.16 um grid that puts the prediction macro's M4 pins on their tracks.
export DIE_AREA = 0 0 138.24 138.24
export CORE_AREA = 2.16 2.16 136.08 136.08
export TQR_PLAN_UTILIZATION = 70

# channel between the bank columns and the pass-through band under the north edge
export TQR_CHANNEL_WIDTH = 24.0
export TQR_BAND_HEIGHT = 15.12

# The cells at 943 ps fill about 70% of this core. The ceiling stays 6 points above, so that a netlist grown by
# repair beyond what the outline was sized for fails the check.
export TQR_UTILIZATION_CEILING = 76
