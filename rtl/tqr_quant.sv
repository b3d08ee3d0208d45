// Quantizer
module tqr_quant #(
  parameter int TAG_WIDTH = 48
) (
  input  logic                 clk,
  input  logic                 rst_n_sync,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [127:0]         in_data,
  input  logic                 in_pair,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [6:0]           in_qp,
  input  logic [8:0]           in_deadzone,
  input  logic [2:0]           in_log2w,
  input  logic [2:0]           in_log2h,
  input  logic                 in_parity_enable,
  input  logic                 in_parity_odd,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 word_valid,
  output logic [63:0]          word_data,
  output logic                 word_half,
  output logic [TAG_WIDTH-1:0] word_tag,
  output logic                 adjust_valid,
  output logic                 adjust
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

  logic                 capture_clk;
  logic                 multiply_clk;
  logic                 even_clk;
  logic                 odd_clk;
  logic                 word_clk;
  logic [6:1]           valid_delay;
  logic                 odd_area;
  logic [2:0]           size_log2;
  logic [13:0]          scale;
  logic [21:0]          multiplier;
  logic [3:0]           shift_code;
  logic [23:0]          offset;
  logic [31:0]          coefficient_q [4];
  logic [21:0]          multiplier_q;
  logic [23:0]          offset_q;
  logic [3:0]           shift_code_q;
  logic                 first_q;
  logic                 last_q;
  logic                 parity_enable_q;
  logic                 parity_odd_q;
  logic [TAG_WIDTH-1:0] tag_q;
  logic [1:0]           pair;
  logic signed [15:0]   selected [2];
  logic [14:0]          ones [2];
  logic [25:0]          product_low [2];
  logic [25:0]          product_high [2];
  logic [24:0]          addend [2];
  logic [25:0]          product_low_q [2];
  logic [25:0]          product_high_q [2];
  logic [24:0]          addend_q [2];
  logic [1:0]           negative_q;
  logic [3:0]           level_shift_q;
  logic                 clear_q;
  logic [37:0]          magnitude_sum [2];
  logic [37:0]          level_magnitude [2];
  logic signed [15:0]   level [2];
  logic [1:0]           nonzero;
  logic signed [15:0]   level_even_q [2];
  logic signed [15:0]   level_odd_q [2];
  logic                 parity;
  logic                 word_last_q;
  logic                 word_parity_enable_q;
  logic                 word_parity_odd_q;

  // Valid pipeline, one bit for each cycle since the group arrived
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[5:1], in_valid};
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
    .enable      ((|valid_delay[4:1]) | ~rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  tqr_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (valid_delay[2] | valid_delay[4] | ~rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  tqr_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (valid_delay[3] | valid_delay[5] | ~rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  tqr_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (valid_delay[3] | ~rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // Block constants: multiplier M, shift S - 14 and dead-zone offset D << (S - 9)
  assign odd_area = in_log2w[0] ^ in_log2h[0];
  assign size_log2 = 3'((4'(in_log2w) + 4'(in_log2h)) >> 1);
  assign scale = QUANT_SCALE[in_qp];
  assign multiplier = odd_area ? 22'(scale) * 22'd181 : 22'(scale);
  assign shift_code = odd_area ? 4'd12 - 4'(size_log2) : 4'd5 - 4'(size_log2);
  assign offset = 24'(in_deadzone) << (shift_code + 4'd5);

  // Capture the group as four pairs of lanes
  always_ff @(posedge capture_clk) begin
    for (int pair_index = 0; pair_index < 4; pair_index++) begin
      coefficient_q[pair_index] <= in_data[32*pair_index+:32];
    end
    multiplier_q <= multiplier;
    offset_q <= offset;
    shift_code_q <= shift_code;
    first_q <= in_first;
    last_q <= in_last;
    parity_enable_q <= in_parity_enable;
    parity_odd_q <= in_parity_odd;
    tag_q <= in_tag;
  end

  // Select the pair of this cycle, lanes 0 and 1 first
  assign pair = {valid_delay[3] | valid_delay[4], valid_delay[2] | valid_delay[4]};

  // Multiply the magnitudes in two halves of the multiplier. A negative value enters as its
  // one's complement, and the missing 1 * M joins the dead-zone offset.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      selected[slot] = coefficient_q[pair][16*slot+:16];
      ones[slot] = selected[slot][14:0] ^ {15{selected[slot][15]}};
      product_low[slot] = ones[slot] * multiplier_q[10:0];
      product_high[slot] = ones[slot] * multiplier_q[21:11];
      addend[slot] = 25'(offset_q) + (selected[slot][15] ? 25'(multiplier_q) : 25'd0);
    end
  end

  always_ff @(posedge multiply_clk) begin
    product_low_q <= product_low;
    product_high_q <= product_high;
    addend_q <= addend;
    negative_q <= {selected[1][15], selected[0][15]};
    level_shift_q <= shift_code_q;
    clear_q <= valid_delay[1] & first_q;
  end

  // Sum, shift and restore the sign. Every level fits in 16 bits, so no clip is needed.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      magnitude_sum[slot] = 38'(product_low_q[slot])
                            + (38'(product_high_q[slot]) << 11)
                            + 38'(addend_q[slot]);
      level_magnitude[slot] = magnitude_sum[slot] >> (6'd14 + 6'(level_shift_q));
      nonzero[slot] = level_magnitude[slot] != '0;
      level[slot] = negative_q[slot] ? -16'(level_magnitude[slot]) : 16'(level_magnitude[slot]);
    end
  end

  always_ff @(posedge even_clk) begin
    level_even_q <= level;
  end

  always_ff @(posedge odd_clk) begin
    level_odd_q <= level;
  end

  // Nonzero parity of the block, cleared by its first group
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      parity <= 1'b0;
    end else if (|valid_delay[5:2]) begin
      parity <= (parity & ~clear_q) ^ nonzero[0] ^ nonzero[1];
    end
  end

  // Hold the group's tag and block flags while its two words leave
  always_ff @(posedge word_clk) begin
    word_tag <= tag_q;
    word_last_q <= last_q;
    word_parity_enable_q <= parity_enable_q;
    word_parity_odd_q <= parity_odd_q;
  end

  assign word_data = {level_odd_q[1], level_odd_q[0], level_even_q[1], level_even_q[0]};

  // Words leave 4 and 6 cycles after the group, the adjustment one cycle after the last word
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      word_valid <= 1'b0;
      word_half <= 1'b0;
      adjust_valid <= 1'b0;
      adjust <= 1'b0;
    end else begin
      word_valid <= valid_delay[3] | valid_delay[5];
      word_half <= valid_delay[5];
      adjust_valid <= valid_delay[6] & word_last_q;
      adjust <= valid_delay[6] & word_last_q & word_parity_enable_q & (parity ^ word_parity_odd_q);
    end
  end

  // Input contract
  always_ff @(posedge clk) begin
    if (rst_n_sync && in_valid) begin
      assert (in_qp <= 7'd79)
        else $error("QP out of range");
      assert (in_log2w >= 3'd2 && in_log2w <= 3'd5 && in_log2h >= 3'd2 && in_log2h <= 3'd5)
        else $error("region size out of range");
      assert (in_pair == (in_log2h == 3'd2))
        else $error("pair mode must be used exactly for 4-point columns");
    end
    if (rst_n_sync && |valid_delay[5:2]) begin
      assert (level_magnitude[0] < 38'd32768 && level_magnitude[1] < 38'd32768)
        else $error("level beyond 16 bits");
    end

    // Groups arrive at least 4 cycles apart, because the capture registers hold one group
    if (rst_n_sync && in_valid) begin
      assert (!$past(in_valid, 1) && !$past(in_valid, 2) && !$past(in_valid, 3))
        else $error("groups arrive less than 4 cycles apart");
    end
  end

endmodule
