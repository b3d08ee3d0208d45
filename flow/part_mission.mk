# The mission's part

# The square outline was sized at 46% of cells and memories with a 2.16 um margin, and is fixed at RTL freeze.
export DIE_AREA = 0 0 145.726 145.726
export CORE_AREA = 2.16 2.16 143.532 143.37
export TQR_PLAN_UTILIZATION = 46

# channel between the bank columns and the pass-through band under the north edge
export TQR_CHANNEL_WIDTH = 24.0
export TQR_BAND_HEIGHT = 15.12

# The outline is fixed, so the lane count's cells raise the utilization inside it. Nine lanes place at 64% and
# route clean, and the ceiling of 70% still finds a netlist that has outgrown the outline.
export TQR_UTILIZATION_CEILING = 70
