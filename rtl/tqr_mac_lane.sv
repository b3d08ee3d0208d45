// Transform MAC lane
module tqr_mac_lane #(
  parameter int LANE = 0,
  parameter bit INVERSE = 0,
  parameter int STEP_BITS = 3,
  parameter int SLOT_REACH = 1,
  parameter int ACCUMULATOR_WIDTH = 27
) (
  input  logic                                clk,
  input  logic                                rst_n_sync,
  input  logic                                scan_en,
  input  logic                                rom_clk,
  input  logic                                product_clk,
  input  logic                                accumulate_clk,
  input  logic                                result_clk,
  input  logic                                op_valid,
  input  logic                                rom_valid,
  input  logic                                product_valid,
  input  logic [4-STEP_BITS:0]                op_offset_high,
  input  logic [SLOT_REACH*16-1:0]            op_data,
  input  logic [1:0]                          op_kernel,
  input  logic [2:0]                          op_log2n,
  input  logic [4:0]                          op_index,
  input  logic                                rom_first,
  input  logic signed [ACCUMULATOR_WIDTH-1:0] rounding,
  input  logic [4:0]                          shift,
  output logic signed [15:0]                  result
);

  localparam int HIGH_BITS = 5 - STEP_BITS;
  localparam logic [HIGH_BITS-1:0] LANE_HIGH = HIGH_BITS'(LANE >> STEP_BITS);

  logic [HIGH_BITS-1:0]                output_high;
  logic signed [15:0]                  operand;
  logic signed [15:0]                  operand_q;
  logic signed [6:0]                   coefficient;
  logic signed [6:0]                   coefficient_q;
  logic signed [22:0]                  product_q;
  logic                                load_q;
  logic signed [ACCUMULATOR_WIDTH-1:0] addend;
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_q;
  logic signed [ACCUMULATOR_WIDTH-1:0] shifted;
  logic signed [15:0]                  saturated;

  // Work out the output from the offset, which holds through the group. Its low bits are zero, so
  // only the high bits are added, and the lookup sees the lane's own low bits as constants.
  assign output_high = op_offset_high + LANE_HIGH;

  // Select the slot's operand. A lane that only ever reaches slot 0 needs neither a slot
  // register nor a select.
  if (SLOT_REACH == 1) begin : g_one_slot
    assign operand = op_data;
  end else begin : g_slots
    localparam int SLOT_BITS = $clog2(SLOT_REACH);
    localparam logic [5:0] LANE_POSITION = 6'(LANE);

    logic [5:0]           position;
    logic [SLOT_BITS-1:0] slot;

    assign position = (6'(op_offset_high) << STEP_BITS) + LANE_POSITION;
    assign slot = SLOT_BITS'(position >> op_log2n);

    always_comb begin
      operand = op_data[15:0];
      for (int candidate = 1; candidate < SLOT_REACH; candidate++) begin
        if (slot == SLOT_BITS'(candidate)) begin
          operand = op_data[16*candidate+:16];
        end
      end
    end
  end

  // Kernel lookup
  tqr_kernel_rom #(
    .LANE      (LANE),
    .INVERSE   (INVERSE),
    .STEP_BITS (STEP_BITS)
  ) u_rom (
    .kernel      (op_kernel),
    .log2n       (op_log2n),
    .output_high (output_high),
    .index       (op_index),
    .coefficient (coefficient)
  );

  always_ff @(posedge rom_clk) begin
    coefficient_q <= coefficient;
  end

  // Multiply, keeping a copy of the group's first flag in each lane for the wide load select
  always_ff @(posedge product_clk) begin
    load_q <= rom_first;
  end

  // Accumulate, starting from the rounding offset on the first operand of a group
  assign addend = load_q ? rounding : accumulator_q;

  if (INVERSE) begin : g_zero_skip
    logic operand_zero_q;
    logic product_zero;
    logic product_zero_q;
    logic operand_clk;
    logic lane_product_clk;
    logic lane_accumulate_clk;

    // Check that each skipped load would have written the value held, a zero over a zero or a sum plus a
    // zero product. The check starts a cycle after reset, because a two-state simulation starts with the
    // synchronizer reading released for one edge, over registers that no reset has reached.
    property skipped_holds(logic enable, logic valid, logic same);
      @(posedge clk) disable iff (!rst_n_sync || scan_en) $past(rst_n_sync) && valid && !enable |-> same;
    endproperty

    // Most inverse operands are zero levels, so a zero is not clocked over a zero in any stage. Each
    // flag tells whether its register holds zero, and is cleared in reset so that the first value
    // after it is always taken.
    always_ff @(posedge rom_clk) begin
      if (!rst_n_sync) begin
        operand_zero_q <= 1'b0;
      end else begin
        operand_zero_q <= (operand == 16'sd0);
      end
    end

    tqr_clock_gate u_operand_gate (
      .clk         (clk),
      .enable      ((op_valid && !(operand == 16'sd0 && operand_zero_q)) || !rst_n_sync),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      operand_q <= operand;
    end

    operand_held : assert property (skipped_holds(u_operand_gate.enable, op_valid, operand === operand_q));

    // Skip a zero product over a zero product
    assign product_zero = operand_zero_q || (coefficient_q == 7'sd0);

    always_ff @(posedge product_clk) begin
      if (!rst_n_sync) begin
        product_zero_q <= 1'b0;
      end else begin
        product_zero_q <= product_zero;
      end
    end

    tqr_clock_gate u_product_gate (
      .clk         (clk),
      .enable      ((rom_valid && !(product_zero && product_zero_q)) || !rst_n_sync),
      .test_enable (scan_en),
      .gated_clk   (lane_product_clk)
    );

    always_ff @(posedge lane_product_clk) begin
      product_q <= operand_q * coefficient_q;
    end

    product_held : assert property (skipped_holds(u_product_gate.enable, rom_valid,
      operand_q * coefficient_q === product_q));

    // Leave the sum as it is on a zero product, except on a group's first operand
    tqr_clock_gate u_accumulate_gate (
      .clk         (clk),
      .enable      ((product_valid && (load_q || !product_zero_q)) || !rst_n_sync),
      .test_enable (scan_en),
      .gated_clk   (lane_accumulate_clk)
    );

    always_ff @(posedge lane_accumulate_clk) begin
      accumulator_q <= addend + ACCUMULATOR_WIDTH'(product_q);
    end

    accumulator_held : assert property (skipped_holds(u_accumulate_gate.enable, product_valid,
      addend + ACCUMULATOR_WIDTH'(product_q) === accumulator_q));

  end else begin : g_every_cycle

    always_ff @(posedge rom_clk) begin
      operand_q <= operand;
    end

    always_ff @(posedge product_clk) begin
      product_q <= operand_q * coefficient_q;
    end

    always_ff @(posedge accumulate_clk) begin
      accumulator_q <= addend + ACCUMULATOR_WIDTH'(product_q);
    end

  end

  // Shift and saturate to 16 bits
  assign shifted = accumulator_q >>> shift;

  always_comb begin
    if (shifted[ACCUMULATOR_WIDTH-1:15] == '0 || shifted[ACCUMULATOR_WIDTH-1:15] == '1) begin
      saturated = shifted[15:0];
    end else if (shifted[ACCUMULATOR_WIDTH-1]) begin
      saturated = 16'sh8000;
    end else begin
      saturated = 16'sh7fff;
    end
  end

  always_ff @(posedge result_clk) begin
    result <= saturated;
  end

endmodule
