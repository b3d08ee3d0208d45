// Pass issue stage
module tqr_issue
  import tqr_pkg::*;
#(
  // A word holds operand n of four lines, read for every operand (column and second passes), or
  // four operands of one line (row and first passes)
  parameter bit STRIDED = 1'b0,
  // 1: the pass reads quantized levels, which also leave as coefficient beats (first pass)
  parameter bit LEVELS = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n_sync,
  input  logic                scan_en,

  // Pass start
  input  logic                start,
  input  logic                start_error,
  input  logic [2:0]          start_log2_length,
  input  logic [2:0]          start_log2_lines,
  input  logic [7:0]          start_read_offset,
  input  logic [2:0]          start_read_shift,
  input  logic [5:0]          start_read_split,

  // Pass state
  output logic                busy,
  output logic                finishing,
  output logic                drained,

  // Issue conditions
  input  logic [1:0]          read_allowed,
  input  logic                group_allowed,

  // Word read, stage 0
  output logic                read_valid,
  output logic                read_bank,
  output logic [7:0]          read_address,
  output logic [1:0]          read_last,
  output logic                group_issue,
  output logic [3:0]          group_count,

  // Word read data, stage 2
  output logic                word_bank,
  input  logic [63:0]         read_word,
  input  logic                adjust,

  // Operand, stage 2
  output logic                operand_valid,
  output logic [SLOTS*16-1:0] operand_data,
  output logic [4:0]          operand_index,
  output logic [4:0]          operand_offset,
  output logic                operand_first,
  output logic                operand_last,
  output group_tag_t          operand_group,

  // Coefficient beat, stage 2
  output logic                coef_valid,
  output logic [63:0]         coef_data,
  output logic                coef_last,
  output logic                coef_error
);

  // A group of LANES outputs in line order: its first line and offset, the outputs left in the
  // pass from its first one, its output count, the lines that it spans, and whether its last
  // line goes on into the next group
  typedef struct packed {
    logic        first;
    logic        last;
    logic [4:0]  line;
    logic [4:0]  offset;
    logic [10:0] remaining;
    logic [3:0]  count;
    logic [1:0]  slots;
    logic        cut;
  } group_t;

  // Return the slots of a group and whether its last line goes on, from its offset and count
  function automatic logic [2:0] group_span(input logic [4:0] offset, input logic [3:0] count,
                                            input logic [2:0] log2n);
    logic [5:0] end_position;
    logic [5:0] mask;
    logic [1:0] slots;
    logic       cut;

    end_position = 6'(offset) + 6'(count);
    mask = 6'((7'd1 << log2n) - 7'd1);
    slots = 2'((end_position - 6'd1) >> log2n) + 2'd1;
    cut = (end_position & mask) != 6'd0;
    return {slots, cut};
  endfunction

  // Return the first group of a pass
  function automatic group_t first_group(input logic [2:0] log2n, input logic [2:0] log2_lines);
    group_t group;

    group.first = 1'b1;
    group.last = 1'b0;
    group.line = 5'd0;
    group.offset = 5'd0;
    group.remaining = 11'd1 << (4'(log2n) + 4'(log2_lines));
    group.count = 4'(LANES);
    {group.slots, group.cut} = group_span(5'd0, 4'(LANES), log2n);
    return group;
  endfunction

  // Return the group after a group: LANES outputs on, carried into the lines
  function automatic group_t next_group(input logic [4:0] line, input logic [4:0] offset,
                                        input logic [10:0] remaining, input logic [2:0] log2n);
    group_t     next;
    logic [5:0] sum;
    logic [5:0] mask;

    sum = 6'(offset) + 6'(LANES);
    mask = 6'((7'd1 << log2n) - 7'd1);
    next.first = 1'b0;
    next.line = line + 5'(sum >> log2n);
    next.offset = 5'(sum & mask);
    next.remaining = remaining - 11'(LANES);
    next.last = next.remaining <= 11'(LANES);
    next.count = next.last ? 4'(next.remaining) : 4'(LANES);
    {next.slots, next.cut} = group_span(next.offset, next.count, log2n);
    return next;
  endfunction

  // Where a line's words lie: the bank, the address of its first word there, and whether it is
  // the last line of the first bank or of the pass
  typedef struct packed {
    logic       bank;
    logic [7:0] address;
    logic       bank_last;
    logic       pass_last;
  } place_t;

  // Return the place of a line, by the read split, the line stride and the pass's first word
  function automatic place_t line_place(input logic [5:0] line, input logic [5:0] split,
                                        input logic [7:0] offset, input logic [2:0] shift,
                                        input logic [2:0] log2_lines);
    place_t     place;
    logic [5:0] bank_line;

    place.bank = (line >= split);
    bank_line = place.bank ? line - split : line;
    place.address = offset + (8'(bank_line) << shift);
    place.bank_last = (line + 6'd1 == split);
    place.pass_last = (line + 6'd1 == (6'd1 << log2_lines));
    return place;
  endfunction

  // Pass configuration
  logic       error;
  logic [2:0] log2_length;
  logic [2:0] log2_lines;
  logic [5:0] read_split;

  // Position in the pass
  logic       active;
  logic       prefetch;
  logic       prefetch_early;
  logic [4:0] index;
  group_t     group;
  group_t     ahead;

  // Geometry
  logic [4:0] index_end;
  logic [5:0] line_count;
  logic       index_last;
  logic       operand_cycle;
  logic       pass_end;
  logic       group_start;
  logic [1:0] first_slots;

  // Stage 0
  logic       slot_read;
  logic       go;

  // Stage 1 and 2
  logic       s1_valid;
  logic       s1_operand;
  logic       s1_bank;
  logic [4:0] s1_index;
  logic [4:0] s1_offset;
  group_tag_t s1_group;
  logic       s2_valid;
  logic       s2_operand;
  logic       s2_bank;
  logic [4:0] s2_index;
  logic [4:0] s2_offset;
  group_tag_t s2_group;
  logic       beats_pending;

  // Clocks of the group look-ahead and of the stage registers
  logic       group_load;
  logic       group_loaded;
  logic       ahead_loaded;
  logic       look_ahead_clk;
  logic [3:0] active_history;
  logic       stage_clk;

  // Check a gated register against what its always-clocked form would load, in every cycle that its gate
  // is shut. The check starts a cycle after reset, because a two-state simulation starts with the
  // synchronizer reading released for one edge, over registers that no reset has reached.
  property held_while_shut(logic enable, logic same);
    @(posedge clk) disable iff (!rst_n_sync || scan_en) $past(rst_n_sync) && !enable |-> same;
  endproperty

  // Load the configuration at the start
  always_ff @(posedge clk) begin
    if (start) begin
      error <= start_error;
      log2_length <= start_log2_length;
      log2_lines <= start_log2_lines;
      read_split <= start_read_split;
    end
  end

  // Geometry
  assign index_end = 5'((6'd1 << log2_length) - 6'd1);
  assign line_count = 6'd1 << log2_lines;
  assign index_last = (index == index_end);
  assign operand_cycle = !prefetch && !error;
  assign pass_end = error || (operand_cycle && index_last && group.last);
  assign group_start = operand_cycle && index == 5'd0;

  // Issue when the word's bank is readable and, at a group's first operand, the consumer has room
  assign go = active && (!slot_read || read_allowed[read_bank]) && (!group_start || group_allowed);

  assign read_valid = go && slot_read;
  assign group_issue = go && group_start;
  assign group_count = group.count;
  assign finishing = go && pass_end;
  assign busy = active;
  assign drained = !active && !s1_valid && !s2_valid && !beats_pending;

  // Read ahead of the first operand as many cycles as the first group has slots beyond one
  assign first_slots = 2'(((LANES - 1) >> start_log2_length) + 1);

  // Walk the pass: operand index, then group
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      active <= 1'b0;
      prefetch <= 1'b0;
      prefetch_early <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      prefetch <= !STRIDED && !start_error && first_slots != 2'd1;
      prefetch_early <= !STRIDED && !start_error && first_slots == 2'd3;
    end else if (go) begin
      if (pass_end) begin
        active <= 1'b0;
      end else if (prefetch_early) begin
        prefetch_early <= 1'b0;
      end else if (prefetch) begin
        prefetch <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      index <= 5'd0;
      group <= first_group(start_log2_length, start_log2_lines);
    end else if (go && operand_cycle) begin
      if (index_last) begin
        index <= 5'd0;
        group <= ahead;
      end else begin
        index <= index + 5'd1;
      end
    end
  end

  // Work out the next group a cycle after each group starts, well before its first read
  // The look-ahead registers follow the group and the configuration, which change only where a group
  // is loaded, so they are clocked only in the two cycles after that.
  assign group_load = start || (go && operand_cycle && index_last);

  always_ff @(posedge clk) begin
    group_loaded <= group_load || !rst_n_sync;
    ahead_loaded <= group_loaded;
  end

  tqr_clock_gate u_look_ahead_gate (
    .clk         (clk),
    .enable      (group_loaded || ahead_loaded || !rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (look_ahead_clk)
  );

  always_ff @(posedge look_ahead_clk) begin
    ahead <= next_group(group.line, group.offset, group.remaining, log2_length);
  end

  // Check the next group against the group while the gate is shut
  ahead_held : assert property (held_while_shut(u_look_ahead_gate.enable,
    ahead === next_group(group.line, group.offset, group.remaining, log2_length)));

  // Clock the stage registers while the pass runs and for four cycles after it ends, by when every
  // one of them has taken the pass's last state
  always_ff @(posedge clk) begin
    active_history <= {active_history[2:0], active || !rst_n_sync};
  end

  tqr_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (active || active_history != 4'd0 || !rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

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

  always_ff @(posedge stage_clk) begin
    s1_operand <= go && operand_cycle;
    s1_bank <= read_bank;
    s1_index <= index;
    s1_offset <= group.offset;
    s1_group.first <= group.first;
    s1_group.last <= group.last;
    s1_group.count <= group.count;
  end

  // Stage 2: the word arrives
  always_ff @(posedge stage_clk) begin
    s2_operand <= s1_valid && s1_operand;
    s2_bank <= s1_bank;
    s2_index <= s1_index;
    s2_offset <= s1_offset;
    s2_group <= s1_group;
  end

  // Check that both stages hold their inputs while the gate is shut
  stage_held : assert property (held_while_shut(u_stage_gate.enable,
    {s1_operand, s1_bank, s1_index, s1_offset, s1_group} ===
      {go && operand_cycle, read_bank, index, group.offset, group.first, group.last, group.count} &&
    {s2_operand, s2_bank, s2_index, s2_offset, s2_group} ===
      {s1_valid && s1_operand, s1_bank, s1_index, s1_offset, s1_group}));

  assign word_bank = s2_bank;

  if (STRIDED) begin : g_strided

    logic [2:0]              block;
    logic [6:0]              index_stride;
    logic [6:0]              index_address;
    logic                    index_bank;
    logic [SLOTS-1:0][1:0]   field;
    logic [SLOTS-1:0][1:0]   s1_field;
    logic [SLOTS-1:0][1:0]   s2_field;

    // Read word n of the block of the group's last line in every operand cycle
    assign slot_read = operand_cycle;
    assign block = 3'((group.line + 5'(group.slots) - 5'd1) >> 2);

    // Step through the words of the index, and count again from zero in the second bank
    assign index_stride = 7'd1 << (log2_lines - 3'd2);

    always_ff @(posedge clk) begin
      if (start) begin
        index_address <= 7'd0;
        index_bank <= 1'b0;
      end else if (go && operand_cycle) begin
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

    // The index address is a multiple of the block count, so the block fills the low bits
    assign read_bank = index_bank;
    assign read_address = {1'b0, index_address} | {5'd0, block};

    // Mark the last read of each bank, in the pass's last group
    always_comb begin
      read_last = 2'b00;
      if (read_valid && group.last) begin
        read_last[0] = ({1'b0, index} == read_split - 6'd1);
        read_last[1] = index_last;
      end
    end

    // Find each slot's field
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_decode
      assign field[slot] = 2'(group.line + 5'(slot));
    end

    always_ff @(posedge stage_clk) begin
      s1_field <= field;
      s2_field <= s1_field;
    end

    fields_held : assert property (held_while_shut(u_stage_gate.enable,
      s1_field === field && s2_field === s1_field));

    // Carry store, for lane counts whose groups cross a block of four lines
    if (tqr_pkg::BLOCK_CROSSING) begin : g_carry

      logic             s1_read;
      logic             s2_read;
      logic [SLOTS-1:0] carry;
      logic [SLOTS-1:0] s1_carry;
      logic [SLOTS-1:0] s2_carry;
      logic [15:0]      carry_late [32];
      logic [15:0]      carry_early [4];
      logic [31:0]      carry_written;

      // Mark each slot whose line lies in the block before, which the previous group read at this index
      for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_carry
        assign carry[slot] = (2'(slot) < group.slots) && (3'((group.line + 5'(slot)) >> 2) != block);
      end

      always_ff @(posedge stage_clk) begin
        s1_read <= go && slot_read;
        s2_read <= s1_valid && s1_read;
        s1_carry <= carry;
        s2_carry <= s1_carry;
      end

      carry_held : assert property (held_while_shut(u_stage_gate.enable,
        s1_read === (go && slot_read) && s2_read === (s1_valid && s1_read) && s1_carry === carry &&
        s2_carry === s1_carry));

      // Keep fields 3 and 2 of every word read, by index, for the next group
      for (genvar entry = 0; entry < 32; entry++) begin : g_carry_late
        logic        entry_clk;
        logic [15:0] entry_data;

        tqr_clock_gate u_gate (
          .clk         (clk),
          .enable      ((s2_read && s2_index == 5'(entry)) || !rst_n_sync),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry_data <= read_word[63:48];
        end

        assign carry_late[entry] = entry_data;
      end

      for (genvar entry = 0; entry < 4; entry++) begin : g_carry_early
        logic        entry_clk;
        logic [15:0] entry_data;

        tqr_clock_gate u_gate (
          .clk         (clk),
          .enable      ((s2_read && s2_index == 5'(entry)) || !rst_n_sync),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry_data <= read_word[47:32];
        end

        assign carry_early[entry] = entry_data;
      end

      // Take each slot's operand from the fresh word or from the carry store, read before its write
      for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_operand
        logic [15:0] fresh;
        logic [15:0] carried;

        assign fresh = read_word[16 * s2_field[slot] +: 16];
        assign carried = s2_field[slot][0] ? carry_late[s2_index] : carry_early[s2_index[1:0]];
        assign operand_data[16 * slot +: 16] = s2_carry[slot] ? carried : fresh;
      end

      // Track the entries written in this pass, for the check below
      always_ff @(posedge clk) begin
        if (!rst_n_sync || start) begin
          carry_written <= 32'd0;
        end else if (s2_read) begin
          carry_written[s2_index] <= 1'b1;
        end
      end

      // Check that the carry store is read only where this pass wrote it, and only in fields 2 and 3
      always_ff @(posedge clk) begin
        if (rst_n_sync && s2_operand) begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            if (s2_carry[slot]) begin
              assert (carry_written[s2_index]);
              assert (s2_field[slot][1]);
              assert (s2_field[slot][0] || s2_index < 5'd4);
            end
          end
        end
      end

    end else begin : g_no_carry

      // Every group of 8 lanes lies within one block, so the fresh word serves every slot
      for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_operand
        assign operand_data[16 * slot +: 16] = read_word[16 * s2_field[slot] +: 16];
      end

      // Check that no group crosses a block
      always_ff @(posedge clk) begin
        if (rst_n_sync && go && slot_read) begin
          assert (block == 3'(group.line >> 2));
        end
      end
    end

    // Levels are never read this way
    assign coef_valid = 1'b0;
    assign coef_data = 64'd0;
    assign coef_last = 1'b0;
    assign coef_error = 1'b0;
    assign beats_pending = 1'b0;

  end else begin : g_held

    logic [7:0]            read_offset;
    logic [2:0]            read_shift;
    logic [1:0]            position;
    logic                  window_last;
    logic                  next_group_window;
    logic [4:0]            read_group_offset;
    logic [1:0]            read_group_slots;
    logic                  read_group_cut;
    logic [1:0]            read_slot;
    logic [2:0]            read_word_index;
    logic                  read_ahead;
    logic                  read_word_last;
    place_t                group_place [SLOTS];
    place_t                ahead_place [SLOTS];
    place_t                read_place;
    logic                  line_done;
    logic [SLOTS-1:0]      hold_load;
    logic [SLOTS-1:0]      fresh;
    logic                  ahead_use;
    logic [SLOTS-1:0]      s1_hold_load;
    logic [SLOTS-1:0]      s1_fresh;
    logic                  s1_ahead_load;
    logic                  s1_ahead_use;
    logic [SLOTS-1:0]      s2_hold_load;
    logic [SLOTS-1:0]      s2_fresh;
    logic                  s2_ahead_load;
    logic                  s2_ahead_use;
    logic [63:0]           word;
    logic [63:0]           hold [SLOTS];
    logic [63:0]           ahead_word;

    always_ff @(posedge clk) begin
      if (start) begin
        read_offset <= start_read_offset;
        read_shift <= start_read_shift;
      end
    end

    // Place the lines of each slot of the current and the next group ahead of their reads, so that
    // a read only selects its slot's place. The next group's places settle two cycles after
    // the group starts, in time for a 4-point group's read-ahead cycle.
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_place
      always_ff @(posedge clk) begin
        if (start) begin
          group_place[slot] <= line_place(6'(slot), start_read_split, start_read_offset, start_read_shift,
                                          start_log2_lines);
        end else if (go && operand_cycle && index_last) begin
          group_place[slot] <= ahead_place[slot];
        end
      end

      always_ff @(posedge look_ahead_clk) begin
        ahead_place[slot] <= line_place(6'(ahead.line) + 6'(slot), read_split, read_offset, read_shift,
                                        log2_lines);
      end

      // Check the next group's places against the next group while the gate is shut
      place_held : assert property (held_while_shut(u_look_ahead_gate.enable,
        ahead_place[slot] === line_place(6'(ahead.line) + 6'(slot), read_split, read_offset, read_shift,
                                         log2_lines)));
    end

    // Place the cycle in its window of four operands. The read-ahead cycles at the pass start stand
    // for the last two cycles of a window before the first.
    assign position = prefetch_early ? 2'd2 : prefetch ? 2'd3 : index[1:0];
    assign window_last = (index[4:2] == index_end[4:2]);
    assign next_group_window = !prefetch && window_last;

    // Read the slots of a window in slot order, the last in the window's first cycle, the one
    // before it a cycle earlier into its hold register after that register's last use, and the
    // first of three slots two cycles earlier into the read-ahead register
    always_comb begin
      slot_read = 1'b0;
      read_group_offset = group.offset;
      read_group_slots = group.slots;
      read_group_cut = group.cut;
      read_slot = 2'd0;
      read_word_index = index[4:2];
      read_ahead = 1'b0;

      if (position == 2'd0) begin
        slot_read = !error;
        read_slot = group.slots - 2'd1;
      end else if (position[1]) begin
        if (next_group_window) begin
          read_group_offset = ahead.offset;
          read_group_slots = ahead.slots;
          read_group_cut = ahead.cut;
          read_word_index = 3'd0;
        end else if (!prefetch) begin
          read_word_index = index[4:2] + 3'd1;
        end else begin
          read_word_index = 3'd0;
        end

        if (position[0]) begin
          slot_read = !error && !(next_group_window && group.last) && read_group_slots >= 2'd2;
          read_slot = read_group_slots - 2'd2;
        end else begin
          slot_read = !error && !(next_group_window && group.last) && read_group_slots == 2'd3;
          read_slot = 2'd0;
          read_ahead = 1'b1;
        end
      end
    end

    // Select the slot's place. A line starts at a multiple of its word count, so the word index
    // fills the low bits.
    always_comb begin
      read_place = group_place[0];
      for (int slot = 1; slot < SLOTS; slot++) begin
        if (read_slot == 2'(slot)) begin
          read_place = group_place[slot];
        end
      end
      if (position[1] && next_group_window) begin
        read_place = ahead_place[0];
        for (int slot = 1; slot < SLOTS; slot++) begin
          if (read_slot == 2'(slot)) begin
            read_place = ahead_place[slot];
          end
        end
      end
    end

    assign read_bank = read_place.bank;
    assign read_address = read_place.address | {5'd0, read_word_index};
    assign read_word_last = (read_word_index == index_end[4:2]);

    // A line's last read is its last word in the last group that holds it
    assign line_done = read_word_last && (read_slot + 2'd1 != read_group_slots || !read_group_cut);

    always_comb begin
      read_last = 2'b00;
      if (read_valid && line_done) begin
        read_last[0] = read_place.bank_last;
        read_last[1] = read_place.pass_last;
      end
    end

    // Decode where the read goes and where each slot takes its operand from
    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        hold_load[slot] = slot_read && !read_ahead && read_slot == 2'(slot);
        fresh[slot] = position == 2'd0 && group.slots == 2'(slot + 1);
      end
    end

    assign ahead_use = (position == 2'd0) && group.slots == 2'd3;

    // Carry the word's use to stage 2
    always_ff @(posedge stage_clk) begin
      s1_hold_load <= go ? hold_load : '0;
      s1_ahead_load <= go && slot_read && read_ahead;
      s1_fresh <= fresh;
      s1_ahead_use <= go && operand_cycle && ahead_use;
      s2_hold_load <= s1_valid ? s1_hold_load : '0;
      s2_ahead_load <= s1_valid && s1_ahead_load;
      s2_fresh <= s1_fresh;
      s2_ahead_use <= s1_valid && s1_ahead_use;
    end

    uses_held : assert property (held_while_shut(u_stage_gate.enable,
      s1_hold_load === (go ? hold_load : '0) && s1_ahead_load === (go && slot_read && read_ahead) &&
      s1_fresh === fresh && s1_ahead_use === (go && operand_cycle && ahead_use) &&
      s2_hold_load === (s1_valid ? s1_hold_load : '0) && s2_ahead_load === (s1_valid && s1_ahead_load) &&
      s2_fresh === s1_fresh && s2_ahead_use === (s1_valid && s1_ahead_use)));

    // Apply the parity adjustment to every read of the block's last level: 0 becomes 1, any
    // other level 0
    if (LEVELS) begin : g_adjust
      logic word_adjust;
      logic s1_adjust;
      logic s2_adjust;

      assign word_adjust = read_place.pass_last && read_word_last;

      always_ff @(posedge stage_clk) begin
        s1_adjust <= word_adjust;
        s2_adjust <= s1_adjust;
      end

      adjust_held : assert property (held_while_shut(u_stage_gate.enable,
        s1_adjust === word_adjust && s2_adjust === s1_adjust));

      assign word = (s2_adjust && adjust) ? {15'd0, read_word[63:48] == 16'd0, read_word[47:0]} : read_word;
    end else begin : g_no_adjust
      assign word = read_word;
    end

    // Keep the words that serve later operands. Slot 0 of a three-slot group takes over the
    // read-ahead word at the group's first operand, which frees the register for the next group.
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_hold
      logic        hold_clk;
      logic        take_ahead;
      logic [63:0] hold_data;

      assign take_ahead = (slot == 0) && s2_ahead_use;

      tqr_clock_gate u_gate (
        .clk         (clk),
        .enable      (s2_hold_load[slot] || take_ahead || !rst_n_sync),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        hold_data <= take_ahead ? ahead_word : word;
      end

      assign hold[slot] = hold_data;
    end

    if (SLOTS == 3) begin : g_ahead
      logic ahead_clk;

      tqr_clock_gate u_gate (
        .clk         (clk),
        .enable      (s2_ahead_load || !rst_n_sync),
        .test_enable (scan_en),
        .gated_clk   (ahead_clk)
      );

      always_ff @(posedge ahead_clk) begin
        ahead_word <= word;
      end
    end else begin : g_no_ahead
      assign ahead_word = 64'd0;
    end

    // Take each operand from the fresh word, the read-ahead word or the slot's hold register
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_operand
      logic [63:0] source;

      if (slot == 0) begin : g_first
        assign source = s2_fresh[slot] ? word : s2_ahead_use ? ahead_word : hold[slot];
      end else begin : g_other
        assign source = s2_fresh[slot] ? word : hold[slot];
      end

      assign operand_data[16 * slot +: 16] = source[16 * s2_index[1:0] +: 16];
    end

    // Send each word of X on its first read, which is the read of a slot whose line starts in
    // the group, or the rejected unit's error beat
    if (LEVELS) begin : g_coef
      logic        beat;
      logic        beat_wait;
      logic        beat_release;
      logic        beat_last;
      logic        s1_beat;
      logic        s1_beat_last;
      logic        s2_beat;
      logic        s2_beat_last;
      logic        direct;

      // A group that starts a line at offset 0 and the next line too (8 points, 9 or 10 lanes)
      // reads the two lines in turn. The second line's words wait until the first line's last
      // word has left, so that the beats keep X's word order.
      assign beat = error || (slot_read && (read_slot != 2'd0 || read_group_offset == 5'd0));
      assign beat_wait = log2_length != 3'd2 && read_group_offset == 5'd0 && read_slot != 2'd0;
      assign beat_release = log2_length != 3'd2 && read_group_offset == 5'd0 && read_slot == 2'd0 &&
                            read_group_slots != 2'd1 && read_word_last;
      assign beat_last = error || (read_place.pass_last && read_word_last);

      always_ff @(posedge stage_clk) begin
        s1_beat <= go && beat;
        s1_beat_last <= beat_last;
        s2_beat <= s1_valid && s1_beat;
        s2_beat_last <= s1_beat_last;
      end

      beat_held : assert property (held_while_shut(u_stage_gate.enable,
        s1_beat === (go && beat) && s1_beat_last === beat_last && s2_beat === (s1_valid && s1_beat) &&
        s2_beat_last === s1_beat_last));

      // Beat register, for lane counts whose 8-point groups can start two lines
      if (tqr_pkg::LINE_PAIRS) begin : g_beat_register

        logic        s1_beat_wait;
        logic        s1_beat_release;
        logic        s2_beat_wait;
        logic        s2_beat_release;
        logic        push;
        logic        pop;
        logic        released;
        logic        held;
        logic        held_clk;
        logic [64:0] held_beat;

        always_ff @(posedge stage_clk) begin
          s1_beat_wait <= beat_wait;
          s1_beat_release <= beat_release;
          s2_beat_wait <= s1_beat_wait;
          s2_beat_release <= s1_beat_release;
        end

        waits_held : assert property (held_while_shut(u_stage_gate.enable,
          s1_beat_wait === beat_wait && s1_beat_release === beat_release && s2_beat_wait === s1_beat_wait &&
          s2_beat_release === s1_beat_release));

        assign direct = s2_beat && (error || !s2_beat_wait);
        assign push = s2_beat && !error && s2_beat_wait;
        assign pop = held && released && !direct;

        // The second line's next word is read in the cycle after the first line's last word leaves, so one
        // waiting word is the most there ever is.
        tqr_clock_gate u_held_gate (
          .clk         (clk),
          .enable      (push || !rst_n_sync),
          .test_enable (scan_en),
          .gated_clk   (held_clk)
        );

        always_ff @(posedge held_clk) begin
          held_beat <= {s2_beat_last, word};
        end

        always_ff @(posedge clk) begin
          if (!rst_n_sync) begin
            held <= 1'b0;
            released <= 1'b0;
          end else begin
            held <= push || (held && !pop);
            released <= (released || (direct && s2_beat_release)) && (push || (held && !pop));
          end
        end

        assign beats_pending = held;
        assign coef_valid = direct || pop;
        assign coef_data = direct ? (error ? 64'd0 : word) : held_beat[63:0];
        assign coef_last = direct ? s2_beat_last : held_beat[64];

        // Check that a waiting word never meets another and is always released before the next pass
        always_ff @(posedge clk) begin
          if (rst_n_sync) begin
            assert (!(push && held && !pop));
            assert (!(start && held));
          end
        end

      end else begin : g_no_beat_register

        assign direct = s2_beat;
        assign beats_pending = 1'b0;
        assign coef_valid = direct;
        assign coef_data = error ? 64'd0 : word;
        assign coef_last = s2_beat_last;

        // Check that no beat has to wait, and that none is released
        always_ff @(posedge clk) begin
          if (rst_n_sync && go && beat && !error) begin
            assert (!beat_wait && !beat_release);
          end
        end
      end

      assign coef_error = direct && error;
    end else begin : g_no_coef
      assign coef_valid = 1'b0;
      assign coef_data = 64'd0;
      assign coef_last = 1'b0;
      assign coef_error = 1'b0;
      assign beats_pending = 1'b0;
    end

    // Check the read schedule: one read a cycle at most, and the read-ahead register free when loaded
    always_ff @(posedge clk) begin
      if (rst_n_sync) begin
        assert (!(s2_ahead_load && s2_ahead_use));
        assert (!(read_valid && read_ahead && SLOTS != 3));
      end
    end

  end

  // Derive the operand fields
  assign operand_valid = s2_operand;
  assign operand_index = s2_index;
  assign operand_offset = s2_offset;
  assign operand_first = (s2_index == 5'd0);
  assign operand_last = (s2_index == index_end);
  assign operand_group = s2_group;

  // Check the pass geometry, the group rule, and that no pass starts over one still in flight
  always_ff @(posedge clk) begin
    if (rst_n_sync) begin
      assert (!(start && !drained));
      assert (!(active && !error && (log2_length < 3'd2 || log2_lines < 3'd2)));
      assert (!(STRIDED && active && prefetch));
      if (active && operand_cycle) begin
        assert (group.count != 4'd0 && group.count <= 4'(LANES));
        assert (group.slots != 2'd0 && !(SLOTS == 2 && group.slots == 2'd3));
        assert ({1'b0, group.line} + 6'(group.slots) <= line_count);
        assert ((group.offset >> log2_length) == 5'd0);
      end
    end
  end

endmodule
