# Sign-off settings of the slice

# modes
# Each configuration sets core_period in its [vars], since the one layout is timed at both bins. The shift mode's
# constraints set their own 10 ns clocks and read no period.
[[mode]]
name = "func"
sdc = ["constraints/tqr_func.sdc"]
vars = { TQR_CORE_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/tqr_shift.sdc"]

# memories, with a typical view only
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/models/fakeram7_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the chains after the first global placement, and the RTL ties scan_out low"

# ports that no logic reads
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register port ignores the byte offset cfg_addr[1:0], and no register has a field in cfg_wdata[15:9] or cfg_wdata[31:25]"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.settings_req", "u_regs_core.settings_ack", "u_regs_core.settings_invalid"]
reason = "settings handshake: request to the core, acknowledge and invalid flag back, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.settings_data"]
reason = "settings word, held stable while the request is high and captured behind a clock gate that the synchronized request opens"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs_core.error_count_gray", "u_regs_core.unit_count_gray"]
reason = "status counts, Gray coded in core flops, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.clear_req", "u_regs_core.clear_ack", "u_regs_core.error_pending"]
reason = "error-flag clear of register file revision 2: request to the core, acknowledge and the flag back, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.clear_point"]
reason = "clear value, held stable while the clear request is high and read by the core only while the synchronized request is high and its acknowledge still low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "raw resets, each through the two-stage synchronizer of its own clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in scan shift, with scan_en free, the raw resets still reach only the two-stage synchronizer of their own clock, since no scan flop has an asynchronous reset"
