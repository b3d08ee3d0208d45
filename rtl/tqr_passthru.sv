// Reference-sample pass-through
module tqr_passthru (
  input  logic         clk,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic [255:0] out_data,
  output logic         out_valid,
  input  logic         test_enable
);

  logic         first_valid;
  logic [255:0] first_data;
  logic         first_clk;
  logic         second_clk;

  // Gate each data stage by the valid entering it, and clock both valids every cycle
  tqr_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  tqr_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  // First stage
  always_ff @(posedge clk) begin
    first_valid <= in_valid;
  end

  always_ff @(posedge first_clk) begin
    first_data <= in_data;
  end

  // Second stage
  always_ff @(posedge clk) begin
    out_valid <= first_valid;
  end

  always_ff @(posedge second_clk) begin
    out_data <= first_data;
  end

endmodule
