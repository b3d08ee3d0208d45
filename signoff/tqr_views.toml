# Hand-off views of the mission's part, whose one layout both speed bins sign off. Make views builds them before both
# runs and make release-views copies them into views/. The bins share every view but the constraints, and each SDC
# is written at its own period.
[[rebuilt]]
committed = "views/tqr.lef"
built = "build/views/tqr.lef"

[[rebuilt]]
committed = "views/tqr_ss.lib"
built = "build/views/tqr_ss.lib"

[[rebuilt]]
committed = "views/tqr_ff.lib"
built = "build/views/tqr_ff.lib"

[[rebuilt]]
committed = "views/tqr.sdc"
built = "build/views/tqr.sdc"

[[rebuilt]]
committed = "views/tqr_1200.sdc"
built = "build/views/tqr_1200.sdc"

[[rebuilt]]
committed = "views/tqr_pin_order.csv"
built = "build/views/tqr_pin_order.csv"
