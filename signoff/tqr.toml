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

# Release 1.2 targets, against release 1.1's figures from run power_01 (workload, typical corner) and signoff_07
# Total power 25% under release 1.1's 74.44 mW, so that the memory clock gates alone can't meet the logic levers' part
[[goal]]
figure = "power_mw"
max = 56.0

# Logic power, all but the macros, at 90% of release 1.1's 16.571 mW: the figure that tests gating, the tree and Vt
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 14.91

# Leakage no higher than release 1.1's 1.4456 mW
[[goal]]
figure = "leakage_power_mw"
max = 1.4456

# Setup at the slow corner with 10 ps in hand, and hold met at every corner, for the new implementation
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# Throughput and latency no worse than release 1.1's 928 and 83 cycles
[[goal]]
figure = "bench_fwd_cycles_16x16"
max = 928

[[goal]]
figure = "bench_latency_4x4"
max = 83
