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
except = [
  # Flops that revision 2 adds, on the clock tree's leaf nets: clear request, waiting clear and its count, the clear
  # acknowledge, the flag, the hold-off count and the three new synchronizers
  "u_regs.clear_req*", "u_regs.clear_waiting*", "u_regs.waiting_count*", "u_regs.u_clear_ack_sync*",
  "u_regs.u_error_pending_sync*", "u_regs_core.clear_ack*", "u_regs_core.error_pending*",
  "u_regs_core.clear_holdoff*", "u_regs_core.u_clear_sync*",
  # Gates of release 1.0 that fed only the clear point's reset, the flag's comparator and the read selection of
  # cfg_rdata[2:0], which revision 2 replaces. The ECO stage removes them and lists them in its log.
  "_050688_", "_052306_", "_052307_", "_052308_", "_052309_", "_052310_",
  "_052311_", "_052312_", "_052313_", "_052314_", "_052315_", "_052316_",
  "_052317_", "_052318_", "_052319_", "_052320_", "_052321_", "_052322_",
  "_052323_", "_052324_", "_052325_", "_052326_", "_052327_", "_052328_",
  "_052329_", "_052330_", "_052333_", "_052339_", "_052340_", "_052341_",
  "_052342_", "_052343_", "_052345_", "_052348_", "_052349_", "_084099_",
  "_084100_", "_084101_", "_084102_", "_084103_", "_084104_", "_084105_",
  "_084106_", "_084107_", "_084108_", "_084109_", "_084110_", "_084111_",
  "_084112_", "_084113_", "_084114_",
]
reason = "release 1.1 is a functional ECO of the register file on the routed database of release 1.0: it adds the flops of revision 2 and removes the gates that only revision 1 used"

# The ECO's own targets, from the estimate that doc/eco.rst gives from the plan, ahead of the layout stage
[[goal]]
figure = "cells_added"
max = 160

[[goal]]
figure = "cells_removed"
max = 65

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 375

# Hand-off views of release 1.1, which make release-views copies into views/1.1/ and make signoff builds afresh
[[rebuilt]]
committed = "views/1.1/tqr.lef"
built = "build/eco/views/tqr.lef"

[[rebuilt]]
committed = "views/1.1/tqr_ss.lib"
built = "build/eco/views/tqr_ss.lib"

[[rebuilt]]
committed = "views/1.1/tqr_ff.lib"
built = "build/eco/views/tqr_ff.lib"

[[rebuilt]]
committed = "views/1.1/tqr.sdc"
built = "build/eco/views/tqr.sdc"

[[rebuilt]]
committed = "views/1.1/tqr_pin_order.csv"
built = "build/eco/views/tqr_pin_order.csv"
