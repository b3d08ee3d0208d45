// Sample beat write queue
module tqr_beat_queue #(
  parameter int DEPTH = 4,
  parameter int FIELD_WIDTH = 10
) (
  input  logic                     clk,
  input  logic                     rst_n_sync,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [6:0]               push_beat,
  input  logic [8*FIELD_WIDTH-1:0] push_fields,
  output logic                     word_valid,
  output logic [7:0]               word_address,
  output logic [4*FIELD_WIDTH-1:0] word_fields,
  input  logic                     word_ready,
  output logic                     beat_written
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int ENTRY_WIDTH = 7 + 8 * FIELD_WIDTH;

  logic [ENTRY_WIDTH-1:0]   entries [DEPTH];
  logic [ENTRY_WIDTH-1:0]   head;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic                     second_word;
  logic                     word_taken;

  // Entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                   entry_clk;
    logic                   entry_enable;
    logic [ENTRY_WIDTH-1:0] entry_data;

    // Clock an entry only when it is written
    assign entry_enable = (push && write_pointer == POINTER_WIDTH'(entry)) || !rst_n_sync;

    tqr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {push_beat, push_fields};
    end

    assign entries[entry] = entry_data;
  end

  // Select the head with a bounded loop, so no read passes the last entry of a queue that is not 2^n deep
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_WIDTH'(entry)) begin
        head = entries[entry];
      end
    end
  end

  // Head word
  assign word_valid = count != '0;
  assign word_address = {head[ENTRY_WIDTH-1 -: 7], second_word};
  assign word_fields = second_word ? head[8*FIELD_WIDTH-1 : 4*FIELD_WIDTH] : head[4*FIELD_WIDTH-1 : 0];

  assign word_taken = word_valid && word_ready;
  assign beat_written = word_taken && second_word;

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      second_word <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end

      if (word_taken) begin
        second_word <= !second_word;
      end

      if (beat_written) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end

      count <= count + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(beat_written);
    end
  end

  // The writer reserves room before a beat is taken, so a full queue is never pushed
  no_overflow : assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1) !(push && count == (POINTER_WIDTH + 1)'(DEPTH)));

endmodule
