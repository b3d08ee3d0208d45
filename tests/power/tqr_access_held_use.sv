// Use of held words
module tqr_access_held_use
  import tqr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n_sync,
  input  logic             start,
  input  logic             go,
  input  logic             operand,
  input  logic [1:0]       index_low,
  input  logic             read,
  input  logic             read_ahead,
  input  logic [1:0]       read_slot,
  input  logic [1:0]       slots,
  input  logic [SLOTS-1:0] fresh,
  input  logic             ahead_use,
  output longint           unused,
  output longint           windows
);

  // A word waits in a hold or read-ahead register until an operand takes it
  logic [SLOTS-1:0] hold_waiting;
  logic             ahead_waiting;
  longint           left_unused;
  longint           window_count;

  // Count the words that the operands need, one for each slot and window of four operands
  always_ff @(posedge clk) begin
    if (rst_n_sync && go && operand && index_low == 2'd0) begin
      window_count <= window_count + longint'(slots);
    end
  end

  assign windows = window_count;

  always_ff @(posedge clk) begin
    logic [SLOTS-1:0] hold_next;
    logic             ahead_next;
    longint           lost;

    hold_next = hold_waiting;
    ahead_next = ahead_waiting;
    lost = 0;

    if (!rst_n_sync) begin
      hold_next = '0;
      ahead_next = 1'b0;
    end else if (start) begin
      lost = longint'($countones(hold_waiting)) + longint'(ahead_waiting);
      hold_next = '0;
      ahead_next = 1'b0;
    end else if (go) begin
      // Take the operands of this cycle before the read replaces a register
      if (operand) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slot < int'(slots) && !fresh[slot]) begin
            if (slot == 0 && ahead_use) begin
              ahead_next = 1'b0;
              hold_next[0] = 1'b0;
            end else begin
              hold_next[slot] = 1'b0;
            end
          end
        end
      end

      // Load the word read now
      if (read) begin
        if (read_ahead) begin
          lost += longint'(ahead_next);
          ahead_next = 1'b1;
        end else begin
          lost += longint'(hold_next[read_slot]);
          hold_next[read_slot] = !(operand && fresh[read_slot]);
        end
      end
    end

    hold_waiting <= hold_next;
    ahead_waiting <= ahead_next;
    left_unused <= left_unused + lost;
  end

  assign unused = left_unused + longint'($countones(hold_waiting)) + longint'(ahead_waiting);

endmodule
