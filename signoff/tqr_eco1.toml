# Sign-off of release 1.1, the error-flag ECO on the routed database of release 1.0

include = ["signoff/tqr_eco1.limits.toml", "signoff/tqr_sources.toml", "signoff/tqr_common.toml"]
design = "build/eco/design.json"

[vars]
layout = "build/flow/results/asap7/tqr/eco1/6_final"

# build outputs: the patched RTL synthesized again, and the layout that the ECO stage wrote
[files]
synth = "build/eco/synth/tqr.v"
def = "$layout.def"
gds = "build/flow/results/asap7/tqr/eco1/6_final.gds"

# crossings that revision 2 of the register file adds
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.clear_req", "u_regs_core.clear_ack", "u_regs_core.error_pending"]
reason = "error-flag clear: request to the core, acknowledge and the flag back, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.clear_point"]
reason = "clear value, held stable while the clear request is high and read by the core only while the synchronized request is high and its acknowledge still low"

# The ECO starts from the final layout of release 1.0 and keeps its ports, pins, outline, placement, clock tree and
# the supply mesh on M8 and M9
[frozen]
start = "build/flow/results/asap7/tqr/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V7", "V8", "M9"]
reason = "release 1.1 is a functional ECO of the register file on the routed database of release 1.0"
