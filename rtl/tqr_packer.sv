// Result packer
module tqr_packer #(
  parameter int LANE_COUNT = tqr_pkg::LANES
) (
  input  logic                     clk,
  input  logic                     rst_n_sync,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic [3:0]               in_count,
  input  logic [LANE_COUNT*16-1:0] in_data,
  output logic                     out_valid,
  output logic [63:0]              out_data,
  output logic [7:0]               out_word,
  output logic                     out_last
);

  // Values left between groups come in steps of the largest power of two in LANE_COUNT, up to 4, so none are
  // left at 8 lanes. A group joined to them, and what stays after its first word, are sized to match.
  localparam int LEFT_STEP = (LANE_COUNT % 4 == 0) ? 4 : (LANE_COUNT % 2 == 0) ? 2 : 1;
  localparam int LEFT_MOST = 4 - LEFT_STEP;
  localparam int JOINED = LANE_COUNT + LEFT_MOST;
  localparam int KEPT = JOINED - 4;

  logic [3:0]  kept_count;
  logic [3:0]  kept_count_next;
  logic [15:0] kept [KEPT];
  logic [15:0] kept_next [KEPT];
  logic        kept_last;
  logic [15:0] joined [JOINED];
  logic [3:0]  total;
  logic        pending;
  logic        emit;
  logic        group_last;
  logic [63:0] word;
  logic        store_clk;
  logic        word_clk;

  // Place the group after the values left from the group before
  always_comb begin
    for (int position = 0; position < JOINED; position++) begin
      joined[position] = '0;
      for (int offset = 0; offset <= LEFT_MOST; offset += LEFT_STEP) begin
        if (kept_count[1:0] == 2'(offset) && position < offset) begin
          joined[position] = kept[position];
        end else if (kept_count[1:0] == 2'(offset) && position - offset < LANE_COUNT) begin
          joined[position] = in_data[16*(position-offset)+:16];
        end
      end
    end
  end

  assign total = kept_count + in_count;
  assign pending = kept_count[3:2] != 2'd0;
  assign emit = in_valid ? total[3:2] != 2'd0 : pending;
  assign group_last = in_valid ? in_last : kept_last;

  // Take the first word of a group from the group itself, and the rest from the kept values
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      word[16*position+:16] = in_valid ? joined[position] : kept[position];
    end
  end

  // Keep what the word leaves
  always_comb begin
    if (in_valid) begin
      kept_count_next = emit ? total - 4'd4 : total;
    end else if (pending) begin
      kept_count_next = kept_count - 4'd4;
    end else begin
      kept_count_next = kept_count;
    end

    for (int position = 0; position < KEPT; position++) begin
      if (!in_valid && position + 4 < KEPT) begin
        kept_next[position] = kept[position+4];
      end else if (emit) begin
        kept_next[position] = joined[position+4];
      end else begin
        kept_next[position] = joined[position];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      kept_count <= '0;
    end else begin
      kept_count <= kept_count_next;
    end
  end

  // Data clock gates
  tqr_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (in_valid | pending | ~rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  tqr_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (emit | ~rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge store_clk) begin
    kept <= kept_next;
    kept_last <= group_last;
  end

  // Number the words from the first group of the pass
  logic [7:0] word_count;

  always_ff @(posedge word_clk) begin
    word_count <= out_word + 8'd1;
  end

  // The first word leaves in the group's own cycle, and the memory port's flops register it. One more
  // register here would cost the column pass a cycle at the turn from every row pass.
  assign out_valid = emit;
  assign out_data = word;
  assign out_word = (in_valid && in_first) ? 8'd0 : word_count;
  assign out_last = emit && group_last && kept_count_next[3:2] == 2'd0;

  // Input contract
  always_ff @(posedge clk) begin
    if (rst_n_sync && in_valid) begin
      assert (in_count != 4'd0 && in_count <= 4'(LANE_COUNT))
        else $error("group count out of range");
      assert (!pending)
        else $error("group arrives while words of the group before wait");
      assert (!in_first || kept_count == 4'd0)
        else $error("pass starts with values left from the pass before");
      assert (!in_last || total[1:0] == 2'd0)
        else $error("pass does not end on a whole word");
    end

    // Groups arrive at least 4 cycles apart, because a group can leave 3 words
    if (rst_n_sync && in_valid) begin
      assert (!$past(in_valid, 1) && !$past(in_valid, 2) && !$past(in_valid, 3))
        else $error("groups arrive less than 4 cycles apart");
    end
  end

endmodule
