# Sign-off of the TQR slice's compact part at the mission's clock

include = ["signoff/tqr_compact.limits.toml", "$sources", "signoff/tqr_common.toml"]
design = "design.json"

# The compact part's final layout, unless a run names another (CI checks the macros and the grid at global
# placement). The functional mode times it at the mission's core period in ps, at which it was synthesized.
[vars]
# supply feed points; make ir-phases names a row phase's own
sources = "signoff/tqr_compact_sources.toml"
layout = "build/flow/results/asap7/tqr/compact/6_final"
core_period = "943"

# build outputs
[files]
synth = "build/synth_compact/tqr.v"
def = "$layout.def"
gds = "build/flow/results/asap7/tqr/compact/6_final.gds"

# Power comes from the workload run at the bench's core period, the mission's. The feed points under the chip's
# bumps, taken from this part's own final layout, are in tqr_compact_sources.toml.
[power]
workload = "test=workload"

# Targets of the compact part: the mission's part's at 943 ps, in the compact outline that the limits bound

# Total power within the mission's part's budget
[[goal]]
figure = "power_mw"
max = 56.0

# Setup met at the slow corner
[[goal]]
figure = "setup_slack_ns"
min = 0.0

# Hold met at every corner
[[goal]]
figure = "hold_slack_ns"
min = 0.0

# Throughput of release 2.0 exactly, which the locked bench also checks
[[goal]]
figure = "bench_fwd_cycles_16x16"
min = 928
max = 928

# Closed-loop latency of release 2.0, since the RTL is the same
[[goal]]
figure = "bench_latency_4x4"
min = 83
max = 83

# Hand-off views of the compact part, which make views-compact builds and make release-views copies into views/
# under the part's name
[[rebuilt]]
committed = "views/tqr_compact.lef"
built = "build/views_compact/tqr.lef"

[[rebuilt]]
committed = "views/tqr_compact_ss.lib"
built = "build/views_compact/tqr_ss.lib"

[[rebuilt]]
committed = "views/tqr_compact_ff.lib"
built = "build/views_compact/tqr_ff.lib"

[[rebuilt]]
committed = "views/tqr_compact.sdc"
built = "build/views_compact/tqr.sdc"

[[rebuilt]]
committed = "views/tqr_compact_pin_order.csv"
built = "build/views_compact/tqr_pin_order.csv"
