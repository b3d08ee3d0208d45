// TQR lint waivers
`verilator_config

// The scan chains are stitched into the netlist after placement, so the RTL reads no scan input
lint_off -rule UNUSEDSIGNAL -file "*rtl/tqr.sv" -match "*'scan_in'"

// The register port ignores the byte offset within a 32-bit register
lint_off -rule UNUSEDSIGNAL -file "*rtl/tqr_regs.sv" -match "*'cfg_addr'[1:0]"

// No register has a field in these bits of the write data
lint_off -rule UNUSEDSIGNAL -file "*rtl/tqr_regs.sv" -match "*'cfg_wdata'[31:25,15:9]"

// A unit's sample base is a slot boundary, so bit 0 is zero and the beat address drops it
lint_off -rule UNUSEDSIGNAL -file "*rtl/tqr_input.sv" -match "*'smp_unit_base'[0]"

// The column pass reads 128-word banks, and the issue stage's address has a bit more for the residual memory
lint_off -rule UNUSEDSIGNAL -file "*rtl/tqr_network.sv" -match "*'column_read_address'[7]"

// The first pass reads 128-word banks, and the issue stage's address has a bit more for the residual memory
lint_off -rule UNUSEDSIGNAL -file "*rtl/tqr_network.sv" -match "*'first_read_address'[7]"

// The second pass reads 128-word banks, and the issue stage's address has a bit more for the residual memory
lint_off -rule UNUSEDSIGNAL -file "*rtl/tqr_network.sv" -match "*'second_read_address'[7]"

// Only the passes that keep words between operands start at a line offset
lint_off -rule UNUSEDSIGNAL -file "*rtl/tqr_issue.sv" -match "*'start_read_offset'"

// Only the passes that keep words between operands step their lines by a stride
lint_off -rule UNUSEDSIGNAL -file "*rtl/tqr_issue.sv" -match "*'start_read_shift'"

// Only the passes that keep words between operands ask whether a group's last line goes on
lint_off -rule UNUSEDSIGNAL -file "*rtl/tqr_issue.sv" -match "*'group'[0]"

// Only the pass that reads quantized levels applies the parity adjustment
lint_off -rule UNUSEDSIGNAL -file "*rtl/tqr_issue.sv" -match "*'adjust'"

// Only the pass that reads quantized levels looks at the offset of the group that it reads for
lint_off -rule UNUSEDSIGNAL -file "*rtl/tqr_issue.sv" -match "*'read_group_offset'"

// A region's left edge is a multiple of four samples, and reconstruction counts columns of four
lint_off -rule UNUSEDSIGNAL -file "*rtl/tqr_recon.sv" -match "*'unit_x0'[1:0]"

// A prediction word keeps each 10-bit sample in a 16-bit field whose upper bits are zero
lint_off -rule UNUSEDSIGNAL -file "*rtl/tqr_recon.sv" -match "*'pred_rdata'[63:58,47:42,31:26,15:10]"

// A prediction word keeps each 10-bit sample in a 16-bit field whose upper bits are zero
lint_off -rule UNUSEDSIGNAL -file "*rtl/tqr_recon.sv" -match "*'pred_wr_data'[63:58,47:42,31:26,15:10]"

// At 8 lanes the issue stage holds no gated storage
lint_off -rule UNUSEDSIGNAL -file "*rtl/tqr_issue.sv" -match "*'scan_en'*"

// Only the inverse lanes clock their registers through gates of their own, which the forward lanes leave unused
lint_off -rule UNUSEDSIGNAL -file "*rtl/tqr_mac_lane.sv" -match "*'clk'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tqr_mac_lane.sv" -match "*'rst_n_sync'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tqr_mac_lane.sv" -match "*'scan_en'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tqr_mac_lane.sv" -match "*'op_valid'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tqr_mac_lane.sv" -match "*'rom_valid'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tqr_mac_lane.sv" -match "*'product_valid'"

// The inverse lanes' own gates take the place of the engine's accumulate clock there
lint_off -rule UNUSEDSIGNAL -file "*rtl/tqr_mac_lane.sv" -match "*'accumulate_clk'"
