// Two-flop synchronizer
module tqr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_n;

  // Instantiate kit flops, so that synthesis keeps every stage and the layout finds them by cell
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit

    // First stage stores the bit inverted, and the second stage turns it back
    DFFHQNx1_ASAP7_75t_L u_first (
      .CLK (clk),
      .D   (d[index]),
      .QN  (first_n[index])
    );

    DFFHQNx1_ASAP7_75t_L u_second (
      .CLK (clk),
      .D   (first_n[index]),
      .QN  (q[index])
    );

  end

endmodule
