# Sign-off of the TQR slice at the mission's clock

include = ["signoff/tqr.limits.toml", "$sources", "signoff/tqr_common.toml",
           "signoff/tqr_views.toml"]
design = "design.json"

# The layout is the final one, unless a run names another (CI checks the macros and the grid at global placement).
# The functional mode times it at the mission's core period in ps.
[vars]
# supply feed points; make ir-phases names a row phase's own
sources = "signoff/tqr_sources.toml"
layout = "build/flow/results/asap7/tqr/base/6_final"
core_period = "943"

# build outputs
[files]
synth = "build/synth/tqr.v"
def = "$layout.def"
gds = "build/flow/results/asap7/tqr/base/6_final.gds"

# Power comes from the workload run at the bench's core period, the mission's. The feed points under the chip's bumps
# are in tqr_sources.toml.
[power]
workload = "test=workload"

# Release 2.0 targets, the same in both configurations. Release 1.2's logic power, leakage and 10 ps setup goals,
# set against release 1.1, are not carried to 2.0, since 1.2 stays the low-leakage part.

# Total power within release 1.2's budget, which holds at the 1.2 GHz grade too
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

# Throughput of release 1.2 exactly, which the locked bench also checks
[[goal]]
figure = "bench_fwd_cycles_16x16"
min = 928
max = 928

# Closed-loop latency of release 1.2, since no stage is added
[[goal]]
figure = "bench_latency_4x4"
min = 83
max = 83
