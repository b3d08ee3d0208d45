// Pass issue stage
module tqr_issue #(
  // 1: one word read for every operand (column and second passes);
  // 0: one word read serves four operands (row and first passes)
  parameter bit STRIDED = 1'b0,
  // 1: the pass reads quantized levels, which also leave as coefficient beats (first pass)
  parameter bit LEVELS = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  // Pass start
  input  logic        start,
  input  logic        start_error,
  input  logic [2:0]  start_log2_length,
  input  logic [2:0]  start_log2_lines,
  input  logic [7:0]  start_read_offset,
  input  logic [2:0]  start_read_shift,
  input  logic [5:0]  start_read_split,
  input  logic [5:0]  start_dest_split,

  // Pass state
  output logic        busy,
  output logic        finishing,
  output logic        drained,

  // Issue conditions
  input  logic [1:0]  read_allowed,
  input  logic        group_allowed,

  // Word read, stage 0
  output logic        read_valid,
  output logic        read_bank,
  output logic [7:0]  read_address,
  output logic [1:0]  read_last,
  output logic        group_issue,

  // Word read data, stage 2
  output logic        word_bank,
  input  logic [63:0] read_word,
  input  logic        adjust,

  // Operand, stage 2
  output logic        operand_valid,
  output logic [15:0] operand_data0,
  output logic [15:0] operand_data1,
  output logic [4:0]  operand_index,
  output logic [1:0]  operand_group,
  output logic        operand_first,
  output logic        operand_last,
  output logic        dest_bank,
  output logic [6:0]  dest_address,
  output logic        dest_last,
  output logic        block_first,
  output logic        block_last,

  // Coefficient beat, stage 2
  output logic        coef_valid,
  output logic [63:0] coef_data,
  output logic        coef_last,
  output logic        coef_error
);

  // Pass configuration
  logic       error;
  logic [2:0] log2_length;
  logic [2:0] log2_lines;
  logic [5:0] read_split;
  logic [5:0] dest_split;

  // Position in the pass
  logic       active;
  logic       prefetch;
  logic [4:0] line;
  logic [1:0] group;
  logic [4:0] index;

  // Geometry
  logic       pair;
  logic [4:0] index_end;
  logic [1:0] group_end;
  logic [5:0] line_step;
  logic [5:0] line_count;
  logic       index_last;
  logic       group_last;
  logic       line_last;
  logic       pass_last;

  // Slot decode, stage 0
  logic       slot_operand;
  logic       slot_read;
  logic       go;

  // Slot pipeline
  logic       s1_valid;
  logic       s1_operand;
  logic       s1_bank;
  logic [4:0] s1_line;
  logic [1:0] s1_group;
  logic [4:0] s1_index;
  logic       s2_valid;
  logic       s2_operand;
  logic       s2_bank;
  logic [4:0] s2_line;
  logic [1:0] s2_group;
  logic [4:0] s2_index;

  // Operand assembly, stage 2
  logic [63:0] word;
  logic [63:0] source0;
  logic [63:0] source1;
  logic [1:0]  element0;
  logic [1:0]  element1;
  logic        s2_index_last;
  logic        s2_group_last;
  logic        s2_line_last;
  logic        s2_dest_bank;
  logic [5:0]  s2_dest_line;
  logic [6:0]  s2_dest_row;

  // Load the configuration at the start
  always_ff @(posedge clk) begin
    if (start) begin
      error <= start_error;
      log2_length <= start_log2_length;
      log2_lines <= start_log2_lines;
      read_split <= start_read_split;
      dest_split <= start_dest_split;
    end
  end

  // Geometry
  assign pair = (log2_length == 3'd2);
  assign index_end = 5'((6'd1 << log2_length) - 6'd1);
  assign group_end = pair ? 2'd0 : 2'((3'd1 << (log2_length - 3'd3)) - 3'd1);
  assign line_step = pair ? 6'd2 : 6'd1;
  assign line_count = 6'd1 << log2_lines;
  assign index_last = (index == index_end);
  assign group_last = (group == group_end);
  assign line_last = ({1'b0, line} + line_step == line_count);
  assign pass_last = error || (!prefetch && index_last && group_last && line_last);
  assign slot_operand = !prefetch && !error;

  // Issue when the word's bank is readable and, at a group's first operand, the consumer has room
  assign go = active && (!slot_read || read_allowed[read_bank]) &&
              (!(slot_operand && index == 5'd0) || group_allowed);

  assign read_valid = go && slot_read;
  assign group_issue = go && slot_operand && index == 5'd0;
  assign finishing = go && pass_last;
  assign busy = active;
  assign drained = !active && !s1_valid && !s2_valid;

  // Walk the pass: operand index, then group, then line
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      active <= 1'b0;
      prefetch <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      prefetch <= !STRIDED && !start_error && start_log2_length == 3'd2;
      line <= 5'd0;
      group <= 2'd0;
      index <= 5'd0;
    end else if (go) begin
      if (pass_last) begin
        active <= 1'b0;
      end else if (prefetch) begin
        prefetch <= 1'b0;
      end else if (index_last) begin
        index <= 5'd0;
        if (group_last) begin
          group <= 2'd0;
          line <= line + line_step[4:0];
        end else begin
          group <= group + 2'd1;
        end
      end else begin
        index <= index + 5'd1;
      end
    end
  end

  // Stage 1: the bank reads the word
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= go;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_operand <= go && slot_operand;
    s1_bank <= read_bank;
    s1_line <= line;
    s1_group <= group;
    s1_index <= index;
  end

  // Stage 2: the word arrives
  always_ff @(posedge clk) begin
    s2_operand <= s1_valid && s1_operand;
    s2_bank <= s1_bank;
    s2_line <= s1_line;
    s2_group <= s1_group;
    s2_index <= s1_index;
  end

  assign word_bank = s2_bank;

  if (STRIDED) begin : g_strided

    logic [6:0] index_stride;
    logic [6:0] index_address;
    logic       index_bank;

    // Read a word for every operand
    assign slot_read = !error;

    // Step through the words of the index, and count again from zero in the second bank
    assign index_stride = 7'd1 << (log2_lines - 3'd2);

    always_ff @(posedge clk) begin
      if (start) begin
        index_address <= 7'd0;
        index_bank <= 1'b0;
      end else if (go) begin
        if (index_last) begin
          index_address <= 7'd0;
          index_bank <= 1'b0;
        end else if ({1'b0, index} + 6'd1 == read_split) begin
          index_address <= 7'd0;
          index_bank <= 1'b1;
        end else begin
          index_address <= index_address + index_stride;
        end
      end
    end

    // The index address is a multiple of a quarter of the line count, so the line's word fills the low bits
    assign read_bank = index_bank;
    assign read_address = {1'b0, index_address} | {5'd0, line[4:2]};

    // Mark the last read of each bank
    always_comb begin
      read_last = 2'b00;
      if (read_valid && line_last && group_last) begin
        read_last[0] = ({1'b0, index} == read_split - 6'd1);
        read_last[1] = index_last;
      end
    end

    // Take both operands from the fresh word
    assign word = read_word;
    assign source0 = word;
    assign source1 = word;
    assign element0 = s2_line[1:0];
    assign element1 = s2_line[1:0] + 2'd1;

    // Levels are never read this way
    assign coef_valid = 1'b0;
    assign coef_data = 64'd0;
    assign coef_last = 1'b0;
    assign coef_error = 1'b0;

  end else begin : g_held

    logic [5:0]  read_line;
    logic [2:0]  read_word_index;
    logic        read_word_last;
    logic [7:0]  read_offset;
    logic [2:0]  read_shift;
    logic [7:0]  line_stride;
    logic        line_advance;
    logic [7:0]  line_address;
    logic        line_bank;
    logic [7:0]  next_address;
    logic        next_bank;
    logic [7:0]  pair_address;
    logic        pair_bank;
    logic        capture0;
    logic        capture1;
    logic        fresh0;
    logic        fresh1;
    logic        s1_read;
    logic        s1_capture0;
    logic        s1_capture1;
    logic        s1_fresh0;
    logic        s1_fresh1;
    logic        s2_read;
    logic        s2_capture0;
    logic        s2_capture1;
    logic        s2_fresh0;
    logic        s2_fresh1;
    logic [63:0] hold0;
    logic [63:0] hold1;
    logic        hold0_clk;
    logic        hold1_clk;

    always_ff @(posedge clk) begin
      if (start) begin
        read_offset <= start_read_offset;
        read_shift <= start_read_shift;
      end
    end

    // Decode the slot's read
    always_comb begin
      slot_read = 1'b0;
      read_line = {1'b0, line};
      read_word_index = index[4:2];
      capture0 = 1'b0;
      capture1 = 1'b0;
      fresh0 = 1'b0;
      fresh1 = 1'b0;

      if (error) begin
        slot_read = 1'b0;
      end else if (prefetch) begin
        slot_read = 1'b1;
        read_word_index = 3'd0;
        capture0 = 1'b1;
      end else if (pair) begin
        read_word_index = 3'd0;

        // Read the second line's word with the first operand, and the next pair's first word with the last
        if (index == 5'd0) begin
          slot_read = 1'b1;
          read_line = {1'b0, line} + 6'd1;
          capture1 = 1'b1;
          fresh1 = 1'b1;
        end else if (index == 5'd3 && !line_last) begin
          slot_read = 1'b1;
          read_line = {1'b0, line} + 6'd2;
          capture0 = 1'b1;
        end
      end else if (index[1:0] == 2'd0) begin
        slot_read = 1'b1;
        capture0 = 1'b1;
        fresh0 = 1'b1;
      end
    end

    assign read_word_last = (read_word_index == index_end[4:2]);

    // Work out the next line and the line after it, each in its own bank
    assign line_stride = 8'd1 << read_shift;
    assign line_advance = go && !prefetch && !pass_last && index_last && group_last;

    always_ff @(posedge clk) begin
      next_address <= ({1'b0, line} + 6'd1 == read_split) ? read_offset : line_address + line_stride;
      next_bank <= line_bank || ({1'b0, line} + 6'd1 == read_split);
      pair_address <= ({1'b0, line} + 6'd2 == read_split) ? read_offset : line_address + {line_stride[6:0], 1'b0};
      pair_bank <= line_bank || ({1'b0, line} + 6'd2 == read_split);
    end

    // Move to the next line, or the next pair of lines, after the last group
    always_ff @(posedge clk) begin
      if (start) begin
        line_address <= start_read_offset;
        line_bank <= 1'b0;
      end else if (line_advance) begin
        line_address <= pair ? pair_address : next_address;
        line_bank <= pair ? pair_bank : next_bank;
      end
    end

    // A line starts at a multiple of its word count, and a pair at a multiple of twice that,
    // so the word index and the pair's second line fill the low bits
    always_comb begin
      if (!prefetch && pair && index == 5'd0) begin
        read_bank = line_bank;
        read_address = line_address | line_stride;
      end else if (!prefetch && pair && index == 5'd3) begin
        read_bank = pair_bank;
        read_address = pair_address;
      end else begin
        read_bank = line_bank;
        read_address = line_address | {5'd0, read_word_index};
      end
    end

    // Mark the last read of each bank
    always_comb begin
      read_last = 2'b00;
      if (read_valid && read_word_last && group_last) begin
        read_last[0] = (read_line == read_split - 6'd1);
        read_last[1] = (read_line == line_count - 6'd1);
      end
    end

    // Carry the word's use to stage 2
    always_ff @(posedge clk) begin
      s1_read <= go && slot_read;
      s1_capture0 <= capture0;
      s1_capture1 <= capture1;
      s1_fresh0 <= fresh0;
      s1_fresh1 <= fresh1;
      s2_read <= s1_valid && s1_read;
      s2_capture0 <= s1_capture0;
      s2_capture1 <= s1_capture1;
      s2_fresh0 <= s1_fresh0;
      s2_fresh1 <= s1_fresh1;
    end

    // Apply the parity adjustment to the block's last level: 0 becomes 1, any other level 0
    if (LEVELS) begin : g_adjust
      logic s1_adjust;
      logic s2_adjust;
      logic adjust_slot;

      assign adjust_slot = slot_read && read_line == line_count - 6'd1 && read_word_last;

      always_ff @(posedge clk) begin
        s1_adjust <= adjust_slot;
        s2_adjust <= s1_adjust;
      end

      assign word = (s2_adjust && adjust) ? {15'd0, read_word[63:48] == 16'd0, read_word[47:0]} : read_word;
    end else begin : g_no_adjust
      assign word = read_word;
    end

    // Keep the words that serve later operands
    tqr_clock_gate u_hold0_gate (
      .clk         (clk),
      .enable      ((s2_read && s2_capture0) || !rst_n_sync),
      .test_enable (scan_en),
      .gated_clk   (hold0_clk)
    );

    tqr_clock_gate u_hold1_gate (
      .clk         (clk),
      .enable      ((s2_read && s2_capture1) || !rst_n_sync),
      .test_enable (scan_en),
      .gated_clk   (hold1_clk)
    );

    always_ff @(posedge hold0_clk) begin
      hold0 <= word;
    end

    always_ff @(posedge hold1_clk) begin
      hold1 <= word;
    end

    // Take each operand from the fresh word or from the word kept for its line
    assign source0 = s2_fresh0 ? word : hold0;
    assign source1 = s2_fresh1 ? word : hold1;
    assign element0 = s2_index[1:0];
    assign element1 = s2_index[1:0];

    // Pass on every word of group 0 as a coefficient beat, or the rejected unit's error beat
    if (LEVELS) begin : g_coef
      logic coef_slot;
      logic coef_slot_last;
      logic s1_coef;
      logic s1_coef_last;
      logic s2_coef;
      logic s2_coef_last;

      assign coef_slot = error || (slot_read && group == 2'd0);
      assign coef_slot_last = error || (slot_read && read_line == line_count - 6'd1 && read_word_last);

      always_ff @(posedge clk) begin
        s1_coef <= go && coef_slot;
        s1_coef_last <= coef_slot_last;
        s2_coef <= s1_valid && s1_coef;
        s2_coef_last <= s1_coef_last;
      end

      assign coef_valid = s2_coef;
      assign coef_data = error ? 64'd0 : word;
      assign coef_last = s2_coef_last;
      assign coef_error = error;
    end else begin : g_no_coef
      assign coef_valid = 1'b0;
      assign coef_data = 64'd0;
      assign coef_last = 1'b0;
      assign coef_error = 1'b0;
    end

  end

  // Select the operand values
  assign operand_data0 = source0[16 * element0 +: 16];
  assign operand_data1 = source1[16 * element1 +: 16];

  // Derive the operand fields
  assign s2_index_last = (s2_index == index_end);
  assign s2_group_last = (s2_group == group_end);
  assign s2_line_last = ({1'b0, s2_line} + line_step == line_count);
  assign operand_valid = s2_operand;
  assign operand_index = s2_index;
  assign operand_group = s2_group;
  assign operand_first = (s2_index == 5'd0);
  assign operand_last = s2_index_last;
  assign block_first = (s2_line == 5'd0) && (s2_group == 2'd0);
  assign block_last = s2_line_last && s2_group_last;

  // Place the group's results: two words per group, the lines split between two banks
  assign s2_dest_bank = ({1'b0, s2_line} >= dest_split);
  assign s2_dest_line = {1'b0, s2_line} - (s2_dest_bank ? dest_split : 6'd0);
  assign s2_dest_row = 7'(s2_dest_line) << (log2_length - 3'd2);
  assign dest_bank = s2_dest_bank;
  assign dest_address = s2_dest_row + {4'd0, s2_group, 1'b0};
  assign dest_last = s2_group_last && ({1'b0, s2_line} + line_step == dest_split || s2_line_last);

  // Check the pass geometry, and that no pass starts over one still in flight
  always_ff @(posedge clk) begin
    if (rst_n_sync) begin
      assert (!(start && !drained));
      assert (!(active && !error && (log2_length < 3'd2 || log2_lines < 3'd2)));
      assert (!(STRIDED && active && prefetch));
    end
  end

endmodule
