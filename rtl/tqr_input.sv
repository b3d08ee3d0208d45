// Descriptor and sample input
module tqr_input
  import tqr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [1:0]  desc_width,
  input  logic [1:0]  desc_height,
  input  logic [1:0]  desc_split_kind,
  input  logic        desc_split_dir,
  input  logic        desc_split_pos,
  input  logic        desc_intra,
  input  logic        desc_implicit,
  input  logic [6:0]  desc_qp,
  input  logic        desc_reuse,
  input  logic [7:0]  desc_tag,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [79:0] smp_orig,
  input  logic [79:0] smp_pred,

  input  logic        implicit_en,
  input  logic [8:0]  dz_intra,
  input  logic [8:0]  dz_inter,
  input  logic        settings_valid,

  input  logic [3:0]  ring_free,
  output logic        desc_push,
  output desc_t       desc_data,

  input  logic        smp_unit_valid,
  input  logic        smp_unit_drain,
  input  logic [7:0]  smp_unit_base,
  input  logic [1:0]  smp_unit_wcode,
  input  logic [1:0]  smp_unit_hcode,
  output logic        smp_unit_done,

  output logic        resid_wr_valid,
  output logic [7:0]  resid_wr_addr,
  output logic [63:0] resid_wr_data,
  input  logic        resid_wr_ready,

  output logic        pred_wr_valid,
  output logic [7:0]  pred_wr_addr,
  output logic [63:0] pred_wr_data,
  input  logic        pred_wr_ready
);

  // Queue depths that keep one beat in two cycles flowing
  localparam int RESID_DEPTH = 3;
  localparam int PRED_DEPTH = 4;

  logic        desc_valid_port;
  logic        desc_offered;
  logic        desc_enable;
  logic        desc_clk;
  logic [3:0]  desc_claimed;

  logic        smp_valid_port;
  logic        smp_offered;
  logic        smp_enable;
  logic        smp_clk;
  logic [79:0] orig_port;
  logic [79:0] pred_port;

  logic        take;
  logic        take_write;
  logic [2:0]  beats_log2;
  logic [6:0]  beat_mask;
  logic [6:0]  beat_count;
  logic        last_beat;
  logic [6:0]  beat_address;
  logic        all_taken;
  logic        unit_finished;
  logic        room;

  logic [87:0] resid_beat;
  logic [2:0]  resid_reserved;
  logic        resid_written;
  logic [43:0] resid_fields;

  logic        pred_first_valid;
  logic        pred_first_enable;
  logic        pred_first_clk;
  logic [6:0]  pred_first_beat;
  logic [79:0] pred_first_samples;
  logic        pred_second_valid;
  logic        pred_second_enable;
  logic        pred_second_clk;
  logic [6:0]  pred_second_beat;
  logic [79:0] pred_second_samples;
  logic [2:0]  pred_reserved;
  logic        pred_written;
  logic [39:0] pred_fields;

  // Descriptor port registers
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      desc_valid_port <= 1'b0;
      desc_offered <= 1'b0;
    end else begin
      desc_valid_port <= desc_valid;
      desc_offered <= desc_ready;
    end
  end

  // Capture fields and settings only in cycles that can take a descriptor
  assign desc_enable = desc_ready || !rst_n_sync;

  tqr_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_enable),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_data.width_code <= desc_width;
    desc_data.height_code <= desc_height;
    desc_data.split_kind <= desc_split_kind;
    desc_data.split_dir <= desc_split_dir;
    desc_data.split_pos <= desc_split_pos;
    desc_data.intra <= desc_intra;
    desc_data.implicit <= desc_implicit;
    desc_data.qp <= desc_qp;
    desc_data.reuse <= desc_reuse;
    desc_data.tag <= desc_tag;
    desc_data.implicit_en <= implicit_en;
    desc_data.dz_intra <= dz_intra;
    desc_data.dz_inter <= dz_inter;
  end

  assign desc_push = desc_valid_port && desc_offered;

  // Keep room in the ring for the descriptor being pushed, the one that may be taken now, and the next
  assign desc_claimed = 4'(desc_push) + 4'(desc_ready);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= settings_valid && ring_free > desc_claimed;
    end
  end

  // Sample port registers
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      smp_valid_port <= 1'b0;
      smp_offered <= 1'b0;
    end else begin
      smp_valid_port <= smp_valid;
      smp_offered <= smp_ready;
    end
  end

  assign smp_enable = smp_ready || !rst_n_sync;

  tqr_clock_gate u_smp_gate (
    .clk         (clk),
    .enable      (smp_enable),
    .test_enable (scan_en),
    .gated_clk   (smp_clk)
  );

  always_ff @(posedge smp_clk) begin
    orig_port <= smp_orig;
    pred_port <= smp_pred;
  end

  assign take = smp_valid_port && smp_offered;
  assign take_write = take && !smp_unit_drain;

  // Beat position in the unit
  assign beats_log2 = 3'(smp_unit_wcode) + 3'(smp_unit_hcode) + 3'd1;
  assign beat_mask = 7'((8'd1 << beats_log2) - 8'd1);
  assign last_beat = &(beat_count | ~beat_mask);
  assign beat_address = smp_unit_base[7:1] + beat_count;

  // Finish the unit once its last beat is in both memories
  assign unit_finished = all_taken && resid_reserved == '0 && pred_reserved == '0;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      beat_count <= '0;
      all_taken <= 1'b0;
      smp_unit_done <= 1'b0;
    end else begin
      if (take) begin
        beat_count <= last_beat ? '0 : beat_count + 1'b1;
      end

      if (take && last_beat) begin
        all_taken <= 1'b1;
      end else if (unit_finished) begin
        all_taken <= 1'b0;
      end

      smp_unit_done <= unit_finished;
    end
  end

  // Reserve queue room for every beat from the cycle it is seen until its second word is written
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      resid_reserved <= '0;
      pred_reserved <= '0;
    end else begin
      resid_reserved <= resid_reserved + 3'(take_write) - 3'(resid_written);
      pred_reserved <= pred_reserved + 3'(take_write) - 3'(pred_written);
    end
  end

  assign room = resid_reserved + 3'(take_write) < 3'(RESID_DEPTH) && pred_reserved + 3'(take_write) < 3'(PRED_DEPTH);

  // Offer a beat at most every other cycle, because a beat taken now is seen only in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= smp_unit_valid && !smp_ready && !smp_unit_done && !all_taken && !(take && last_beat) && room;
    end
  end

  // Form residuals
  for (genvar sample = 0; sample < 8; sample++) begin : g_residual
    assign resid_beat[11*sample +: 11] = {1'b0, orig_port[10*sample +: 10]} - {1'b0, pred_port[10*sample +: 10]};
  end

  // Residual queue
  tqr_beat_queue #(
    .DEPTH       (RESID_DEPTH),
    .FIELD_WIDTH (11)
  ) u_resid_queue (
    .clk          (clk),
    .rst_n_sync   (rst_n_sync),
    .scan_en      (scan_en),
    .push         (take_write),
    .push_beat    (beat_address),
    .push_fields  (resid_beat),
    .word_valid   (resid_wr_valid),
    .word_address (resid_wr_addr),
    .word_fields  (resid_fields),
    .word_ready   (resid_wr_ready),
    .beat_written (resid_written)
  );

  for (genvar sample = 0; sample < 4; sample++) begin : g_resid_word
    assign resid_wr_data[16*sample +: 16] = {{5{resid_fields[11*sample+10]}}, resid_fields[11*sample +: 11]};
  end

  // Carry the prediction south through two plain stages
  assign pred_first_enable = take_write || !rst_n_sync;
  assign pred_second_enable = pred_first_valid || !rst_n_sync;

  tqr_clock_gate u_pred_first_gate (
    .clk         (clk),
    .enable      (pred_first_enable),
    .test_enable (scan_en),
    .gated_clk   (pred_first_clk)
  );

  tqr_clock_gate u_pred_second_gate (
    .clk         (clk),
    .enable      (pred_second_enable),
    .test_enable (scan_en),
    .gated_clk   (pred_second_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      pred_first_valid <= 1'b0;
      pred_second_valid <= 1'b0;
    end else begin
      pred_first_valid <= take_write;
      pred_second_valid <= pred_first_valid;
    end
  end

  always_ff @(posedge pred_first_clk) begin
    pred_first_beat <= beat_address;
    pred_first_samples <= pred_port;
  end

  always_ff @(posedge pred_second_clk) begin
    pred_second_beat <= pred_first_beat;
    pred_second_samples <= pred_first_samples;
  end

  // Prediction queue
  tqr_beat_queue #(
    .DEPTH       (PRED_DEPTH),
    .FIELD_WIDTH (10)
  ) u_pred_queue (
    .clk          (clk),
    .rst_n_sync   (rst_n_sync),
    .scan_en      (scan_en),
    .push         (pred_second_valid),
    .push_beat    (pred_second_beat),
    .push_fields  (pred_second_samples),
    .word_valid   (pred_wr_valid),
    .word_address (pred_wr_addr),
    .word_fields  (pred_fields),
    .word_ready   (pred_wr_ready),
    .beat_written (pred_written)
  );

  for (genvar sample = 0; sample < 4; sample++) begin : g_pred_word
    assign pred_wr_data[16*sample +: 16] = {6'b0, pred_fields[10*sample +: 10]};
  end

  // A unit's beats are taken only while it is offered, and never past its last
  beat_in_unit : assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1) !take || (smp_unit_valid && !all_taken));

endmodule
