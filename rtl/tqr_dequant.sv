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
  input  logic [15:0]                 in_scale,
  input  logic [3:0]                  in_shift,
  input  logic                        in_odd_area,
  input  logic [SIDE_WIDTH-1:0]       in_side,
  output logic                        out_valid,
  output logic [SLOT_COUNT*16-1:0]    out_data,
  output logic [SIDE_WIDTH-1:0]       out_side
);

  // Clip limits after the 181/256 scaling
  localparam logic signed [15:0] SCALED_MAX = 16'sd23167;
  localparam logic signed [15:0] SCALED_MIN = -16'sd23168;

  logic                  product_clk;
  logic                  output_clk;
  logic                  product_valid;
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

  // Rounding offset of the shift
  assign rounding = (in_shift == 4'd0) ? 15'd0 : 15'd1 << (in_shift - 4'd1);

  // Multiply by the two bytes of the scale, so that the final sum falls into the second stage
  always_comb begin
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      level[slot] = in_level[16*slot+:16];
      product_low[slot] = level[slot] * $signed({1'b0, in_scale[7:0]});
      product_high[slot] = level[slot] * $signed({1'b0, in_scale[15:8]});
    end
  end

  always_ff @(posedge product_clk) begin
    product_low_q <= product_low;
    product_high_q <= product_high;
    shift_q <= in_shift;
    rounding_q <= rounding;
    odd_area_q <= in_odd_area;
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

endmodule
