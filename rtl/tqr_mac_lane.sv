// Transform MAC lane
module tqr_mac_lane #(
  parameter int LANE = 0,
  parameter bit INVERSE = 0,
  parameter int ACCUMULATOR_WIDTH = 27
) (
  input  logic                                rom_clk,
  input  logic                                product_clk,
  input  logic                                accumulate_clk,
  input  logic                                result_clk,
  input  logic [1:0]                          kernel,
  input  logic [2:0]                          log2n,
  input  logic [1:0]                          group,
  input  logic [4:0]                          index,
  input  logic signed [15:0]                  operand,
  input  logic                                first,
  input  logic signed [ACCUMULATOR_WIDTH-1:0] rounding,
  input  logic [4:0]                          shift,
  output logic signed [15:0]                  result
);

  logic signed [6:0]                   coefficient;
  logic signed [6:0]                   coefficient_q;
  logic signed [22:0]                  product_q;
  logic                                load_q;
  logic signed [ACCUMULATOR_WIDTH-1:0] addend;
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_q;
  logic signed [ACCUMULATOR_WIDTH-1:0] shifted;
  logic signed [15:0]                  saturated;

  // Kernel lookup
  tqr_kernel_rom #(
    .LANE    (LANE),
    .INVERSE (INVERSE)
  ) u_rom (
    .kernel      (kernel),
    .log2n       (log2n),
    .group       (group),
    .index       (index),
    .coefficient (coefficient)
  );

  always_ff @(posedge rom_clk) begin
    coefficient_q <= coefficient;
  end

  // Multiply, keeping a copy of the group's first flag in each lane for the wide load select
  always_ff @(posedge product_clk) begin
    product_q <= operand * coefficient_q;
    load_q <= first;
  end

  // Accumulate, starting from the rounding offset on the first operand of a group
  assign addend = load_q ? rounding : accumulator_q;

  always_ff @(posedge accumulate_clk) begin
    accumulator_q <= addend + ACCUMULATOR_WIDTH'(product_q);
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
