// Core side of the register settings
module tqr_regs_core (
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  input  logic        scan_en,
  input  logic        settings_req_async,
  input  logic [18:0] settings_data_async,
  output logic        settings_ack,
  output logic        settings_invalid,
  output logic        settings_valid,
  output logic        implicit_en,
  output logic [8:0]  dz_intra,
  output logic [8:0]  dz_inter,
  input  logic        error_event,
  input  logic        unit_event,
  output logic [15:0] error_count_gray,
  output logic [15:0] unit_count_gray,
  input  logic        clear_req_async,
  input  logic [15:0] clear_value_async,
  output logic        clear_ack,
  output logic        error_pending
);

  logic        request;
  logic        capture;
  logic        settings_clk;
  logic [15:0] error_count;
  logic [15:0] error_count_next;
  logic [15:0] unit_count;
  logic [15:0] unit_count_next;
  logic        clear_request;
  logic        clear_take;
  logic        clear_match;
  logic [4:0]  clear_holdoff;

  // Synchronize the request
  tqr_sync u_request_sync (
    .clk (core_clk),
    .d   (settings_req_async),
    .q   (request)
  );

  // Capture once per request, and hold the acknowledge until the request falls
  assign capture = request & ~settings_ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      settings_ack <= 1'b0;
      settings_invalid <= 1'b1;
    end else begin
      settings_ack <= request;
      if (capture) begin
        settings_invalid <= 1'b0;
      end
    end
  end

  assign settings_valid = ~settings_invalid;

  // Settings copy
  tqr_clock_gate u_settings_gate (
    .clk         (core_clk),
    .enable      (capture | ~core_rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!core_rst_n_sync) begin
      implicit_en <= 1'b0;
      dz_inter <= '0;
      dz_intra <= '0;
    end else begin
      implicit_en <= settings_data_async[18];
      dz_inter <= settings_data_async[17:9];
      dz_intra <= settings_data_async[8:0];
    end
  end

  // Count in binary and hold the Gray code in flops, so that each crossing bit comes from a flop
  assign error_count_next = error_count + 16'd1;
  assign unit_count_next = unit_count + 16'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      error_count <= '0;
      error_count_gray <= '0;
    end else if (error_event) begin
      error_count <= error_count_next;
      error_count_gray <= error_count_next ^ (error_count_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      unit_count <= '0;
      unit_count_gray <= '0;
    end else if (unit_event) begin
      unit_count <= unit_count_next;
      unit_count_gray <= unit_count_next ^ (unit_count_next >> 1);
    end
  end

  // Synchronize the clear request
  tqr_sync u_clear_sync (
    .clk (core_clk),
    .d   (clear_req_async),
    .q   (clear_request)
  );

  // Ignore clears for 31 cycles after a core reset. A clear that the register file sent before it saw the reset
  // carries a count from before it, and reaches the core within about 20 cycles of the reset's assertion.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      clear_holdoff <= '1;
    end else if (clear_holdoff != '0) begin
      clear_holdoff <= clear_holdoff - 5'd1;
    end
  end

  // Act once per clear request, and hold the acknowledge until the request falls. A request that meets invalid
  // settings or the hold-off is acknowledged without effect.
  assign clear_take = clear_request & ~clear_ack & ~settings_invalid & (clear_holdoff == '0);

  // Clear the flag only when no rejection was counted since the count that the clear carries. A rejection in the
  // same cycle wins, so that a clear never hides one that software has not seen.
  assign clear_match = error_count == clear_value_async;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      clear_ack <= 1'b0;
      error_pending <= 1'b0;
    end else begin
      clear_ack <= clear_request;
      if (error_event) begin
        error_pending <= 1'b1;
      end else if (clear_take & clear_match) begin
        error_pending <= 1'b0;
      end
    end
  end

endmodule
