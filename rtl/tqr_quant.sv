// Quantizer
module tqr_quant #(
  parameter int LANE_COUNT = tqr_pkg::LANES
) (
  input  logic                     clk,
  input  logic                     rst_n_sync,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic [LANE_COUNT*16-1:0] in_data,
  input  logic [3:0]               in_count,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic [6:0]               in_qp,
  input  logic [8:0]               in_deadzone,
  input  logic [2:0]               in_log2w,
  input  logic [2:0]               in_log2h,
  input  logic                     in_parity_enable,
  input  logic                     in_parity_odd,
  output logic                     out_valid,
  output logic [LANE_COUNT*16-1:0] out_data,
  output logic [3:0]               out_count,
  output logic                     out_first,
  output logic                     out_last,
  output logic                     adjust_valid,
  output logic                     adjust
);

  // Quantization scales by QP, from the slice arithmetic description, section Quantization. The
  // AVS3 video standard (Information technology - Intelligent media coding - Part 2: Video) leaves
  // the quantizer to the encoder. The table is padded with zeros to every 7-bit QP, so that no read
  // is undefined. QP above 79 never reaches the quantizer, because its descriptor is rejected.
  localparam logic [13:0] QUANT_SCALE [128] = '{
    16302, 15024, 13777, 12634, 11626, 10624,  9742,  8958,
     8192,  7512,  6889,  6305,  5793,  5303,  4878,  4467,
     4091,  3756,  3444,  3161,  2894,  2654,  2435,  2235,
     2048,  1878,  1722,  1579,  1449,  1329,  1218,  1117,
     1024,   939,   861,   790,   724,   664,   609,   558,
      512,   470,   430,   395,   362,   332,   304,   279,
      256,   235,   215,   197,   181,   166,   152,   140,
      128,   116,   108,    99,    91,    83,    76,    69,
       64,    59,    54,    49,    45,    41,    38,    35,
       32,    30,    27,    25,    23,    21,    19,    18,
        0,     0,     0,     0,     0,     0,     0,     0,
        0,     0,     0,     0,     0,     0,     0,     0,
        0,     0,     0,     0,     0,     0,     0,     0,
        0,     0,     0,     0,     0,     0,     0,     0,
        0,     0,     0,     0,     0,     0,     0,     0,
        0,     0,     0,     0,     0,     0,     0,     0
  };

  // Multipliers and steps of a group. Multiplier i takes value s * RATE + i in step s.
  localparam int RATE = (LANE_COUNT + 3) / 4;
  localparam int STEPS = (LANE_COUNT + RATE - 1) / RATE;

  logic                 capture_clk;
  logic                 queue_clk;
  logic                 shifting;
  logic                 multiply_clk;
  logic                 side_clk;
  logic [STEPS+2:1]     valid_delay;
  logic                 odd_area;
  logic [2:0]           size_log2;
  logic [13:0]          scale;
  logic [21:0]          multiplier;
  logic [3:0]           shift_code;
  logic [23:0]          offset;
  logic [15:0]          coefficient_q [STEPS*RATE];
  logic [3:0]           count_q;
  logic [21:0]          multiplier_q;
  logic [23:0]          offset_q;
  logic [3:0]           shift_code_q;
  logic                 first_q;
  logic                 last_q;
  logic                 parity_enable_q;
  logic                 parity_odd_q;
  logic [15:0]          selected [RATE];
  logic [RATE-1:0]      active;
  logic [14:0]          ones [RATE];
  logic [25:0]          product_low [RATE];
  logic [25:0]          product_high [RATE];
  logic [24:0]          addend [RATE];
  logic [25:0]          product_low_q [RATE];
  logic [25:0]          product_high_q [RATE];
  logic [24:0]          addend_q [RATE];
  logic [RATE-1:0]      negative_q;
  logic [RATE-1:0]      active_q;
  logic [3:0]           level_shift_q;
  logic                 clear_q;
  logic [37:0]          magnitude_sum [RATE];
  logic [37:0]          level_magnitude [RATE];
  logic signed [15:0]   level [RATE];
  logic [RATE-1:0]      nonzero;
  logic                 parity;
  logic                 side_parity_enable;
  logic                 side_parity_odd;

  // Valid pipeline, one bit for each cycle since the group arrived
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[STEPS+1:1], in_valid};
    end
  end

  // Stage clock gates
  tqr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  tqr_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      ((|valid_delay[STEPS:1]) | ~rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  // Block constants: multiplier M, shift S - 14 and dead-zone offset D << (S - 9)
  assign odd_area = in_log2w[0] ^ in_log2h[0];
  assign size_log2 = 3'((4'(in_log2w) + 4'(in_log2h)) >> 1);
  assign scale = QUANT_SCALE[in_qp];
  assign multiplier = odd_area ? 22'(scale) * 22'd181 : 22'(scale);
  assign shift_code = odd_area ? 4'd12 - 4'(size_log2) : 4'd5 - 4'(size_log2);
  assign offset = 24'(in_deadzone) << (shift_code + 4'd5);

  // Hold each value as its sign and one's complement magnitude, and move the next step's values to the front of
  // the queue after each step, so that the multipliers read registers directly. Groups come at least 4 cycles
  // apart, so a shift never meets a capture. The queue loads zeros in reset, so that the multiply stage, which
  // also loads in reset, holds zero products after it.
  assign shifting = |valid_delay[STEPS-1:1];

  tqr_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (in_valid | shifting | ~rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  for (genvar position = 0; position < STEPS * RATE; position++) begin : g_queue
    logic [15:0] incoming;
    logic [15:0] value_q;

    if (position < LANE_COUNT) begin : g_value
      assign incoming = rst_n_sync ? {in_data[16*position+15],
                                      in_data[16*position+:15] ^ {15{in_data[16*position+15]}}} : 16'd0;
    end else begin : g_empty
      assign incoming = 16'd0;
    end

    if (position < (STEPS - 1) * RATE) begin : g_shifted
      always_ff @(posedge queue_clk) begin
        value_q <= shifting ? coefficient_q[position+RATE] : incoming;
      end
    end else begin : g_last
      always_ff @(posedge capture_clk) begin
        value_q <= incoming;
      end
    end

    assign coefficient_q[position] = value_q;
  end

  // Capture the group
  always_ff @(posedge capture_clk) begin
    count_q <= in_count;
    multiplier_q <= multiplier;
    offset_q <= offset;
    shift_code_q <= shift_code;
    first_q <= in_first;
    last_q <= in_last;
    parity_enable_q <= in_parity_enable;
    parity_odd_q <= in_parity_odd;
  end

  // Count the values of this step. A value beyond the group's count is no level.
  for (genvar index = 0; index < RATE; index++) begin : g_select
    logic [STEPS-1:0] counted;

    for (genvar step = 0; step < STEPS; step++) begin : g_step
      if (step * RATE + index < LANE_COUNT) begin : g_used
        assign counted[step] = valid_delay[step+1] && count_q > 4'(step * RATE + index);
      end else begin : g_unused
        assign counted[step] = 1'b0;
      end
    end

    assign selected[index] = coefficient_q[index];
    assign active[index] = |counted;
  end

  // Multiply the magnitudes in two halves of the multiplier. A negative value enters as its
  // one's complement, and the missing 1 * M joins the dead-zone offset.
  always_comb begin
    for (int index = 0; index < RATE; index++) begin
      ones[index] = selected[index][14:0];
      product_low[index] = ones[index] * multiplier_q[10:0];
      product_high[index] = ones[index] * multiplier_q[21:11];
      addend[index] = 25'(offset_q) + (selected[index][15] ? 25'(multiplier_q) : 25'd0);
    end
  end

  always_ff @(posedge multiply_clk) begin
    product_low_q <= product_low;
    product_high_q <= product_high;
    addend_q <= addend;
    for (int index = 0; index < RATE; index++) begin
      negative_q[index] <= selected[index][15];
    end
    active_q <= active;
    level_shift_q <= shift_code_q;
    clear_q <= valid_delay[1] & first_q;
  end

  // Sum, shift and restore the sign. Every level fits in 16 bits, so no clip is needed.
  always_comb begin
    for (int index = 0; index < RATE; index++) begin
      magnitude_sum[index] = 38'(product_low_q[index])
                             + (38'(product_high_q[index]) << 11)
                             + 38'(addend_q[index]);
      level_magnitude[index] = magnitude_sum[index] >> (6'd14 + 6'(level_shift_q));
      nonzero[index] = level_magnitude[index] != '0;
      level[index] = negative_q[index] ? -16'(level_magnitude[index]) : 16'(level_magnitude[index]);
    end
  end

  // Write each step's levels into their lanes of the output
  for (genvar step = 0; step < STEPS; step++) begin : g_level
    logic level_clk;

    tqr_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_delay[step+2] | ~rst_n_sync),
      .test_enable (scan_en),
      .gated_clk   (level_clk)
    );

    for (genvar index = 0; index < RATE; index++) begin : g_lane
      if (step * RATE + index < LANE_COUNT) begin : g_used
        logic [15:0] level_q;

        always_ff @(posedge level_clk) begin
          level_q <= level[index];
        end

        assign out_data[16*(step*RATE+index)+:16] = level_q;
      end
    end
  end

  // Nonzero parity of the block, cleared by its first group
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      parity <= 1'b0;
    end else if (|valid_delay[STEPS+1:2]) begin
      parity <= (parity & ~clear_q) ^ (^(nonzero & active_q));
    end
  end

  // Load the group's flags in its third cycle. The next group can replace the captured
  // copy a cycle later, and these must hold until the block's adjustment has left.
  tqr_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (valid_delay[3] | ~rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    out_count <= count_q;
    out_first <= first_q;
    out_last <= last_q;
    side_parity_enable <= parity_enable_q;
    side_parity_odd <= parity_odd_q;
  end

  // Levels leave STEPS + 2 cycles after the group, the adjustment one cycle later
  assign out_valid = valid_delay[STEPS+2];

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      adjust_valid <= 1'b0;
      adjust <= 1'b0;
    end else begin
      adjust_valid <= out_valid & out_last;
      adjust <= out_valid & out_last & side_parity_enable & (parity ^ side_parity_odd);
    end
  end

  // Input contract
  always_ff @(posedge clk) begin
    if (rst_n_sync && in_valid) begin
      assert (in_qp <= 7'd79)
        else $error("QP out of range");
      assert (in_log2w >= 3'd2 && in_log2w <= 3'd5 && in_log2h >= 3'd2 && in_log2h <= 3'd5)
        else $error("region size out of range");
      assert (in_count != 4'd0 && in_count <= 4'(LANE_COUNT))
        else $error("group count out of range");
    end
    if (rst_n_sync && |valid_delay[STEPS+1:2]) begin
      for (int index = 0; index < RATE; index++) begin
        assert (level_magnitude[index] < 38'd32768)
          else $error("level beyond 16 bits");
      end
    end

    // Groups arrive at least 4 cycles apart, because the capture registers hold one group
    if (rst_n_sync && in_valid) begin
      assert (!$past(in_valid, 1) && !$past(in_valid, 2) && !$past(in_valid, 3))
        else $error("groups arrive less than 4 cycles apart");
    end
  end

endmodule
