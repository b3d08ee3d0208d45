// Transform engine
module tqr_engine #(
  parameter bit INVERSE = 0,
  parameter int TAG_WIDTH = 48
) (
  input  logic                 clk,
  input  logic                 rst_n_sync,
  input  logic                 scan_en,
  input  logic                 op_valid,
  input  logic signed [15:0]   op_data0,
  input  logic signed [15:0]   op_data1,
  input  logic [4:0]           op_index,
  input  logic [1:0]           op_kernel,
  input  logic [2:0]           op_log2n,
  input  logic                 op_pair,
  input  logic [1:0]           op_group,
  input  logic                 op_first,
  input  logic                 op_last,
  input  logic [4:0]           op_shift,
  input  logic [TAG_WIDTH-1:0] op_tag,
  output logic                 res_valid,
  output logic [127:0]         res_data,
  output logic [TAG_WIDTH-1:0] res_tag
);

  // A group sums at most 32 products of a 16-bit operand and a kernel entry within -45..45, so
  // the sum and the largest rounding offset stay below 2^26 in magnitude.
  localparam int ACCUMULATOR_WIDTH = 27;

  logic                                rom_clk;
  logic                                product_clk;
  logic                                accumulate_clk;
  logic                                result_clk;
  logic                                tag_clk;
  logic                                rom_valid;
  logic                                product_valid;
  logic                                accumulate_valid;
  logic signed [15:0]                  operand_low;
  logic signed [15:0]                  operand_high;
  logic                                rom_first;
  logic                                rom_last;
  logic [4:0]                          rom_shift;
  logic                                product_last;
  logic [4:0]                          product_shift;
  logic                                accumulate_last;
  logic [4:0]                          accumulate_shift;
  logic [14:0]                         product_rounding;

  // Pair mode and the group mapping are built for eight lanes
  if (tqr_pkg::LANES != 8) begin : g_lanes_check
    $fatal(1, "tqr_engine needs tqr_pkg::LANES = 8");
  end

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      rom_valid <= 1'b0;
      product_valid <= 1'b0;
      accumulate_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      rom_valid <= op_valid;
      product_valid <= rom_valid;
      accumulate_valid <= product_valid;
      res_valid <= accumulate_valid & accumulate_last;
    end
  end

  // Stage clock gates
  tqr_clock_gate u_rom_gate (
    .clk         (clk),
    .enable      (op_valid | ~rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (rom_clk)
  );

  tqr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (rom_valid | ~rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  tqr_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (product_valid | ~rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  tqr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((accumulate_valid & accumulate_last) | ~rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  tqr_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      ((op_valid & op_last) | ~rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  // Operands and group flags
  always_ff @(posedge rom_clk) begin
    operand_low <= op_data0;
    operand_high <= op_pair ? op_data1 : op_data0;
    rom_first <= op_first;
    rom_last <= op_last;
    rom_shift <= op_shift;
  end

  // Decode the rounding offset of the group a stage ahead of the accumulator
  always_ff @(posedge product_clk) begin
    product_last <= rom_last;
    product_shift <= rom_shift;
    product_rounding <= 15'd1 << (rom_shift - 5'd1);
  end

  always_ff @(posedge accumulate_clk) begin
    accumulate_last <= product_last;
    accumulate_shift <= product_shift;
  end

  // Tag of the last operand, held until the group's result leaves
  always_ff @(posedge tag_clk) begin
    res_tag <= op_tag;
  end

  // Lanes, the upper half taking the second operand in pair mode
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    tqr_mac_lane #(
      .LANE              (lane),
      .INVERSE           (INVERSE),
      .ACCUMULATOR_WIDTH (ACCUMULATOR_WIDTH)
    ) u_lane (
      .rom_clk        (rom_clk),
      .product_clk    (product_clk),
      .accumulate_clk (accumulate_clk),
      .result_clk     (result_clk),
      .kernel         (op_kernel),
      .log2n          (op_log2n),
      .group          (op_group),
      .index          (op_index),
      .operand        (lane < 4 ? operand_low : operand_high),
      .first          (rom_first),
      .rounding       (ACCUMULATOR_WIDTH'(product_rounding)),
      .shift          (accumulate_shift),
      .result         (res_data[16*lane+:16])
    );
  end

  // Operand contract
  always_ff @(posedge clk) begin
    if (rst_n_sync && op_valid) begin
      assert (op_kernel != 2'd3)
        else $error("kernel code 3 is not defined");
      assert (op_log2n >= 3'd2 && op_log2n <= 3'd5)
        else $error("transform length out of range");
      assert (op_kernel == tqr_pkg::KERNEL_DCT2 || op_log2n <= 3'd4)
        else $error("DST-VII and DCT-VIII are held up to 16 points");
      assert (op_pair == (op_log2n == 3'd2))
        else $error("pair mode must be used exactly for 4 points");
      assert (op_pair || ({op_group, 3'b000} >> op_log2n) == 5'd0)
        else $error("group beyond the transform length");
      assert (op_shift >= 5'd1 && op_shift <= 5'd15)
        else $error("rounding shift out of range");
      assert ((op_index >> op_log2n) == 5'd0)
        else $error("operand index beyond the transform length");
    end

    // Groups end at least 4 cycles apart, because the tag and result registers hold one group
    if (rst_n_sync && op_valid && op_last) begin
      assert (!$past(op_valid && op_last, 1)
              && !$past(op_valid && op_last, 2)
              && !$past(op_valid && op_last, 3))
        else $error("groups end less than 4 cycles apart");
    end
  end

endmodule
