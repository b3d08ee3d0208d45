# Sign-off of the TQR slice

include = ["signoff/tqr.limits.toml", "signoff/tqr_sources.toml", "signoff/tqr_common.toml"]
design = "design.json"

# The layout is the final one, unless a run names another (CI checks the macros and the grid at global placement)
[vars]
layout = "build/flow/results/asap7/tqr/base/6_final"

# build outputs
[files]
synth = "build/synth/tqr.v"
def = "$layout.def"
gds = "build/flow/results/asap7/tqr/base/6_final.gds"

# Hand-off views, which make release-views copies into views/ and make signoff builds afresh before the run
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
committed = "views/tqr_pin_order.csv"
built = "build/views/tqr_pin_order.csv"
