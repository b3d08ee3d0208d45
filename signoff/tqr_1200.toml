# Sign-off of the TQR slice at the 1.2 GHz speed grade

include = ["signoff/tqr_1200.limits.toml", "$sources", "signoff/tqr_common.toml",
           "signoff/tqr_views.toml"]
design = "design.json"

# The same layout as the mission's configuration, unless a run names another. The functional mode times it at the
# grade's core period in ps.
[vars]
# supply feed points; make ir-phases names a row phase's own
sources = "signoff/tqr_sources.toml"
layout = "build/flow/results/asap7/tqr/base/6_final"
core_period = "833"

# build outputs
[files]
synth = "build/synth/tqr.v"
def = "$layout.def"
gds = "build/flow/results/asap7/tqr/base/6_final.gds"

# Run the workload at the grade's core period. The bench takes the first +period_ns it is given, and the sign-off
# command adds design.json's 0.943 ns after this one, so power is judged at the period that the mode signs off.
[power]
workload = "test=workload +period_ns=0.833"

# Release 2.0 targets, the same in both configurations

# Total power within release 1.2's budget, at 1.2 GHz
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
