// Reconstruction stage
module tqr_recon (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         scan_en,

  input  logic         unit_valid,
  output logic         unit_ready,
  input  logic         unit_error,
  input  logic [7:0]   unit_tag,
  input  logic [1:0]   unit_wcode,
  input  logic [1:0]   unit_hcode,
  input  logic [4:0]   unit_x0,
  input  logic [4:0]   unit_y0,
  input  logic [2:0]   unit_log2w,
  input  logic [2:0]   unit_log2h,
  input  logic [7:0]   unit_base,
  output logic         unit_done,

  input  logic         res_valid,
  input  logic [63:0]  res_data,
  output logic         entry_free,

  output logic         pred_ce,
  output logic         pred_we,
  output logic [7:0]   pred_addr,
  output logic [63:0]  pred_wdata,
  input  logic [63:0]  pred_rdata,

  input  logic         pred_wr_valid,
  input  logic [7:0]   pred_wr_addr,
  input  logic [63:0]  pred_wr_data,
  output logic         pred_wr_ready,

  output logic         rec_valid,
  output logic [79:0]  rec_data,
  output logic         rec_last,
  output logic         rec_error,
  output logic [7:0]   rec_tag
);

  // Words of prediction read ahead of use
  localparam int PREFETCH_DEPTH = 4;

  typedef struct packed {
    logic       error;
    logic [7:0] tag;
    logic [1:0] wcode;
    logic [1:0] hcode;
    logic [7:0] base;
    logic [2:0] column_first;
    logic [3:0] column_end;
    logic [4:0] row_first;
    logic [5:0] row_end;
  } unit_t;

  unit_t       units [2];
  logic [1:0]  unit_held;
  logic [1:0]  unit_held_next;
  logic [1:0]  unit_issued;
  logic        load_pointer;
  logic        issue_pointer;
  logic        consume_pointer;
  logic        unit_take;
  unit_t       unit_in;

  logic        issue_pending;
  logic        issue_now;
  logic        issue_skip;
  logic [7:0]  issue_word;
  logic [3:0]  issue_words_log2;
  logic [7:0]  issue_mask;
  logic        issue_last;
  logic [2:0]  issue_credit;

  logic        read_request;
  logic [7:0]  read_address;
  logic        write_take;
  logic        write_enable;
  logic        write_clk;
  logic [39:0] write_fields;
  logic        read_returning;

  logic [39:0] prefetch [PREFETCH_DEPTH];
  logic [1:0]  prefetch_write_pointer;
  logic [1:0]  prefetch_read_pointer;
  logic [2:0]  prefetch_count;
  logic [39:0] prefetch_head;

  logic [43:0] residual_entries [16];
  logic [43:0] residual_in;
  logic [3:0]  entry_write_pointer;
  logic [3:0]  entry_read_pointer;
  logic [4:0]  entry_count;
  logic [43:0] entry_head;

  logic [2:0]  column;
  logic [4:0]  row;
  logic        second_word;
  logic [2:0]  column_mask;
  logic [4:0]  row_mask;
  logic        last_column;
  logic        last_word;
  logic        row_inside;
  logic        column_inside;
  logic        in_region;
  logic        consume_word;
  logic        consume_entry;
  logic        emit_error;
  logic        unit_finished;
  logic        operand_enable;
  logic        operand_clk;
  logic        operand_valid;
  logic        operand_error;
  logic        operand_second;
  logic        operand_last;
  logic [7:0]  operand_tag;
  logic [39:0] operand_prediction;
  logic [43:0] operand_residual;
  logic [39:0] word_result;
  logic        emit_beat;
  logic        beat_out;
  logic        first_half_enable;
  logic        first_half_clk;
  logic [39:0] first_half;
  logic        output_enable;
  logic        output_clk;

  // Unit queue
  assign unit_take = unit_valid && unit_ready;

  assign unit_in.error = unit_error;
  assign unit_in.tag = unit_tag;
  assign unit_in.wcode = unit_wcode;
  assign unit_in.hcode = unit_hcode;
  assign unit_in.base = unit_base;
  assign unit_in.column_first = unit_x0[4:2];
  assign unit_in.column_end = {1'b0, unit_x0[4:2]} + (4'd1 << (unit_log2w - 3'd2));
  assign unit_in.row_first = unit_y0;
  assign unit_in.row_end = {1'b0, unit_y0} + (6'd1 << unit_log2h);

  always_ff @(posedge clk) begin
    if (unit_take) begin
      units[load_pointer] <= unit_in;
    end
  end

  // Track held and issued units
  always_comb begin
    unit_held_next = unit_held;
    if (unit_take) begin
      unit_held_next[load_pointer] = 1'b1;
    end
    if (unit_finished) begin
      unit_held_next[consume_pointer] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      unit_held <= '0;
      unit_issued <= '0;
      load_pointer <= 1'b0;
      issue_pointer <= 1'b0;
      consume_pointer <= 1'b0;
      unit_ready <= 1'b0;
    end else begin
      unit_held <= unit_held_next;
      unit_ready <= !(&unit_held_next);

      if (unit_take) begin
        unit_issued[load_pointer] <= 1'b0;
        load_pointer <= !load_pointer;
      end

      if (issue_skip || (issue_now && issue_last)) begin
        unit_issued[issue_pointer] <= 1'b1;
        issue_pointer <= !issue_pointer;
      end

      if (unit_finished) begin
        consume_pointer <= !consume_pointer;
      end
    end
  end

  // Prediction read issue
  assign issue_pending = unit_held[issue_pointer] && !unit_issued[issue_pointer];
  assign issue_skip = issue_pending && units[issue_pointer].error;

  assign issue_words_log2 = 4'(units[issue_pointer].wcode) + 4'(units[issue_pointer].hcode) + 4'd2;
  assign issue_mask = 8'((9'd1 << issue_words_log2) - 9'd1);
  assign issue_last = &(issue_word | ~issue_mask);

  // Read while a prefetch entry is free or is being emptied now
  assign issue_now = issue_pending && !units[issue_pointer].error &&
                     (issue_credit != 3'(PREFETCH_DEPTH) || consume_word);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      issue_word <= '0;
      issue_credit <= '0;
      read_request <= 1'b0;
      pred_wr_ready <= 1'b0;
    end else begin
      if (issue_now) begin
        issue_word <= issue_last ? '0 : issue_word + 1'b1;
      end
      issue_credit <= issue_credit + 3'(issue_now) - 3'(consume_word);
      read_request <= issue_now;
      pred_wr_ready <= !issue_now;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= units[issue_pointer].base + issue_word;
  end

  // Prediction memory port, reads first
  assign write_take = pred_wr_valid && pred_wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      pred_ce <= 1'b0;
      pred_we <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      pred_ce <= read_request || write_take;
      pred_we <= write_take;
      read_returning <= pred_ce && !pred_we;
    end
  end

  always_ff @(posedge clk) begin
    pred_addr <= read_request ? read_address : pred_wr_addr;
  end

  assign write_enable = write_take || !rst_n_sync;

  tqr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Keep the 10-bit samples only, because the upper bits of each field are always zero
  for (genvar sample = 0; sample < 4; sample++) begin : g_write_fields
    always_ff @(posedge write_clk) begin
      write_fields[10*sample +: 10] <= pred_wr_data[16*sample +: 10];
    end

    assign pred_wdata[16*sample +: 16] = {6'b0, write_fields[10*sample +: 10]};
  end

  // Prefetch buffer
  for (genvar entry = 0; entry < PREFETCH_DEPTH; entry++) begin : g_prefetch
    logic        entry_enable;
    logic        entry_clk;
    logic [39:0] entry_data;

    assign entry_enable = (read_returning && prefetch_write_pointer == 2'(entry)) || !rst_n_sync;

    tqr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    for (genvar sample = 0; sample < 4; sample++) begin : g_sample
      always_ff @(posedge entry_clk) begin
        entry_data[10*sample +: 10] <= pred_rdata[16*sample +: 10];
      end
    end

    assign prefetch[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      prefetch_write_pointer <= '0;
      prefetch_read_pointer <= '0;
      prefetch_count <= '0;
    end else begin
      if (read_returning) begin
        prefetch_write_pointer <= prefetch_write_pointer + 1'b1;
      end
      if (consume_word) begin
        prefetch_read_pointer <= prefetch_read_pointer + 1'b1;
      end
      prefetch_count <= prefetch_count + 3'(read_returning) - 3'(consume_word);
    end
  end

  assign prefetch_head = prefetch[prefetch_read_pointer];

  // Saturate residuals to 11 bits on entry. The sum is clipped to 0..1023, so no result changes
  for (genvar sample = 0; sample < 4; sample++) begin : g_saturate
    logic [15:0] value;
    logic        in_range;

    assign value = res_data[16*sample +: 16];
    assign in_range = value[15:10] == {6{value[10]}};
    assign residual_in[11*sample +: 11] = in_range ? value[10:0] : {value[15], {10{!value[15]}}};
  end

  // Residual queue
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [43:0] entry_data;

    assign entry_enable = (res_valid && entry_write_pointer == 4'(entry)) || !rst_n_sync;

    tqr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= residual_in;
    end

    assign residual_entries[entry] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      entry_write_pointer <= '0;
      entry_read_pointer <= '0;
      entry_count <= '0;
      entry_free <= 1'b0;
    end else begin
      if (res_valid) begin
        entry_write_pointer <= entry_write_pointer + 1'b1;
      end
      if (consume_entry) begin
        entry_read_pointer <= entry_read_pointer + 1'b1;
      end
      entry_count <= entry_count + 5'(res_valid) - 5'(consume_entry);
      entry_free <= consume_entry;
    end
  end

  assign entry_head = residual_entries[entry_read_pointer];

  // Word position in the unit
  assign column_mask = 3'((4'd1 << units[consume_pointer].wcode) - 4'd1);
  assign row_mask = 5'((6'd4 << units[consume_pointer].hcode) - 6'd1);
  assign last_column = &(column | ~column_mask);
  assign last_word = last_column && &(row | ~row_mask);

  assign row_inside = row >= units[consume_pointer].row_first && {1'b0, row} < units[consume_pointer].row_end;
  assign column_inside = column >= units[consume_pointer].column_first &&
                         {1'b0, column} < units[consume_pointer].column_end;
  assign in_region = row_inside && column_inside;

  // Take one word a cycle, waiting only for its prediction and, inside the region, its residuals
  assign emit_error = unit_held[consume_pointer] && units[consume_pointer].error;
  assign consume_word = unit_held[consume_pointer] && !units[consume_pointer].error && prefetch_count != '0 &&
                        (!in_region || entry_count != '0);
  assign consume_entry = consume_word && in_region;
  assign unit_finished = emit_error || (consume_word && last_word);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      column <= '0;
      row <= '0;
      second_word <= 1'b0;
    end else if (consume_word) begin
      second_word <= !second_word;
      if (last_word) begin
        column <= '0;
        row <= '0;
      end else if (last_column) begin
        column <= '0;
        row <= row + 1'b1;
      end else begin
        column <= column + 1'b1;
      end
    end
  end

  // Register the word's operands, so the queue select and the sum take one cycle each
  assign operand_enable = consume_word || emit_error || !rst_n_sync;

  tqr_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      operand_valid <= 1'b0;
      operand_error <= 1'b0;
    end else begin
      operand_valid <= consume_word;
      operand_error <= emit_error;
    end
  end

  always_ff @(posedge operand_clk) begin
    operand_second <= second_word;
    operand_last <= unit_finished;
    operand_tag <= units[consume_pointer].tag;
    operand_prediction <= prefetch_head;
    operand_residual <= in_region ? entry_head : '0;
  end

  // Add and clip
  for (genvar sample = 0; sample < 4; sample++) begin : g_sum
    logic [10:0] residual;
    logic [11:0] total;

    assign residual = operand_residual[11*sample +: 11];
    assign total = {2'b00, operand_prediction[10*sample +: 10]} + {residual[10], residual};
    assign word_result[10*sample +: 10] = total[11] ? 10'd0 : (total[10] ? 10'd1023 : total[9:0]);
  end

  assign emit_beat = operand_valid && operand_second;
  assign beat_out = emit_beat || operand_error;

  // Hold the first word of a beat
  assign first_half_enable = (operand_valid && !operand_second) || !rst_n_sync;

  tqr_clock_gate u_first_half_gate (
    .clk         (clk),
    .enable      (first_half_enable),
    .test_enable (scan_en),
    .gated_clk   (first_half_clk)
  );

  always_ff @(posedge first_half_clk) begin
    first_half <= word_result;
  end

  // Output beat
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      rec_valid <= 1'b0;
      rec_last <= 1'b0;
      rec_error <= 1'b0;
      unit_done <= 1'b0;
    end else begin
      rec_valid <= beat_out;
      rec_last <= beat_out && operand_last;
      rec_error <= operand_error;
      unit_done <= beat_out && operand_last;
    end
  end

  // Clock the data flops for a beat and once more to clear them
  assign output_enable = beat_out || rec_valid || !rst_n_sync;

  tqr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n_sync) begin
      rec_data <= '0;
      rec_tag <= '0;
    end else begin
      rec_data <= emit_beat ? {word_result, first_half} : '0;
      rec_tag <= beat_out ? operand_tag : '0;
    end
  end

  // The second pass issues a group only against free values, so the queue never overflows
  no_residual_overflow : assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1) !res_valid || entry_count <= 5'd15);

  no_prefetch_overflow : assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1) !read_returning || prefetch_count != 3'(PREFETCH_DEPTH) || consume_word);

endmodule
