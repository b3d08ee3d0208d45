// Transform engine
module tqr_engine #(
  parameter bit INVERSE = 1'b0,
  parameter int TAG_WIDTH = 48,
  parameter int LANE_COUNT = tqr_pkg::LANES,
  parameter int SLOT_COUNT = tqr_pkg::slot_count(LANE_COUNT)
) (
  input  logic                     clk,
  input  logic                     rst_n_sync,
  input  logic                     scan_en,
  input  logic                     op_valid,
  input  logic [SLOT_COUNT*16-1:0] op_data,
  input  logic [4:0]               op_index,
  input  logic [4:0]               op_offset,
  input  logic [1:0]               op_kernel,
  input  logic [2:0]               op_log2n,
  input  logic                     op_first,
  input  logic                     op_last,
  input  logic [4:0]               op_shift,
  input  logic [TAG_WIDTH-1:0]     op_tag,
  output logic                     res_valid,
  output logic [LANE_COUNT*16-1:0] res_data,
  output logic [TAG_WIDTH-1:0]     res_tag
);

  // A group sums at most 32 products of a 16-bit operand and a kernel entry within -45..45, so
  // the sum and the largest rounding offset stay below 2^26 in magnitude.
  localparam int ACCUMULATOR_WIDTH = 27;

  // A group's offset is a multiple of the largest power of two that divides the lane count
  localparam int OFFSET_STEP = LANE_COUNT & -LANE_COUNT;
  localparam int STEP_BITS = $clog2(OFFSET_STEP);

  // Return the number of slots that a lane can reach, over every length and legal offset
  function automatic int slot_reach(input int lane);
    int most;
    int last_offset;
    most = 0;
    for (int log2n = 2; log2n <= 5; log2n++) begin
      last_offset = ((1 << log2n) > OFFSET_STEP) ? (1 << log2n) - OFFSET_STEP : 0;
      if (((lane + last_offset) >> log2n) > most) begin
        most = (lane + last_offset) >> log2n;
      end
    end
    return most + 1;
  endfunction

  logic        rom_clk;
  logic        product_clk;
  logic        accumulate_clk;
  logic        result_clk;
  logic        tag_clk;
  logic        rom_valid;
  logic        product_valid;
  logic        accumulate_valid;
  logic        rom_first;
  logic        rom_last;
  logic [4:0]  rom_shift;
  logic        product_last;
  logic [4:0]  product_shift;
  logic        accumulate_last;
  logic [4:0]  accumulate_shift;
  logic [14:0] product_rounding;

  // The offset rule and the kernel tables cover these lane counts
  if (LANE_COUNT < 6 || LANE_COUNT > 10) begin : g_lanes_check
    $fatal(1, "tqr_engine supports 6 to 10 lanes");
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

  // Group flags
  always_ff @(posedge rom_clk) begin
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

  // Lanes
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    localparam int REACH = slot_reach(lane);

    if (REACH > SLOT_COUNT) begin : g_slot_check
      $fatal(1, "a lane reaches more slots than the engine carries");
    end

    tqr_mac_lane #(
      .LANE              (lane),
      .INVERSE           (INVERSE),
      .STEP_BITS         (STEP_BITS),
      .SLOT_REACH        (REACH),
      .ACCUMULATOR_WIDTH (ACCUMULATOR_WIDTH)
    ) u_lane (
      .clk            (clk),
      .rst_n_sync     (rst_n_sync),
      .scan_en        (scan_en),
      .rom_clk        (rom_clk),
      .product_clk    (product_clk),
      .accumulate_clk (accumulate_clk),
      .result_clk     (result_clk),
      .op_valid       (op_valid),
      .rom_valid      (rom_valid),
      .product_valid  (product_valid),
      .op_offset_high (op_offset[4:STEP_BITS]),
      .op_data        (op_data[REACH*16-1:0]),
      .op_kernel      (op_kernel),
      .op_log2n       (op_log2n),
      .op_index       (op_index),
      .rom_first      (rom_first),
      .rounding       (ACCUMULATOR_WIDTH'(product_rounding)),
      .shift          (accumulate_shift),
      .result         (res_data[16*lane+:16])
    );
  end

  // Operand contract
  logic [4:0] group_offset;
  logic [1:0] group_kernel;
  logic [2:0] group_log2n;

  always_ff @(posedge clk) begin
    if (op_valid && op_first) begin
      group_offset <= op_offset;
      group_kernel <= op_kernel;
      group_log2n <= op_log2n;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n_sync && op_valid) begin
      assert (op_kernel != 2'd3)
        else $error("kernel code 3 is not defined");
      assert (op_log2n >= 3'd2 && op_log2n <= 3'd5)
        else $error("transform length out of range");
      assert (op_kernel == tqr_pkg::KERNEL_DCT2 || op_log2n <= 3'd4)
        else $error("DST-VII and DCT-VIII are held up to 16 points");
      assert ((op_offset >> op_log2n) == 5'd0)
        else $error("offset beyond the transform length");
      assert ((op_offset & 5'(OFFSET_STEP - 1)) == 5'd0)
        else $error("offset not a multiple of the lane step");
      assert (((6'(op_offset) + 6'(LANE_COUNT - 1)) >> op_log2n) < 6'(SLOT_COUNT))
        else $error("a lane's slot beyond the operands of a cycle");
      assert (op_shift >= 5'd1 && op_shift <= 5'd15)
        else $error("rounding shift out of range");
      assert ((op_index >> op_log2n) == 5'd0)
        else $error("operand index beyond the transform length");
      assert (op_first == (op_index == 5'd0))
        else $error("first flag not on operand 0");
      assert (op_last == (op_index == 5'((6'd1 << op_log2n) - 6'd1)))
        else $error("last flag not on operand N-1");
    end

    // The lanes read the offset and the kernel controls in every cycle, so they hold through a group
    if (rst_n_sync && op_valid && !op_first) begin
      assert (op_offset == group_offset && op_kernel == group_kernel && op_log2n == group_log2n)
        else $error("offset or kernel changed within a group");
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
