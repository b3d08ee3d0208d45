// Permutation network
module tqr_network
  import tqr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n_sync,
  input  logic             scan_en,

  // Pass starts
  input  logic             row_start,
  input  logic             column_start,
  input  logic             first_start,
  input  logic             second_start,
  input  logic             start_buffer,
  input  fwd_unit_t        fwd_unit,
  input  inv_unit_t        inv_unit,
  output logic [3:0]       pass_busy,
  output logic [3:0]       pass_finishing,
  output logic [3:0]       pass_drained,

  // Bank ownership
  input  logic [7:0]       bank_readable,
  input  logic [7:0]       bank_writing,
  output logic [7:0]       bank_read,
  output logic [7:0]       bank_read_last,
  output logic [7:0]       bank_write_last,
  output logic             coef_error_sent,

  // Residual memory
  output logic             resid_ce,
  output logic             resid_we,
  output logic [7:0]       resid_addr,
  output logic [63:0]      resid_wdata,
  input  logic [63:0]      resid_rdata,
  input  logic             resid_wr_valid,
  input  logic [7:0]       resid_wr_addr,
  input  logic [63:0]      resid_wr_data,
  output logic             resid_wr_ready,

  // Transpose banks
  output logic [3:0]       fwd_bank_ce,
  output logic [3:0]       fwd_bank_we,
  output logic [3:0][6:0]  fwd_bank_addr,
  output logic [3:0][63:0] fwd_bank_wdata,
  input  logic [3:0][63:0] fwd_bank_rdata,
  output logic [3:0]       inv_bank_ce,
  output logic [3:0]       inv_bank_we,
  output logic [3:0][6:0]  inv_bank_addr,
  output logic [3:0][63:0] inv_bank_wdata,
  input  logic [3:0][63:0] inv_bank_rdata,

  // Forward engine
  output logic             fwd_op_valid,
  output logic [15:0]      fwd_op_data0,
  output logic [15:0]      fwd_op_data1,
  output logic [4:0]       fwd_op_index,
  output logic [1:0]       fwd_op_kernel,
  output logic [2:0]       fwd_op_log2n,
  output logic             fwd_op_pair,
  output logic [1:0]       fwd_op_group,
  output logic             fwd_op_first,
  output logic             fwd_op_last,
  output logic [4:0]       fwd_op_shift,
  output fwd_tag_t         fwd_op_tag,
  input  logic             fwd_res_valid,
  input  logic [127:0]     fwd_res_data,
  input  fwd_tag_t         fwd_res_tag,

  // Quantizer
  output logic             quant_in_valid,
  output logic [127:0]     quant_in_data,
  output logic             quant_in_pair,
  output logic             quant_in_first,
  output logic             quant_in_last,
  output logic [6:0]       quant_in_qp,
  output logic [8:0]       quant_in_deadzone,
  output logic [2:0]       quant_in_log2w,
  output logic [2:0]       quant_in_log2h,
  output logic             quant_in_parity_enable,
  output logic             quant_in_parity_odd,
  output quant_tag_t       quant_in_tag,
  input  logic             quant_word_valid,
  input  logic [63:0]      quant_word_data,
  input  logic             quant_word_half,
  input  quant_tag_t       quant_word_tag,
  input  logic             quant_adjust_valid,
  input  logic             quant_adjust,

  // Dequantizer, in front of the inverse engine
  output logic             dequant_in_valid,
  output logic [15:0]      dequant_in_level0,
  output logic [15:0]      dequant_in_level1,
  output logic             dequant_in_bypass,
  output logic [6:0]       dequant_in_qp,
  output logic [2:0]       dequant_in_log2w,
  output logic [2:0]       dequant_in_log2h,
  output inv_side_t        dequant_in_side,

  // Inverse engine results
  input  logic             inv_res_valid,
  input  logic [127:0]     inv_res_data,
  input  inv_tag_t         inv_res_tag,

  // Reconstruction
  output logic             recon_res_valid,
  output logic [127:0]     recon_res_data,
  input  logic             group_free,

  // Coefficients
  output logic             coef_valid,
  output logic [63:0]      coef_data,
  output logic             coef_last,
  output logic             coef_error,
  output logic [7:0]       coef_tag
);

  // Row pass
  logic        row_buffer;
  logic [1:0]  row_kernel;
  logic [2:0]  row_log2n;
  logic [7:0]  row_offset;
  logic        row_read_valid;
  logic [7:0]  row_read_address;
  logic        row_operand_valid;
  logic [15:0] row_data0;
  logic [15:0] row_data1;
  logic [4:0]  row_index;
  logic [1:0]  row_group;
  logic        row_first;
  logic        row_last;
  logic        row_dest_bank;
  logic [6:0]  row_dest_address;
  logic        row_dest_last;
  logic        row_unused_read_bank;
  logic [1:0]  row_unused_read_last;
  logic        row_unused_group_issue;
  logic        row_unused_word_bank;
  logic        row_unused_block_first;
  logic        row_unused_block_last;
  logic        row_unused_coef_valid;
  logic [63:0] row_unused_coef_data;
  logic        row_unused_coef_last;
  logic        row_unused_coef_error;

  // Column pass
  logic        column_buffer;
  logic [1:0]  column_kernel;
  logic [2:0]  column_log2w;
  logic [2:0]  column_log2h;
  logic [6:0]  column_qp;
  logic [8:0]  column_deadzone;
  logic        column_parity_enable;
  logic        column_parity_odd;
  logic        column_read_valid;
  logic        column_read_bank;
  logic [7:0]  column_read_address;
  logic [1:0]  column_read_last;
  logic        column_word_bank;
  logic [63:0] column_word;
  logic        column_operand_valid;
  logic [15:0] column_data0;
  logic [15:0] column_data1;
  logic [4:0]  column_index;
  logic [1:0]  column_group;
  logic        column_first;
  logic        column_last;
  logic        column_dest_bank;
  logic [6:0]  column_dest_address;
  logic        column_dest_last;
  logic        column_block_first;
  logic        column_block_last;
  logic        column_unused_group_issue;
  logic        column_unused_coef_valid;
  logic [63:0] column_unused_coef_data;
  logic        column_unused_coef_last;
  logic        column_unused_coef_error;

  // First pass
  logic [1:0]  first_kernel;
  logic [2:0]  first_log2w;
  logic [2:0]  first_log2h;
  logic [6:0]  first_qp;
  logic [7:0]  first_tag;
  logic        first_read_valid;
  logic        first_read_bank;
  logic [7:0]  first_read_address;
  logic [1:0]  first_read_last;
  logic        first_word_bank;
  logic        first_operand_valid;
  logic [15:0] first_data0;
  logic [15:0] first_data1;
  logic [4:0]  first_index;
  logic [1:0]  first_group;
  logic        first_first;
  logic        first_last;
  logic        first_dest_bank;
  logic [6:0]  first_dest_address;
  logic        first_dest_last;
  logic        first_coef_valid;
  logic [63:0] first_coef_data;
  logic        first_coef_last;
  logic        first_coef_error;
  logic        first_unused_group_issue;
  logic        first_unused_block_first;
  logic        first_unused_block_last;

  // Second pass
  logic [1:0]  second_kernel;
  logic [2:0]  second_log2n;
  logic        second_read_valid;
  logic        second_read_bank;
  logic [7:0]  second_read_address;
  logic [1:0]  second_read_last;
  logic        second_group_issue;
  logic        second_word_bank;
  logic        second_operand_valid;
  logic [15:0] second_data0;
  logic [15:0] second_data1;
  logic [4:0]  second_index;
  logic [1:0]  second_group;
  logic        second_first;
  logic        second_last;
  logic        second_unused_dest_bank;
  logic [6:0]  second_unused_dest_address;
  logic        second_unused_dest_last;
  logic        second_unused_block_first;
  logic        second_unused_block_last;
  logic        second_unused_coef_valid;
  logic [63:0] second_unused_coef_data;
  logic        second_unused_coef_last;
  logic        second_unused_coef_error;

  // Reconstruction credits
  logic [3:0]  credits;

  // Parity adjustment of the block in X
  logic        x_adjust;

  // Operand registers
  logic        fwd_next_valid;
  logic        fwd_operand_clk;
  logic        inv_next_valid;
  logic        inv_operand_clk;

  // Write-back to A and B
  logic        ab_first;
  logic        ab_pending;
  logic [63:0] ab_second_word;
  logic [1:0]  ab_second_bank;
  logic [6:0]  ab_second_address;
  logic        ab_second_last;
  logic        ab_write;
  logic [1:0]  ab_write_bank;
  logic [6:0]  ab_write_address;
  logic [63:0] ab_write_data;
  logic        ab_clk;
  logic [63:0] fwd_wdata;

  // Write-back to X
  logic        x_write;
  logic [6:0]  x_write_address;
  logic        x_clk;
  logic [63:0] x_wdata;

  // Write-back to Y
  logic        y_first;
  logic        y_pending;
  logic [63:0] y_second_word;
  logic        y_second_bank;
  logic [6:0]  y_second_address;
  logic        y_second_last;
  logic        y_write;
  logic        y_write_bank;
  logic [6:0]  y_write_address;
  logic [63:0] y_write_data;
  logic        y_clk;
  logic [63:0] y_wdata;

  // Residual memory port
  logic        resid_write;
  logic        resid_clk;

  // Bank ports
  logic [7:0]  bank_write;
  logic [7:0]  bank_read_now;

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
    .start_dest_split  (6'd1 << (fwd_unit.region.log2h - 3'd1)),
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
    .word_bank         (row_unused_word_bank),
    .read_word         (resid_rdata),
    .adjust            (1'b0),
    .operand_valid     (row_operand_valid),
    .operand_data0     (row_data0),
    .operand_data1     (row_data1),
    .operand_index     (row_index),
    .operand_group     (row_group),
    .operand_first     (row_first),
    .operand_last      (row_last),
    .dest_bank         (row_dest_bank),
    .dest_address      (row_dest_address),
    .dest_last         (row_dest_last),
    .block_first       (row_unused_block_first),
    .block_last        (row_unused_block_last),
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
    .start_dest_split  (6'd1 << (fwd_unit.region.log2w - 3'd1)),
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
    .word_bank         (column_word_bank),
    .read_word         (column_word),
    .adjust            (1'b0),
    .operand_valid     (column_operand_valid),
    .operand_data0     (column_data0),
    .operand_data1     (column_data1),
    .operand_index     (column_index),
    .operand_group     (column_group),
    .operand_first     (column_first),
    .operand_last      (column_last),
    .dest_bank         (column_dest_bank),
    .dest_address      (column_dest_address),
    .dest_last         (column_dest_last),
    .block_first       (column_block_first),
    .block_last        (column_block_last),
    .coef_valid        (column_unused_coef_valid),
    .coef_data         (column_unused_coef_data),
    .coef_last         (column_unused_coef_last),
    .coef_error        (column_unused_coef_error)
  );

  assign column_word = fwd_bank_rdata[{column_buffer, column_word_bank}];

  // First pass: vertical inverse transform of the levels in X into Y; group 0 reads leave on coef_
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
    .start_dest_split  (y_split(inv_unit.log2w)),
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
    .word_bank         (first_word_bank),
    .read_word         (inv_bank_rdata[{1'b0, first_word_bank}]),
    .adjust            (x_adjust),
    .operand_valid     (first_operand_valid),
    .operand_data0     (first_data0),
    .operand_data1     (first_data1),
    .operand_index     (first_index),
    .operand_group     (first_group),
    .operand_first     (first_first),
    .operand_last      (first_last),
    .dest_bank         (first_dest_bank),
    .dest_address      (first_dest_address),
    .dest_last         (first_dest_last),
    .block_first       (first_unused_block_first),
    .block_last        (first_unused_block_last),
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
    .start_dest_split  (6'd32),
    .busy              (pass_busy[PASS_SECOND]),
    .finishing         (pass_finishing[PASS_SECOND]),
    .drained           (pass_drained[PASS_SECOND]),
    .read_allowed      (bank_readable[BANK_Y0+1:BANK_Y0]),
    .group_allowed     (credits != 4'd0),
    .read_valid        (second_read_valid),
    .read_bank         (second_read_bank),
    .read_address      (second_read_address),
    .read_last         (second_read_last),
    .group_issue       (second_group_issue),
    .word_bank         (second_word_bank),
    .read_word         (inv_bank_rdata[{1'b1, second_word_bank}]),
    .adjust            (1'b0),
    .operand_valid     (second_operand_valid),
    .operand_data0     (second_data0),
    .operand_data1     (second_data1),
    .operand_index     (second_index),
    .operand_group     (second_group),
    .operand_first     (second_first),
    .operand_last      (second_last),
    .dest_bank         (second_unused_dest_bank),
    .dest_address      (second_unused_dest_address),
    .dest_last         (second_unused_dest_last),
    .block_first       (second_unused_block_first),
    .block_last        (second_unused_block_last),
    .coef_valid        (second_unused_coef_valid),
    .coef_data         (second_unused_coef_data),
    .coef_last         (second_unused_coef_last),
    .coef_error        (second_unused_coef_error)
  );

  // Count the groups that reconstruction has room for
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      credits <= 4'd8;
    end else begin
      credits <= credits + {3'd0, group_free} - {3'd0, second_group_issue};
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
      fwd_op_data0 <= row_data0;
      fwd_op_data1 <= row_data1;
      fwd_op_index <= row_index;
      fwd_op_kernel <= row_kernel;
      fwd_op_log2n <= row_log2n;
      fwd_op_pair <= (row_log2n == 3'd2);
      fwd_op_group <= row_group;
      fwd_op_first <= row_first;
      fwd_op_last <= row_last;
      fwd_op_shift <= row_shift(row_log2n);
      fwd_op_tag <= '0;
      fwd_op_tag.buffer <= row_buffer;
      fwd_op_tag.dest_bank <= row_dest_bank;
      fwd_op_tag.dest_address <= row_dest_address;
      fwd_op_tag.dest_last <= row_dest_last;
    end else begin
      fwd_op_data0 <= column_data0;
      fwd_op_data1 <= column_data1;
      fwd_op_index <= column_index;
      fwd_op_kernel <= column_kernel;
      fwd_op_log2n <= column_log2h;
      fwd_op_pair <= (column_log2h == 3'd2);
      fwd_op_group <= column_group;
      fwd_op_first <= column_first;
      fwd_op_last <= column_last;
      fwd_op_shift <= column_shift(column_log2h);
      fwd_op_tag.column <= 1'b1;
      fwd_op_tag.buffer <= column_buffer;
      fwd_op_tag.dest_bank <= column_dest_bank;
      fwd_op_tag.dest_address <= column_dest_address;
      fwd_op_tag.dest_last <= column_dest_last;
      fwd_op_tag.block_first <= column_block_first;
      fwd_op_tag.block_last <= column_block_last;
      fwd_op_tag.pair <= (column_log2h == 3'd2);
      fwd_op_tag.qp <= column_qp;
      fwd_op_tag.deadzone <= column_deadzone;
      fwd_op_tag.log2w <= column_log2w;
      fwd_op_tag.log2h <= column_log2h;
      fwd_op_tag.parity_enable <= column_parity_enable;
      fwd_op_tag.parity_odd <= column_parity_odd;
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

  tqr_clock_gate u_inv_operand_gate (
    .clk         (clk),
    .enable      (inv_next_valid || !rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (inv_operand_clk)
  );

  always_ff @(posedge inv_operand_clk) begin
    if (first_operand_valid) begin
      dequant_in_level0 <= first_data0;
      dequant_in_level1 <= first_data1;
      dequant_in_bypass <= 1'b0;
      dequant_in_qp <= first_qp;
      dequant_in_log2w <= first_log2w;
      dequant_in_log2h <= first_log2h;
      dequant_in_side.index <= first_index;
      dequant_in_side.kernel <= first_kernel;
      dequant_in_side.log2n <= first_log2h;
      dequant_in_side.pair <= (first_log2h == 3'd2);
      dequant_in_side.group <= first_group;
      dequant_in_side.first <= first_first;
      dequant_in_side.last <= first_last;
      dequant_in_side.shift <= FIRST_SHIFT;
      dequant_in_side.tag.second <= 1'b0;
      dequant_in_side.tag.dest_bank <= first_dest_bank;
      dequant_in_side.tag.dest_address <= first_dest_address;
      dequant_in_side.tag.dest_last <= first_dest_last;
    end else begin
      dequant_in_level0 <= second_data0;
      dequant_in_level1 <= second_data1;
      dequant_in_bypass <= 1'b1;
      dequant_in_side.index <= second_index;
      dequant_in_side.kernel <= second_kernel;
      dequant_in_side.log2n <= second_log2n;
      dequant_in_side.pair <= (second_log2n == 3'd2);
      dequant_in_side.group <= second_group;
      dequant_in_side.first <= second_first;
      dequant_in_side.last <= second_last;
      dequant_in_side.shift <= SECOND_SHIFT;
      dequant_in_side.tag.second <= 1'b1;
      dequant_in_side.tag.dest_bank <= 1'b0;
      dequant_in_side.tag.dest_address <= 7'd0;
      dequant_in_side.tag.dest_last <= 1'b0;
    end
  end

  // Forward results: row results to A or B, column results to the quantizer
  assign quant_in_valid = fwd_res_valid && fwd_res_tag.column;
  assign quant_in_data = fwd_res_data;
  assign quant_in_pair = fwd_res_tag.pair;
  assign quant_in_first = fwd_res_tag.block_first;
  assign quant_in_last = fwd_res_tag.block_last;
  assign quant_in_qp = fwd_res_tag.qp;
  assign quant_in_deadzone = fwd_res_tag.deadzone;
  assign quant_in_log2w = fwd_res_tag.log2w;
  assign quant_in_log2h = fwd_res_tag.log2h;
  assign quant_in_parity_enable = fwd_res_tag.parity_enable;
  assign quant_in_parity_odd = fwd_res_tag.parity_odd;
  assign quant_in_tag.dest_bank = fwd_res_tag.dest_bank;
  assign quant_in_tag.dest_address = fwd_res_tag.dest_address;
  assign quant_in_tag.dest_last = fwd_res_tag.dest_last;

  // Write a row group's two words into A or B over two cycles
  assign ab_first = fwd_res_valid && !fwd_res_tag.column;
  assign ab_write = ab_first || ab_pending;
  assign ab_write_bank = ab_first ? {fwd_res_tag.buffer, fwd_res_tag.dest_bank} : ab_second_bank;
  assign ab_write_address = ab_first ? fwd_res_tag.dest_address : ab_second_address;
  assign ab_write_data = ab_first ? fwd_res_data[63:0] : ab_second_word;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      ab_pending <= 1'b0;
    end else begin
      ab_pending <= ab_first;
    end
  end

  tqr_clock_gate u_ab_gate (
    .clk         (clk),
    .enable      (ab_write || !rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (ab_clk)
  );

  always_ff @(posedge ab_clk) begin
    fwd_wdata <= ab_write_data;
    ab_second_word <= fwd_res_data[127:64];
    ab_second_bank <= {fwd_res_tag.buffer, fwd_res_tag.dest_bank};
    ab_second_address <= fwd_res_tag.dest_address + 7'd1;
    ab_second_last <= fwd_res_tag.dest_last;
  end

  // Write each level word into X
  assign x_write = quant_word_valid;
  assign x_write_address = quant_word_tag.dest_address + {6'd0, quant_word_half};

  tqr_clock_gate u_x_gate (
    .clk         (clk),
    .enable      (x_write || !rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_wdata <= quant_word_data;
  end

  // Keep the block's parity decision for the first pass
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      x_adjust <= 1'b0;
    end else if (quant_adjust_valid) begin
      x_adjust <= quant_adjust;
    end
  end

  // Write a first-pass group's two words into Y over two cycles, and pass second-pass results on
  assign y_first = inv_res_valid && !inv_res_tag.second;
  assign y_write = y_first || y_pending;
  assign y_write_bank = y_first ? inv_res_tag.dest_bank : y_second_bank;
  assign y_write_address = y_first ? inv_res_tag.dest_address : y_second_address;
  assign y_write_data = y_first ? inv_res_data[63:0] : y_second_word;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      y_pending <= 1'b0;
    end else begin
      y_pending <= y_first;
    end
  end

  tqr_clock_gate u_y_gate (
    .clk         (clk),
    .enable      (y_write || !rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (y_clk)
  );

  always_ff @(posedge y_clk) begin
    y_wdata <= y_write_data;
    y_second_word <= inv_res_data[127:64];
    y_second_bank <= inv_res_tag.dest_bank;
    y_second_address <= inv_res_tag.dest_address + 7'd1;
    y_second_last <= inv_res_tag.dest_last;
  end

  assign recon_res_valid = inv_res_valid && inv_res_tag.second;
  assign recon_res_data = inv_res_data;

  // Decode the writes and reads of each bank in this cycle
  always_comb begin
    bank_write = 8'd0;
    bank_write[BANK_A0 + int'(ab_write_bank)] = ab_write;
    bank_write[BANK_X0 + int'(quant_word_tag.dest_bank)] = x_write;
    bank_write[BANK_Y0 + int'(y_write_bank)] = y_write;

    bank_read_now = 8'd0;
    bank_read_now[BANK_A0 + int'({column_buffer, column_read_bank})] = column_read_valid;
    bank_read_now[BANK_X0 + int'(first_read_bank)] = first_read_valid;
    bank_read_now[BANK_Y0 + int'(second_read_bank)] = second_read_valid;

    bank_read_last = 8'd0;
    bank_read_last[BANK_A0 + int'({column_buffer, 1'b0})] = column_read_last[0];
    bank_read_last[BANK_A0 + int'({column_buffer, 1'b1})] = column_read_last[1];
    bank_read_last[BANK_X0 +: 2] = first_read_last;
    bank_read_last[BANK_Y0 +: 2] = second_read_last;

    // X's second bank is full only once the block's parity decision is known
    bank_write_last = 8'd0;
    bank_write_last[BANK_A0 + int'(ab_second_bank)] = ab_pending && ab_second_last;
    bank_write_last[BANK_X0] = x_write && quant_word_half && quant_word_tag.dest_last &&
                               !quant_word_tag.dest_bank;
    bank_write_last[BANK_X0 + 1] = quant_adjust_valid;
    bank_write_last[BANK_Y0 + int'(y_second_bank)] = y_pending && y_second_last;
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
      fwd_bank_addr[bank] <= bank_write[BANK_A0 + bank] ? ab_write_address : column_read_address[6:0];
    end
    inv_bank_addr[0] <= bank_write[BANK_X0] ? x_write_address : first_read_address[6:0];
    inv_bank_addr[1] <= bank_write[BANK_X0 + 1] ? x_write_address : first_read_address[6:0];
    inv_bank_addr[2] <= bank_write[BANK_Y0] ? y_write_address : second_read_address[6:0];
    inv_bank_addr[3] <= bank_write[BANK_Y0 + 1] ? y_write_address : second_read_address[6:0];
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

  // Coefficient port: one beat per level word of group 0, zero while not valid
  always_ff @(posedge clk) begin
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

  assign coef_error_sent = coef_valid && coef_error;

  // Check the bank ownership rules
  always_ff @(posedge clk) begin
    if (rst_n_sync) begin
      assert ((bank_write & bank_read_now) == 8'd0);
      assert ((bank_write & ~bank_writing) == 8'd0);
      assert ((bank_read_now & ~bank_readable) == 8'd0);
      assert (!(ab_first && ab_pending));
      assert (!(y_first && y_pending));
      assert (!(row_operand_valid && column_operand_valid));
      assert (!(first_operand_valid && second_operand_valid));
      assert (!(second_group_issue && credits == 4'd0));
    end
  end

endmodule
