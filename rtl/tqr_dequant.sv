// Dequantizer
module tqr_dequant #(
  parameter int SIDE_WIDTH = 64,
  parameter int SLOT_COUNT = tqr_pkg::SLOTS
) (
  input  logic                        clk,
  input  logic                        rst_n_sync,
  input  logic                        scan_en,
  input  logic                        in_valid,
  input  logic [SLOT_COUNT*16-1:0]    in_level,
  input  logic                        in_bypass,
  input  logic [6:0]                  in_qp,
  input  logic [2:0]                  in_log2w,
  input  logic [2:0]                  in_log2h,
  input  logic [SIDE_WIDTH-1:0]       in_side,
  output logic                        out_valid,
  output logic [SLOT_COUNT*16-1:0]    out_data,
  output logic [SIDE_WIDTH-1:0]       out_side
);

  // Dequantization scales and shifts by QP, from the scaling process of the AVS3 video standard
  // (Information technology - Intelligent media coding - Part 2: Video). Every 7-bit QP has an entry,
  // so that no read is undefined, although only legal units with QP up to 79 are dequantized. The
  // scales of QP 80 to 127 repeat those 64 lower, as QP 64 to 79 do, to keep the table small.
  localparam logic [15:0] DEQUANT_SCALE [128] = '{
    32768, 36061, 38968, 42495, 46341, 50535, 55437, 60424,
    32932, 35734, 38968, 42495, 46177, 50535, 55109, 59933,
    65535, 35734, 38968, 42577, 46341, 50617, 55027, 60097,
    32809, 35734, 38968, 42454, 46382, 50576, 55109, 60056,
    65535, 35734, 38968, 42495, 46320, 50515, 55109, 60076,
    65535, 35744, 38968, 42495, 46341, 50535, 55099, 60087,
    65535, 35734, 38973, 42500, 46341, 50535, 55109, 60097,
    32771, 35734, 38965, 42497, 46341, 50535, 55109, 60099,
    32768, 36061, 38968, 42495, 46341, 50535, 55437, 60424,
    32932, 35734, 38968, 42495, 46177, 50535, 55109, 59933,
    65535, 35734, 38968, 42577, 46341, 50617, 55027, 60097,
    32809, 35734, 38968, 42454, 46382, 50576, 55109, 60056,
    65535, 35734, 38968, 42495, 46320, 50515, 55109, 60076,
    65535, 35744, 38968, 42495, 46341, 50535, 55099, 60087,
    65535, 35734, 38973, 42500, 46341, 50535, 55109, 60097,
    32771, 35734, 38965, 42497, 46341, 50535, 55109, 60099
  };

  localparam logic [3:0] DEQUANT_SHIFT [128] = '{
    14, 14, 14, 14, 14, 14, 14, 14,
    13, 13, 13, 13, 13, 13, 13, 13,
    13, 12, 12, 12, 12, 12, 12, 12,
    11, 11, 11, 11, 11, 11, 11, 11,
    11, 10, 10, 10, 10, 10, 10, 10,
    10,  9,  9,  9,  9,  9,  9,  9,
     9,  8,  8,  8,  8,  8,  8,  8,
     7,  7,  7,  7,  7,  7,  7,  7,
     6,  6,  6,  6,  6,  6,  6,  6,
     5,  5,  5,  5,  5,  5,  5,  5,
     0,  0,  0,  0,  0,  0,  0,  0,
     0,  0,  0,  0,  0,  0,  0,  0,
     0,  0,  0,  0,  0,  0,  0,  0,
     0,  0,  0,  0,  0,  0,  0,  0,
     0,  0,  0,  0,  0,  0,  0,  0,
     0,  0,  0,  0,  0,  0,  0,  0
  };

  // Clip limits after the 181/256 scaling
  localparam logic signed [15:0] SCALED_MAX = 16'sd23167;
  localparam logic signed [15:0] SCALED_MIN = -16'sd23168;

  logic                  product_clk;
  logic                  output_clk;
  logic                  product_valid;
  logic [2:0]            size_log2;
  logic [15:0]           scale;
  logic [3:0]            shift;
  logic [14:0]           rounding;
  logic signed [23:0]    product_low [SLOT_COUNT];
  logic signed [23:0]    product_high [SLOT_COUNT];
  logic signed [23:0]    product_low_q [SLOT_COUNT];
  logic signed [23:0]    product_high_q [SLOT_COUNT];
  logic signed [15:0]    level [SLOT_COUNT];
  logic [3:0]            shift_q;
  logic [14:0]           rounding_q;
  logic                  odd_area_q;
  logic [SIDE_WIDTH-1:0] side_q;
  logic signed [31:0]    scaled [SLOT_COUNT];
  logic [SLOT_COUNT-1:0] overflow;
  logic signed [24:0]    corrected [SLOT_COUNT];
  logic signed [15:0]    result [SLOT_COUNT];

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      out_valid <= product_valid;
    end
  end

  // Stage clock gates
  tqr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  tqr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (product_valid | ~rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Scale, shift T = DEQUANT_SHIFT + L - 4 and its rounding offset. A bypassed operand takes
  // scale 1 and shift 0, so it leaves unchanged with the same latency.
  assign size_log2 = 3'((4'(in_log2w) + 4'(in_log2h)) >> 1);
  assign scale = in_bypass ? 16'd1 : DEQUANT_SCALE[in_qp];
  assign shift = in_bypass ? 4'd0 : DEQUANT_SHIFT[in_qp] + 4'(size_log2) - 4'd4;
  assign rounding = (shift == 4'd0) ? 15'd0 : 15'd1 << (shift - 4'd1);

  // Multiply by the two bytes of the scale, so that the final sum falls into the second stage
  always_comb begin
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      level[slot] = in_level[16*slot+:16];
      product_low[slot] = level[slot] * $signed({1'b0, scale[7:0]});
      product_high[slot] = level[slot] * $signed({1'b0, scale[15:8]});
    end
  end

  always_ff @(posedge product_clk) begin
    product_low_q <= product_low;
    product_high_q <= product_high;
    shift_q <= shift;
    rounding_q <= rounding;
    odd_area_q <= ~in_bypass & (in_log2w[0] ^ in_log2h[0]);
    side_q <= in_side;
  end

  // Sum, round and shift, then clip to 16 bits and apply 181/256 to an area that is an odd
  // power of two. The scaling runs beside the overflow test, and an overflow takes the scaled
  // clip limit instead.
  always_comb begin
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      scaled[slot] = ((32'(product_high_q[slot]) <<< 8)
                      + 32'(product_low_q[slot])
                      + $signed(32'(rounding_q))) >>> shift_q;
      overflow[slot] = scaled[slot][31:15] != '0 && scaled[slot][31:15] != '1;
      corrected[slot] = ($signed(scaled[slot][15:0]) * 25'sd181 + 25'sd128) >>> 8;
      if (overflow[slot] && odd_area_q) begin
        result[slot] = scaled[slot][31] ? SCALED_MIN : SCALED_MAX;
      end else if (overflow[slot]) begin
        result[slot] = scaled[slot][31] ? 16'sh8000 : 16'sh7fff;
      end else if (odd_area_q) begin
        result[slot] = corrected[slot][15:0];
      end else begin
        result[slot] = scaled[slot][15:0];
      end
    end
  end

  always_ff @(posedge output_clk) begin
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      out_data[16*slot+:16] <= result[slot];
    end
    out_side <= side_q;
  end

  // Input contract
  always_ff @(posedge clk) begin
    if (rst_n_sync && in_valid && !in_bypass) begin
      assert (in_qp <= 7'd79)
        else $error("QP out of range");
      assert (in_log2w >= 3'd2 && in_log2w <= 3'd5 && in_log2h >= 3'd2 && in_log2h <= 3'd5)
        else $error("region size out of range");
    end
  end

endmodule
