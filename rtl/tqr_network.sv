// Permutation network
module tqr_network
  import tqr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n_sync,
  input  logic                  scan_en,

  // Pass starts
  input  logic                  row_start,
  input  logic                  column_start,
  input  logic                  first_start,
  input  logic                  second_start,
  input  logic                  start_buffer,
  input  fwd_unit_t             fwd_unit,
  input  inv_unit_t             inv_unit,
  output logic [3:0]            pass_busy,
  output logic [3:0]            pass_finishing,
  output logic [3:0]            pass_drained,

  // Bank ownership
  input  logic [7:0]            bank_readable,
  input  logic [7:0]            bank_writing,
  output logic [7:0]            bank_read,
  output logic [7:0]            bank_read_last,
  output logic [7:0]            bank_write_last,
  output logic                  coef_error_sent,

  // Residual memory
  output logic                  resid_ce,
  output logic                  resid_we,
  output logic [7:0]            resid_addr,
  output logic [63:0]           resid_wdata,
  input  logic [63:0]           resid_rdata,
  input  logic                  resid_wr_valid,
  input  logic [7:0]            resid_wr_addr,
  input  logic [63:0]           resid_wr_data,
  output logic                  resid_wr_ready,

  // Transpose banks
  output logic [3:0]            fwd_bank_ce,
  output logic [3:0]            fwd_bank_we,
  output logic [3:0][6:0]       fwd_bank_addr,
  output logic [3:0][63:0]      fwd_bank_wdata,
  input  logic [3:0][63:0]      fwd_bank_rdata,
  output logic [3:0]            inv_bank_ce,
  output logic [3:0]            inv_bank_we,
  output logic [3:0][6:0]       inv_bank_addr,
  output logic [3:0][63:0]      inv_bank_wdata,
  input  logic [3:0][63:0]      inv_bank_rdata,

  // Forward engine
  output logic                  fwd_op_valid,
  output logic [SLOTS*16-1:0]   fwd_op_data,
  output logic [4:0]            fwd_op_index,
  output logic [4:0]            fwd_op_offset,
  output logic [1:0]            fwd_op_kernel,
  output logic [2:0]            fwd_op_log2n,
  output logic                  fwd_op_first,
  output logic                  fwd_op_last,
  output logic [4:0]            fwd_op_shift,
  output fwd_tag_t              fwd_op_tag,
  input  logic                  fwd_res_valid,
  input  logic [LANES*16-1:0]   fwd_res_data,
  input  fwd_tag_t              fwd_res_tag,

  // Quantizer
  output logic                  quant_in_valid,
  output logic [LANES*16-1:0]   quant_in_data,
  output logic [3:0]            quant_in_count,
  output logic                  quant_in_first,
  output logic                  quant_in_last,
  output logic [6:0]            quant_in_qp,
  output logic [8:0]            quant_in_deadzone,
  output logic [2:0]            quant_in_log2w,
  output logic [2:0]            quant_in_log2h,
  output logic                  quant_in_parity_enable,
  output logic                  quant_in_parity_odd,
  input  logic                  quant_out_valid,
  input  logic [LANES*16-1:0]   quant_out_data,
  input  logic [3:0]            quant_out_count,
  input  logic                  quant_out_first,
  input  logic                  quant_out_last,
  input  logic                  quant_adjust_valid,
  input  logic                  quant_adjust,

  // Dequantizer, in front of the inverse engine
  output logic                  dequant_in_valid,
  output logic [SLOTS*16-1:0]   dequant_in_level,
  output logic [15:0]           dequant_in_scale,
  output logic [3:0]            dequant_in_shift,
  output logic                  dequant_in_odd_area,
  output inv_side_t             dequant_in_side,

  // Inverse engine results
  input  logic                  inv_res_valid,
  input  logic [LANES*16-1:0]   inv_res_data,
  input  inv_tag_t              inv_res_tag,

  // Reconstruction
  output logic                  recon_res_valid,
  output logic [63:0]           recon_res_data,
  input  logic                  recon_entry_free,

  // Coefficients
  output logic                  coef_valid,
  output logic [63:0]           coef_data,
  output logic                  coef_last,
  output logic                  coef_error,
  output logic [7:0]            coef_tag
);

  // Row pass
  logic                row_buffer;
  logic [1:0]          row_kernel;
  logic [2:0]          row_log2n;
  logic [7:0]          row_offset;
  logic                row_read_valid;
  logic [7:0]          row_read_address;
  logic                row_operand_valid;
  logic [SLOTS*16-1:0] row_data;
  logic [4:0]          row_index;
  logic [4:0]          row_group_offset;
  logic                row_first;
  logic                row_last;
  group_tag_t          row_group;
  logic                row_unused_read_bank;
  logic [1:0]          row_unused_read_last;
  logic                row_unused_group_issue;
  logic [3:0]          row_unused_group_count;
  logic                row_unused_word_bank;
  logic                row_unused_coef_valid;
  logic [63:0]         row_unused_coef_data;
  logic                row_unused_coef_last;
  logic                row_unused_coef_error;

  // Column pass
  logic                column_buffer;
  logic [1:0]          column_kernel;
  logic [2:0]          column_log2w;
  logic [2:0]          column_log2h;
  logic [6:0]          column_qp;
  logic [8:0]          column_deadzone;
  logic                column_parity_enable;
  logic                column_parity_odd;
  logic                column_read_valid;
  logic                column_read_bank;
  logic [7:0]          column_read_address;
  logic [1:0]          column_read_last;
  logic                column_word_bank;
  logic [63:0]         column_word;
  logic                column_operand_valid;
  logic [SLOTS*16-1:0] column_data;
  logic [4:0]          column_index;
  logic [4:0]          column_group_offset;
  logic                column_first;
  logic                column_last;
  group_tag_t          column_group;
  logic                column_unused_group_issue;
  logic [3:0]          column_unused_group_count;
  logic                column_unused_coef_valid;
  logic [63:0]         column_unused_coef_data;
  logic                column_unused_coef_last;
  logic                column_unused_coef_error;

  // First pass
  logic [1:0]          first_kernel;
  logic [2:0]          first_log2w;
  logic [2:0]          first_log2h;
  logic [6:0]          first_qp;
  logic [15:0]         first_scale;
  logic [3:0]          first_shift;
  logic                first_odd_area;
  logic [7:0]          first_tag;
  logic                first_read_valid;
  logic                first_read_bank;
  logic [7:0]          first_read_address;
  logic [1:0]          first_read_last;
  logic                first_word_bank;
  logic                first_operand_valid;
  logic [SLOTS*16-1:0] first_data;
  logic [4:0]          first_index;
  logic [4:0]          first_group_offset;
  logic                first_first;
  logic                first_last;
  group_tag_t          first_group;
  logic                first_coef_valid;
  logic [63:0]         first_coef_data;
  logic                first_coef_last;
  logic                first_coef_error;
  logic                first_unused_group_issue;
  logic [3:0]          first_unused_group_count;

  // Second pass
  logic [1:0]          second_kernel;
  logic [2:0]          second_log2n;
  logic                second_read_valid;
  logic                second_read_bank;
  logic [7:0]          second_read_address;
  logic [1:0]          second_read_last;
  logic                second_group_issue;
  logic [3:0]          second_group_count;
  logic                second_word_bank;
  logic                second_operand_valid;
  logic [SLOTS*16-1:0] second_data;
  logic [4:0]          second_index;
  logic [4:0]          second_group_offset;
  logic                second_first;
  logic                second_last;
  group_tag_t          second_group;
  logic                second_unused_coef_valid;
  logic [63:0]         second_unused_coef_data;
  logic                second_unused_coef_last;
  logic                second_unused_coef_error;

  // Reconstruction credits, in values
  logic [6:0]          credits;

  // Parity adjustment of the block in X
  logic                x_adjust;
  logic                x_levels_written;
  logic                x_adjust_known;
  logic                x_full;

  // Operand registers
  logic                fwd_next_valid;
  logic                fwd_operand_clk;
  logic                inv_next_valid;
  logic                inv_operand_clk;

  // Write-back to A and B
  logic                ab_in_valid;
  logic                ab_valid;
  logic [63:0]         ab_data;
  logic [7:0]          ab_word;
  logic                ab_last;
  logic [7:0]          ab_first_words;
  logic                ab_bank;
  logic [6:0]          ab_address;
  logic                ab_clk;
  logic [63:0]         fwd_wdata;

  // Write-back to X
  logic                x_valid;
  logic [63:0]         x_data;
  logic [7:0]          x_word;
  logic                x_last;
  logic [7:0]          x_first_words;
  logic                x_bank;
  logic [6:0]          x_address;
  logic                x_clk;
  logic [63:0]         x_wdata;

  // Write-back to Y
  logic                y_in_valid;
  logic                y_valid;
  logic [63:0]         y_data;
  logic [7:0]          y_word;
  logic                y_last;
  logic [7:0]          y_first_words;
  logic                y_bank;
  logic [6:0]          y_address;
  logic                y_clk;
  logic [63:0]         y_wdata;

  // Write-back to reconstruction
  logic                recon_in_valid;
  logic [7:0]          recon_unused_word;
  logic                recon_unused_last;

  // Coefficient port
  logic                coef_clk;

  // Residual memory port
  logic                resid_write;
  logic                resid_clk;

  // Bank ports
  logic [7:0]          ab_bank_write;
  logic [7:0]          x_bank_write;
  logic [7:0]          y_bank_write;
  logic [7:0]          bank_write;
  logic [7:0]          bank_read_now;

  // Row pass: horizontal forward transform of the residual region into A or B
  assign row_offset = fwd_unit.base + ({5'd0, fwd_unit.region.y0_quad} << ({1'b0, fwd_unit.width_code} + 3'd2)) +
                      {5'd0, fwd_unit.region.x0_quad};

  always_ff @(posedge clk) begin
    if (row_start) begin
      row_buffer <= start_buffer;
      row_kernel <= fwd_unit.kernel_h;
      row_log2n <= fwd_unit.region.log2w;
    end
  end

  tqr_issue #(
    .STRIDED (1'b0),
    .LEVELS  (1'b0)
  ) u_row_issue (
    .clk               (clk),
    .rst_n_sync        (rst_n_sync),
    .scan_en           (scan_en),
    .start             (row_start),
    .start_error       (1'b0),
    .start_log2_length (fwd_unit.region.log2w),
    .start_log2_lines  (fwd_unit.region.log2h),
    .start_read_offset (row_offset),
    .start_read_shift  ({1'b0, fwd_unit.width_code}),
    .start_read_split  (6'd32),
    .busy              (pass_busy[PASS_ROW]),
    .finishing         (pass_finishing[PASS_ROW]),
    .drained           (pass_drained[PASS_ROW]),
    .read_allowed      (2'b11),
    .group_allowed     (1'b1),
    .read_valid        (row_read_valid),
    .read_bank         (row_unused_read_bank),
    .read_address      (row_read_address),
    .read_last         (row_unused_read_last),
    .group_issue       (row_unused_group_issue),
    .group_count       (row_unused_group_count),
    .word_bank         (row_unused_word_bank),
    .read_word         (resid_rdata),
    .adjust            (1'b0),
    .operand_valid     (row_operand_valid),
    .operand_data      (row_data),
    .operand_index     (row_index),
    .operand_offset    (row_group_offset),
    .operand_first     (row_first),
    .operand_last      (row_last),
    .operand_group     (row_group),
    .coef_valid        (row_unused_coef_valid),
    .coef_data         (row_unused_coef_data),
    .coef_last         (row_unused_coef_last),
    .coef_error        (row_unused_coef_error)
  );

  // Column pass: vertical forward transform of A or B, on to the quantizer
  always_ff @(posedge clk) begin
    if (column_start) begin
      column_buffer <= start_buffer;
      column_kernel <= fwd_unit.kernel_v;
      column_log2w <= fwd_unit.region.log2w;
      column_log2h <= fwd_unit.region.log2h;
      column_qp <= fwd_unit.qp;
      column_deadzone <= fwd_unit.deadzone;
      column_parity_enable <= fwd_unit.parity_enable;
      column_parity_odd <= fwd_unit.parity_odd;
    end
  end

  tqr_issue #(
    .STRIDED (1'b1),
    .LEVELS  (1'b0)
  ) u_column_issue (
    .clk               (clk),
    .rst_n_sync        (rst_n_sync),
    .scan_en           (scan_en),
    .start             (column_start),
    .start_error       (1'b0),
    .start_log2_length (fwd_unit.region.log2h),
    .start_log2_lines  (fwd_unit.region.log2w),
    .start_read_offset (8'd0),
    .start_read_shift  (3'd0),
    .start_read_split  (6'd1 << (fwd_unit.region.log2h - 3'd1)),
    .busy              (pass_busy[PASS_COLUMN]),
    .finishing         (pass_finishing[PASS_COLUMN]),
    .drained           (pass_drained[PASS_COLUMN]),
    .read_allowed      (column_buffer ? bank_readable[3:2] : bank_readable[1:0]),
    .group_allowed     (1'b1),
    .read_valid        (column_read_valid),
    .read_bank         (column_read_bank),
    .read_address      (column_read_address),
    .read_last         (column_read_last),
    .group_issue       (column_unused_group_issue),
    .group_count       (column_unused_group_count),
    .word_bank         (column_word_bank),
    .read_word         (column_word),
    .adjust            (1'b0),
    .operand_valid     (column_operand_valid),
    .operand_data      (column_data),
    .operand_index     (column_index),
    .operand_offset    (column_group_offset),
    .operand_first     (column_first),
    .operand_last      (column_last),
    .operand_group     (column_group),
    .coef_valid        (column_unused_coef_valid),
    .coef_data         (column_unused_coef_data),
    .coef_last         (column_unused_coef_last),
    .coef_error        (column_unused_coef_error)
  );

  assign column_word = fwd_bank_rdata[{column_buffer, column_word_bank}];

  // First pass: vertical inverse transform of the levels in X into Y, first reads also on coef_
  always_ff @(posedge clk) begin
    if (first_start) begin
      first_kernel <= inv_unit.kernel_v;
      first_log2w <= inv_unit.log2w;
      first_log2h <= inv_unit.log2h;
      first_qp <= inv_unit.qp;
      first_tag <= inv_unit.tag;
    end
  end

  tqr_issue #(
    .STRIDED (1'b0),
    .LEVELS  (1'b1)
  ) u_first_issue (
    .clk               (clk),
    .rst_n_sync        (rst_n_sync),
    .scan_en           (scan_en),
    .start             (first_start),
    .start_error       (inv_unit.error),
    .start_log2_length (inv_unit.log2h),
    .start_log2_lines  (inv_unit.log2w),
    .start_read_offset (8'd0),
    .start_read_shift  (inv_unit.log2h - 3'd2),
    .start_read_split  (6'd1 << (inv_unit.log2w - 3'd1)),
    .busy              (pass_busy[PASS_FIRST]),
    .finishing         (pass_finishing[PASS_FIRST]),
    .drained           (pass_drained[PASS_FIRST]),
    .read_allowed      (bank_readable[BANK_X0+1:BANK_X0]),
    .group_allowed     (1'b1),
    .read_valid        (first_read_valid),
    .read_bank         (first_read_bank),
    .read_address      (first_read_address),
    .read_last         (first_read_last),
    .group_issue       (first_unused_group_issue),
    .group_count       (first_unused_group_count),
    .word_bank         (first_word_bank),
    .read_word         (inv_bank_rdata[{1'b0, first_word_bank}]),
    .adjust            (x_adjust),
    .operand_valid     (first_operand_valid),
    .operand_data      (first_data),
    .operand_index     (first_index),
    .operand_offset    (first_group_offset),
    .operand_first     (first_first),
    .operand_last      (first_last),
    .operand_group     (first_group),
    .coef_valid        (first_coef_valid),
    .coef_data         (first_coef_data),
    .coef_last         (first_coef_last),
    .coef_error        (first_coef_error)
  );

  // Second pass: horizontal inverse transform of Y, on to reconstruction
  always_ff @(posedge clk) begin
    if (second_start) begin
      second_kernel <= inv_unit.kernel_h;
      second_log2n <= inv_unit.log2w;
    end
  end

  tqr_issue #(
    .STRIDED (1'b1),
    .LEVELS  (1'b0)
  ) u_second_issue (
    .clk               (clk),
    .rst_n_sync        (rst_n_sync),
    .scan_en           (scan_en),
    .start             (second_start),
    .start_error       (1'b0),
    .start_log2_length (inv_unit.log2w),
    .start_log2_lines  (inv_unit.log2h),
    .start_read_offset (8'd0),
    .start_read_shift  (3'd0),
    .start_read_split  (y_split(inv_unit.log2w)),
    .busy              (pass_busy[PASS_SECOND]),
    .finishing         (pass_finishing[PASS_SECOND]),
    .drained           (pass_drained[PASS_SECOND]),
    .read_allowed      (bank_readable[BANK_Y0+1:BANK_Y0]),
    .group_allowed     (credits >= 7'(LANES)),
    .read_valid        (second_read_valid),
    .read_bank         (second_read_bank),
    .read_address      (second_read_address),
    .read_last         (second_read_last),
    .group_issue       (second_group_issue),
    .group_count       (second_group_count),
    .word_bank         (second_word_bank),
    .read_word         (inv_bank_rdata[{1'b1, second_word_bank}]),
    .adjust            (1'b0),
    .operand_valid     (second_operand_valid),
    .operand_data      (second_data),
    .operand_index     (second_index),
    .operand_offset    (second_group_offset),
    .operand_first     (second_first),
    .operand_last      (second_last),
    .operand_group     (second_group),
    .coef_valid        (second_unused_coef_valid),
    .coef_data         (second_unused_coef_data),
    .coef_last         (second_unused_coef_last),
    .coef_error        (second_unused_coef_error)
  );

  // Count the values that reconstruction's queue has room for. A group takes its count at issue,
  // so the values that its packer keeps for the next word are covered.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      credits <= 7'd64;
    end else begin
      credits <= credits + (recon_entry_free ? 7'd4 : 7'd0) - (second_group_issue ? 7'(second_group_count) : 7'd0);
    end
  end

  // Forward operand register (engine stage 0)
  assign fwd_next_valid = row_operand_valid || column_operand_valid;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      fwd_op_valid <= 1'b0;
    end else begin
      fwd_op_valid <= fwd_next_valid;
    end
  end

  tqr_clock_gate u_fwd_operand_gate (
    .clk         (clk),
    .enable      (fwd_next_valid || !rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (fwd_operand_clk)
  );

  always_ff @(posedge fwd_operand_clk) begin
    if (row_operand_valid) begin
      fwd_op_data <= row_data;
      fwd_op_index <= row_index;
      fwd_op_offset <= row_group_offset;
      fwd_op_kernel <= row_kernel;
      fwd_op_log2n <= row_log2n;
      fwd_op_first <= row_first;
      fwd_op_last <= row_last;
      fwd_op_shift <= row_shift(row_log2n);
      fwd_op_tag.column <= 1'b0;
      fwd_op_tag.group <= row_group;
    end else begin
      fwd_op_data <= column_data;
      fwd_op_index <= column_index;
      fwd_op_offset <= column_group_offset;
      fwd_op_kernel <= column_kernel;
      fwd_op_log2n <= column_log2h;
      fwd_op_first <= column_first;
      fwd_op_last <= column_last;
      fwd_op_shift <= column_shift(column_log2h);
      fwd_op_tag.column <= 1'b1;
      fwd_op_tag.group <= column_group;
    end
  end

  // Inverse operand register, in front of the dequantizer
  assign inv_next_valid = first_operand_valid || second_operand_valid;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      dequant_in_valid <= 1'b0;
    end else begin
      dequant_in_valid <= inv_next_valid;
    end
  end

  // Look up the dequantizer's scale and shift here, so that its first stage starts from registers. The second
  // pass bypasses it with scale 1 and shift 0, and leaves unchanged with the same latency.
  tqr_dequant_setting u_dequant_setting (
    .qp       (first_qp),
    .log2w    (first_log2w),
    .log2h    (first_log2h),
    .scale    (first_scale),
    .shift    (first_shift),
    .odd_area (first_odd_area)
  );

  // Input contract of the dequantizer
  always_ff @(posedge clk) begin
    if (rst_n_sync && first_operand_valid) begin
      assert (first_qp <= 7'd79)
        else $error("QP out of range");
      assert (first_log2w >= 3'd2 && first_log2w <= 3'd5 && first_log2h >= 3'd2 && first_log2h <= 3'd5)
        else $error("region size out of range");
    end
  end

  tqr_clock_gate u_inv_operand_gate (
    .clk         (clk),
    .enable      (inv_next_valid || !rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (inv_operand_clk)
  );

  always_ff @(posedge inv_operand_clk) begin
    if (first_operand_valid) begin
      dequant_in_level <= first_data;
      dequant_in_scale <= first_scale;
      dequant_in_shift <= first_shift;
      dequant_in_odd_area <= first_odd_area;
      dequant_in_side.index <= first_index;
      dequant_in_side.offset <= first_group_offset;
      dequant_in_side.kernel <= first_kernel;
      dequant_in_side.log2n <= first_log2h;
      dequant_in_side.first <= first_first;
      dequant_in_side.last <= first_last;
      dequant_in_side.shift <= FIRST_SHIFT;
      dequant_in_side.tag.second <= 1'b0;
      dequant_in_side.tag.group <= first_group;
    end else begin
      dequant_in_level <= second_data;
      dequant_in_scale <= 16'd1;
      dequant_in_shift <= 4'd0;
      dequant_in_odd_area <= 1'b0;
      dequant_in_side.index <= second_index;
      dequant_in_side.offset <= second_group_offset;
      dequant_in_side.kernel <= second_kernel;
      dequant_in_side.log2n <= second_log2n;
      dequant_in_side.first <= second_first;
      dequant_in_side.last <= second_last;
      dequant_in_side.shift <= SECOND_SHIFT;
      dequant_in_side.tag.second <= 1'b1;
      dequant_in_side.tag.group <= second_group;
    end
  end

  // Word counts of the first bank of each destination. A and B split at h/2 lines and X at w/2.
  // Y splits at 12 lines for a region 16 wide, so its count is 3h there.
  always_ff @(posedge clk) begin
    if (row_start) begin
      ab_first_words <= 8'd1 << (4'(fwd_unit.region.log2h) + 4'(fwd_unit.region.log2w) - 4'd3);
    end
    if (column_start) begin
      x_first_words <= 8'd1 << (4'(fwd_unit.region.log2h) + 4'(fwd_unit.region.log2w) - 4'd3);
    end
    if (first_start && !inv_unit.error) begin
      if (inv_unit.log2w == 3'd4) begin
        y_first_words <= (8'd3 << inv_unit.log2h);
      end else begin
        y_first_words <= 8'd1 << (4'(inv_unit.log2h) + 4'(inv_unit.log2w) - 4'd3);
      end
    end
  end

  // Row results: pack into words of A or B
  assign ab_in_valid = fwd_res_valid && !fwd_res_tag.column;

  tqr_packer #(
    .LANE_COUNT (LANES)
  ) u_ab_packer (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .in_valid   (ab_in_valid),
    .in_first   (fwd_res_tag.group.first),
    .in_last    (fwd_res_tag.group.last),
    .in_count   (fwd_res_tag.group.count),
    .in_data    (fwd_res_data),
    .out_valid  (ab_valid),
    .out_data   (ab_data),
    .out_word   (ab_word),
    .out_last   (ab_last)
  );

  assign ab_bank = (ab_word >= ab_first_words);
  assign ab_address = 7'(ab_bank ? ab_word - ab_first_words : ab_word);

  tqr_clock_gate u_ab_gate (
    .clk         (clk),
    .enable      (ab_valid || !rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (ab_clk)
  );

  always_ff @(posedge ab_clk) begin
    fwd_wdata <= ab_data;
  end

  // Column results: quantize, then pack the levels into words of X
  assign quant_in_valid = fwd_res_valid && fwd_res_tag.column;
  assign quant_in_data = fwd_res_data;
  assign quant_in_count = fwd_res_tag.group.count;
  assign quant_in_first = fwd_res_tag.group.first;
  assign quant_in_last = fwd_res_tag.group.last;
  assign quant_in_qp = column_qp;
  assign quant_in_deadzone = column_deadzone;
  assign quant_in_log2w = column_log2w;
  assign quant_in_log2h = column_log2h;
  assign quant_in_parity_enable = column_parity_enable;
  assign quant_in_parity_odd = column_parity_odd;

  tqr_packer #(
    .LANE_COUNT (LANES)
  ) u_x_packer (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .in_valid   (quant_out_valid),
    .in_first   (quant_out_first),
    .in_last    (quant_out_last),
    .in_count   (quant_out_count),
    .in_data    (quant_out_data),
    .out_valid  (x_valid),
    .out_data   (x_data),
    .out_word   (x_word),
    .out_last   (x_last)
  );

  assign x_bank = (x_word >= x_first_words);
  assign x_address = 7'(x_bank ? x_word - x_first_words : x_word);

  tqr_clock_gate u_x_gate (
    .clk         (clk),
    .enable      (x_valid || !rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_wdata <= x_data;
  end

  // Keep the block's parity decision for the first pass
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      x_adjust <= 1'b0;
    end else if (quant_adjust_valid) begin
      x_adjust <= quant_adjust;
    end
  end

  // X's second bank is full once its last level word is written and the parity decision is known,
  // whichever comes last
  assign x_full = (x_levels_written || (x_valid && x_last)) && (x_adjust_known || quant_adjust_valid);

  always_ff @(posedge clk) begin
    if (!rst_n_sync || x_full) begin
      x_levels_written <= 1'b0;
      x_adjust_known <= 1'b0;
    end else begin
      x_levels_written <= x_levels_written || (x_valid && x_last);
      x_adjust_known <= x_adjust_known || quant_adjust_valid;
    end
  end

  // First-pass results: pack into words of Y
  assign y_in_valid = inv_res_valid && !inv_res_tag.second;

  tqr_packer #(
    .LANE_COUNT (LANES)
  ) u_y_packer (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .in_valid   (y_in_valid),
    .in_first   (inv_res_tag.group.first),
    .in_last    (inv_res_tag.group.last),
    .in_count   (inv_res_tag.group.count),
    .in_data    (inv_res_data),
    .out_valid  (y_valid),
    .out_data   (y_data),
    .out_word   (y_word),
    .out_last   (y_last)
  );

  assign y_bank = (y_word >= y_first_words);
  assign y_address = 7'(y_bank ? y_word - y_first_words : y_word);

  tqr_clock_gate u_y_gate (
    .clk         (clk),
    .enable      (y_valid || !rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (y_clk)
  );

  always_ff @(posedge y_clk) begin
    y_wdata <= y_data;
  end

  // Second-pass results: pack into entries of reconstruction's queue, in the region's raster order
  assign recon_in_valid = inv_res_valid && inv_res_tag.second;

  tqr_packer #(
    .LANE_COUNT (LANES)
  ) u_recon_packer (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .scan_en    (scan_en),
    .in_valid   (recon_in_valid),
    .in_first   (inv_res_tag.group.first),
    .in_last    (inv_res_tag.group.last),
    .in_count   (inv_res_tag.group.count),
    .in_data    (inv_res_data),
    .out_valid  (recon_res_valid),
    .out_data   (recon_res_data),
    .out_word   (recon_unused_word),
    .out_last   (recon_unused_last)
  );

  // Decode the writes and reads of each bank in this cycle
  always_comb begin
    ab_bank_write = 8'd0;
    ab_bank_write[BANK_A0 + int'({row_buffer, ab_bank})] = ab_valid;
    x_bank_write = 8'd0;
    x_bank_write[BANK_X0 + int'(x_bank)] = x_valid;
    y_bank_write = 8'd0;
    y_bank_write[BANK_Y0 + int'(y_bank)] = y_valid;
    bank_write = ab_bank_write | x_bank_write | y_bank_write;

    bank_read_now = 8'd0;
    bank_read_now[BANK_A0 + int'({column_buffer, column_read_bank})] = column_read_valid;
    bank_read_now[BANK_X0 + int'(first_read_bank)] = first_read_valid;
    bank_read_now[BANK_Y0 + int'(second_read_bank)] = second_read_valid;

    bank_read_last = 8'd0;
    bank_read_last[BANK_A0 + int'({column_buffer, 1'b0})] = column_read_last[0];
    bank_read_last[BANK_A0 + int'({column_buffer, 1'b1})] = column_read_last[1];
    bank_read_last[BANK_X0 +: 2] = first_read_last;
    bank_read_last[BANK_Y0 +: 2] = second_read_last;

    // A first bank is full after its last word, a second bank after the pass's last word
    bank_write_last = 8'd0;
    bank_write_last[BANK_A0 + int'({row_buffer, 1'b0})] = ab_valid && ab_word + 8'd1 == ab_first_words;
    bank_write_last[BANK_A0 + int'({row_buffer, 1'b1})] = ab_valid && ab_last;
    bank_write_last[BANK_X0] = x_valid && x_word + 8'd1 == x_first_words;
    bank_write_last[BANK_X0 + 1] = x_full;
    bank_write_last[BANK_Y0] = y_valid && y_word + 8'd1 == y_first_words;
    bank_write_last[BANK_Y0 + 1] = y_valid && y_last;
  end

  assign bank_read = bank_read_now;

  // Drive the bank ports from flops: a write or a read, never both
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      fwd_bank_ce <= 4'd0;
      fwd_bank_we <= 4'd0;
      inv_bank_ce <= 4'd0;
      inv_bank_we <= 4'd0;
    end else begin
      fwd_bank_ce <= bank_write[3:0] | bank_read_now[3:0];
      fwd_bank_we <= bank_write[3:0];
      inv_bank_ce <= bank_write[7:4] | bank_read_now[7:4];
      inv_bank_we <= bank_write[7:4];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      fwd_bank_addr[bank] <= bank_write[BANK_A0 + bank] ? ab_address : column_read_address[6:0];
    end
    inv_bank_addr[0] <= bank_write[BANK_X0] ? x_address : first_read_address[6:0];
    inv_bank_addr[1] <= bank_write[BANK_X0 + 1] ? x_address : first_read_address[6:0];
    inv_bank_addr[2] <= bank_write[BANK_Y0] ? y_address : second_read_address[6:0];
    inv_bank_addr[3] <= bank_write[BANK_Y0 + 1] ? y_address : second_read_address[6:0];
  end

  assign fwd_bank_wdata = {4{fwd_wdata}};
  assign inv_bank_wdata = {y_wdata, y_wdata, x_wdata, x_wdata};

  // Residual memory: the row pass reads first, the input stage writes otherwise
  assign resid_wr_ready = !row_read_valid;
  assign resid_write = resid_wr_valid && !row_read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      resid_ce <= 1'b0;
      resid_we <= 1'b0;
    end else begin
      resid_ce <= row_read_valid || resid_write;
      resid_we <= resid_write;
    end
  end

  always_ff @(posedge clk) begin
    resid_addr <= row_read_valid ? row_read_address : resid_wr_addr;
  end

  tqr_clock_gate u_resid_gate (
    .clk         (clk),
    .enable      (resid_write || !rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (resid_clk)
  );

  always_ff @(posedge resid_clk) begin
    resid_wdata <= resid_wr_data;
  end

  // Coefficient port: one beat per level word of X, zero while not valid
  // The port changes only with a beat or in the cycle after one, when it returns to zero.
  tqr_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (first_coef_valid || coef_valid || !rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    if (!rst_n_sync) begin
      coef_valid <= 1'b0;
      coef_data <= 64'd0;
      coef_last <= 1'b0;
      coef_error <= 1'b0;
      coef_tag <= 8'd0;
    end else begin
      coef_valid <= first_coef_valid;
      coef_data <= first_coef_valid ? first_coef_data : 64'd0;
      coef_last <= first_coef_valid && first_coef_last;
      coef_error <= first_coef_valid && first_coef_error;
      coef_tag <= first_coef_valid ? first_tag : 8'd0;
    end
  end

  // Check that the port holds what the always-clocked port would load while the gate is shut. The check
  // starts a cycle after reset, because a two-state simulation starts with the synchronizer reading
  // released for one edge.
  coef_held : assert property (@(posedge clk) disable iff (!rst_n_sync || scan_en)
    $past(rst_n_sync) && !u_coef_gate.enable |->
    {coef_valid, coef_data, coef_last, coef_error, coef_tag} ===
    {first_coef_valid, first_coef_valid ? first_coef_data : 64'd0, first_coef_valid && first_coef_last,
     first_coef_valid && first_coef_error, first_coef_valid ? first_tag : 8'd0});

  assign coef_error_sent = coef_valid && coef_error;

  // Check the bank ownership rules, the reconstruction credits and the packers' writes
  always_ff @(posedge clk) begin
    if (rst_n_sync) begin
      assert ((bank_write & bank_read_now) == 8'd0);
      assert ((bank_write & ~bank_writing) == 8'd0);
      assert ((bank_read_now & ~bank_readable) == 8'd0);
      assert ((ab_bank_write & x_bank_write) == 8'd0 && (ab_bank_write & y_bank_write) == 8'd0 &&
              (x_bank_write & y_bank_write) == 8'd0);
      assert (!(row_operand_valid && column_operand_valid));
      assert (!(first_operand_valid && second_operand_valid));
      assert (!(second_group_issue && credits < 7'(LANES)));
      assert (credits <= 7'd64);
      assert (!(recon_entry_free && credits > 7'd60));
      assert (!(ab_valid && {1'b0, ab_word} >= {ab_first_words, 1'b0}));
      assert (!(x_valid && {1'b0, x_word} >= {x_first_words, 1'b0}));
      assert (!(x_full && !bank_writing[BANK_X0 + 1]));
    end
  end

endmodule
