// Three small scan chains and a spare flop on the core clock
module tqr (core_clk,
    core_rst_n,
    cfg_clk,
    cfg_rst_n,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input cfg_clk;
 input cfg_rst_n;
 input scan_en;
 input [23:0] scan_in;
 output [23:0] scan_out;

 wire clknet_cfg;
 wire clknet_core;
 wire gated_clk;
 wire gate_off;
 wire scan_en_buf;
 wire chain0_q1;
 wire chain0_q2;
 wire chain1_q1;
 wire chain1_si2;
 wire chain1_q2;
 wire chain1_q3;
 wire chain1_end;
 wire chain2_q1;
 wire spare_00_tie_lo;

 BUFx4_ASAP7_75t_L clkbuf_cfg (.A(cfg_clk),
    .Y(clknet_cfg));
 BUFx4_ASAP7_75t_SL clkbuf_core (.A(core_clk),
    .Y(clknet_core));
 BUFx2_ASAP7_75t_L scan_en_buffer (.A(scan_en),
    .Y(scan_en_buf));
 TIELOx1_ASAP7_75t_L gate_tie (.L(gate_off));
 ICGx2_ASAP7_75t_L \u_gate/u_cell  (.CLK(clknet_core),
    .ENA(gate_off),
    .GCLK(gated_clk),
    .SE(scan_en_buf));
 SDFHx1_ASAP7_75t_L \u_regs/request$_DFF_P_  (.CLK(clknet_cfg),
    .D(cfg_rst_n),
    .QN(chain0_q1),
    .SE(scan_en_buf),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_regs/write$_DFF_P_  (.CLK(clknet_cfg),
    .D(chain0_q1),
    .QN(chain0_q2),
    .SE(scan_en_buf),
    .SI(chain0_q1));
 SDFHx2_ASAP7_75t_SL \u_input/count[0]$_DFF_P_  (.CLK(clknet_core),
    .D(core_rst_n),
    .QN(chain1_q1),
    .SE(scan_en_buf),
    .SI(scan_in[1]));
 HB1xp67_ASAP7_75t_R hold_buffer (.A(chain1_q1),
    .Y(chain1_si2));
 SDFHx1_ASAP7_75t_L \u_input/count[1]$_DFF_P_  (.CLK(gated_clk),
    .D(chain1_q1),
    .QN(chain1_q2),
    .SE(scan_en_buf),
    .SI(chain1_si2));
 SDFHx1_ASAP7_75t_L \u_input/count[2]$_DFF_P_  (.CLK(clknet_core),
    .D(chain1_q2),
    .QN(chain1_q3),
    .SE(scan_en_buf),
    .SI(chain1_q2));
 INVx1_ASAP7_75t_L scan_out_inverter (.A(chain1_q3),
    .Y(chain1_end));
 SDFHx1_ASAP7_75t_L \u_recon/valid$_DFF_P_  (.CLK(clknet_core),
    .D(core_rst_n),
    .QN(chain2_q1),
    .SE(scan_en_buf),
    .SI(scan_in[2]));
 TIELOx1_ASAP7_75t_L spare_00_tie (.L(spare_00_tie_lo));
 NAND2x1_ASAP7_75t_L spare_00_nand2_0 (.A(spare_00_tie_lo),
    .B(spare_00_tie_lo));
 SDFHx1_ASAP7_75t_L spare_00_flop (.CLK(clknet_core),
    .D(spare_00_tie_lo),
    .SE(spare_00_tie_lo),
    .SI(spare_00_tie_lo));
 assign scan_out[0] = chain0_q2;
 assign scan_out[1] = chain1_end;
 assign scan_out[2] = chain2_q1;
 assign scan_out[3] = 1'b0;
 assign scan_out[4] = 1'b0;
 assign scan_out[5] = 1'b0;
 assign scan_out[6] = 1'b0;
 assign scan_out[7] = 1'b0;
 assign scan_out[8] = 1'b0;
 assign scan_out[9] = 1'b0;
 assign scan_out[10] = 1'b0;
 assign scan_out[11] = 1'b0;
 assign scan_out[12] = 1'b0;
 assign scan_out[13] = 1'b0;
 assign scan_out[14] = 1'b0;
 assign scan_out[15] = 1'b0;
 assign scan_out[16] = 1'b0;
 assign scan_out[17] = 1'b0;
 assign scan_out[18] = 1'b0;
 assign scan_out[19] = 1'b0;
 assign scan_out[20] = 1'b0;
 assign scan_out[21] = 1'b0;
 assign scan_out[22] = 1'b0;
 assign scan_out[23] = 1'b0;
endmodule
