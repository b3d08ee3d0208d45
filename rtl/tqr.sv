// TQR slice top
module tqr
  import tqr_pkg::*;
(
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // Descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [1:0]   desc_width,
  input  logic [1:0]   desc_height,
  input  logic [1:0]   desc_split_kind,
  input  logic         desc_split_dir,
  input  logic         desc_split_pos,
  input  logic         desc_intra,
  input  logic         desc_implicit,
  input  logic [6:0]   desc_qp,
  input  logic         desc_reuse,
  input  logic [7:0]   desc_tag,

  // Sample beats
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [79:0]  smp_orig,
  input  logic [79:0]  smp_pred,

  // Coefficients
  output logic         coef_valid,
  output logic [63:0]  coef_data,
  output logic         coef_last,
  output logic         coef_error,
  output logic [7:0]   coef_tag,

  // Reconstruction
  output logic         rec_valid,
  output logic [79:0]  rec_data,
  output logic         rec_last,
  output logic         rec_error,
  output logic [7:0]   rec_tag,

  // Register port
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // Pass-through
  input  logic         pt_in_valid,
  input  logic [255:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [255:0] pt_out_data,

  // Scan
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // Resets
  logic core_rst_n_sync;
  logic cfg_rst_n_sync;

  // Settings transfer and status counters
  logic        settings_req;
  logic [18:0] settings_data;
  logic        settings_ack;
  logic        settings_invalid;
  logic        settings_valid;
  logic        implicit_en;
  logic [8:0]  dz_intra;
  logic [8:0]  dz_inter;
  logic        error_event;
  logic        unit_event;
  logic [15:0] error_count_gray;
  logic [15:0] unit_count_gray;
  logic        clear_req;
  logic [15:0] clear_value;
  logic        clear_ack;
  logic        error_pending;

  // Descriptor ring and sample queue
  logic [3:0]  ring_free;
  logic        desc_push;
  desc_t       desc_data;
  logic        smp_unit_valid;
  logic        smp_unit_drain;
  logic [7:0]  smp_unit_base;
  logic [1:0]  smp_unit_wcode;
  logic [1:0]  smp_unit_hcode;
  logic        smp_unit_done;

  // Sample memory writes
  logic        resid_wr_valid;
  logic [7:0]  resid_wr_addr;
  logic [63:0] resid_wr_data;
  logic        resid_wr_ready;
  logic        pred_wr_valid;
  logic [7:0]  pred_wr_addr;
  logic [63:0] pred_wr_data;
  logic        pred_wr_ready;

  // Pass control
  logic        row_start;
  logic        column_start;
  logic        first_start;
  logic        second_start;
  logic        start_buffer;
  fwd_unit_t   fwd_unit;
  inv_unit_t   inv_unit;
  logic [3:0]  pass_busy;
  logic [3:0]  pass_finishing;
  logic [3:0]  pass_drained;

  // Bank ownership
  logic [7:0]  bank_readable;
  logic [7:0]  bank_writing;
  logic [7:0]  bank_read;
  logic [7:0]  bank_read_last;
  logic [7:0]  bank_write_last;
  logic        coef_error_sent;

  // Memory ports
  logic             resid_ce;
  logic             resid_we;
  logic [7:0]       resid_addr;
  logic [63:0]      resid_wdata;
  logic [63:0]      resid_rdata;
  logic             pred_ce;
  logic             pred_we;
  logic [7:0]       pred_addr;
  logic [63:0]      pred_wdata;
  logic [63:0]      pred_rdata;
  logic [3:0]       fwd_bank_ce;
  logic [3:0]       fwd_bank_we;
  logic [3:0][6:0]  fwd_bank_addr;
  logic [3:0][63:0] fwd_bank_wdata;
  logic [3:0][63:0] fwd_bank_rdata;
  logic [3:0]       inv_bank_ce;
  logic [3:0]       inv_bank_we;
  logic [3:0][6:0]  inv_bank_addr;
  logic [3:0][63:0] inv_bank_wdata;
  logic [3:0][63:0] inv_bank_rdata;

  // Forward engine
  logic                fwd_op_valid;
  logic [SLOTS*16-1:0] fwd_op_data;
  logic [4:0]          fwd_op_index;
  logic [4:0]          fwd_op_offset;
  logic [1:0]          fwd_op_kernel;
  logic [2:0]          fwd_op_log2n;
  logic                fwd_op_first;
  logic                fwd_op_last;
  logic [4:0]          fwd_op_shift;
  fwd_tag_t            fwd_op_tag;
  logic                fwd_res_valid;
  logic [LANES*16-1:0] fwd_res_data;
  fwd_tag_t            fwd_res_tag;

  // Quantizer
  logic                quant_in_valid;
  logic [LANES*16-1:0] quant_in_data;
  logic [3:0]          quant_in_count;
  logic                quant_in_first;
  logic                quant_in_last;
  logic [6:0]          quant_in_qp;
  logic [8:0]          quant_in_deadzone;
  logic [2:0]          quant_in_log2w;
  logic [2:0]          quant_in_log2h;
  logic                quant_in_parity_enable;
  logic                quant_in_parity_odd;
  logic                quant_out_valid;
  logic [LANES*16-1:0] quant_out_data;
  logic [3:0]          quant_out_count;
  logic                quant_out_first;
  logic                quant_out_last;
  logic                quant_adjust_valid;
  logic                quant_adjust;

  // Dequantizer
  logic                dequant_in_valid;
  logic [SLOTS*16-1:0] dequant_in_level;
  logic [15:0]         dequant_in_scale;
  logic [3:0]          dequant_in_shift;
  logic                dequant_in_odd_area;
  inv_side_t           dequant_in_side;
  logic                dequant_out_valid;
  logic [SLOTS*16-1:0] dequant_out_data;
  inv_side_t           dequant_out_side;

  // Inverse engine
  logic                inv_res_valid;
  logic [LANES*16-1:0] inv_res_data;
  inv_tag_t            inv_res_tag;

  // Reconstruction
  logic         unit_valid;
  logic         unit_ready;
  logic         unit_error;
  logic [7:0]   unit_tag;
  logic [1:0]   unit_wcode;
  logic [1:0]   unit_hcode;
  logic [4:0]   unit_x0;
  logic [4:0]   unit_y0;
  logic [2:0]   unit_log2w;
  logic [2:0]   unit_log2h;
  logic [7:0]   unit_base;
  logic         recon_res_valid;
  logic [63:0]  recon_res_data;
  logic         recon_entry_free;

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = 24'd0;

  // Reset synchronizers
  tqr_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  tqr_sync #(
    .WIDTH (1)
  ) u_cfg_reset_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_sync)
  );

  // Register file
  tqr_regs u_regs (
    .cfg_clk                (cfg_clk),
    .cfg_rst_n_sync         (cfg_rst_n_sync),
    .scan_en                (scan_en),
    .cfg_req                (cfg_req),
    .cfg_write              (cfg_write),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .cfg_ack                (cfg_ack),
    .cfg_rdata              (cfg_rdata),
    .settings_req           (settings_req),
    .settings_data          (settings_data),
    .settings_ack_async     (settings_ack),
    .settings_invalid_async (settings_invalid),
    .error_count_gray_async (error_count_gray),
    .unit_count_gray_async  (unit_count_gray),
    .clear_req              (clear_req),
    .clear_value            (clear_value),
    .clear_ack_async        (clear_ack),
    .error_pending_async    (error_pending)
  );

  tqr_regs_core u_regs_core (
    .core_clk            (core_clk),
    .core_rst_n_sync     (core_rst_n_sync),
    .scan_en             (scan_en),
    .settings_req_async  (settings_req),
    .settings_data_async (settings_data),
    .settings_ack        (settings_ack),
    .settings_invalid    (settings_invalid),
    .settings_valid      (settings_valid),
    .implicit_en         (implicit_en),
    .dz_intra            (dz_intra),
    .dz_inter            (dz_inter),
    .error_event         (error_event),
    .unit_event          (unit_event),
    .error_count_gray    (error_count_gray),
    .unit_count_gray     (unit_count_gray),
    .clear_req_async     (clear_req),
    .clear_value_async   (clear_value),
    .clear_ack           (clear_ack),
    .error_pending       (error_pending)
  );

  // Input stage
  tqr_input u_input (
    .clk             (core_clk),
    .rst_n_sync      (core_rst_n_sync),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_width      (desc_width),
    .desc_height     (desc_height),
    .desc_split_kind (desc_split_kind),
    .desc_split_dir  (desc_split_dir),
    .desc_split_pos  (desc_split_pos),
    .desc_intra      (desc_intra),
    .desc_implicit   (desc_implicit),
    .desc_qp         (desc_qp),
    .desc_reuse      (desc_reuse),
    .desc_tag        (desc_tag),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_orig        (smp_orig),
    .smp_pred        (smp_pred),
    .implicit_en     (implicit_en),
    .dz_intra        (dz_intra),
    .dz_inter        (dz_inter),
    .settings_valid  (settings_valid),
    .ring_free       (ring_free),
    .desc_push       (desc_push),
    .desc_data       (desc_data),
    .smp_unit_valid  (smp_unit_valid),
    .smp_unit_drain  (smp_unit_drain),
    .smp_unit_base   (smp_unit_base),
    .smp_unit_wcode  (smp_unit_wcode),
    .smp_unit_hcode  (smp_unit_hcode),
    .smp_unit_done   (smp_unit_done),
    .resid_wr_valid  (resid_wr_valid),
    .resid_wr_addr   (resid_wr_addr),
    .resid_wr_data   (resid_wr_data),
    .resid_wr_ready  (resid_wr_ready),
    .pred_wr_valid   (pred_wr_valid),
    .pred_wr_addr    (pred_wr_addr),
    .pred_wr_data    (pred_wr_data),
    .pred_wr_ready   (pred_wr_ready)
  );

  // Sequencer
  tqr_seq u_seq (
    .clk             (core_clk),
    .rst_n_sync      (core_rst_n_sync),
    .scan_en         (scan_en),
    .desc_push       (desc_push),
    .desc_data       (desc_data),
    .ring_free       (ring_free),
    .error_event     (error_event),
    .smp_unit_valid  (smp_unit_valid),
    .smp_unit_drain  (smp_unit_drain),
    .smp_unit_base   (smp_unit_base),
    .smp_unit_wcode  (smp_unit_wcode),
    .smp_unit_hcode  (smp_unit_hcode),
    .smp_unit_done   (smp_unit_done),
    .row_start       (row_start),
    .column_start    (column_start),
    .first_start     (first_start),
    .second_start    (second_start),
    .start_buffer    (start_buffer),
    .fwd_unit        (fwd_unit),
    .inv_unit        (inv_unit),
    .pass_busy       (pass_busy),
    .pass_finishing  (pass_finishing),
    .pass_drained    (pass_drained),
    .bank_readable   (bank_readable),
    .bank_writing    (bank_writing),
    .bank_read       (bank_read),
    .bank_read_last  (bank_read_last),
    .bank_write_last (bank_write_last),
    .coef_error_sent (coef_error_sent),
    .unit_valid      (unit_valid),
    .unit_ready      (unit_ready),
    .unit_error      (unit_error),
    .unit_tag        (unit_tag),
    .unit_wcode      (unit_wcode),
    .unit_hcode      (unit_hcode),
    .unit_x0         (unit_x0),
    .unit_y0         (unit_y0),
    .unit_log2w      (unit_log2w),
    .unit_log2h      (unit_log2h),
    .unit_base       (unit_base),
    .unit_done       (unit_event)
  );

  // Permutation network
  tqr_network u_network (
    .clk                    (core_clk),
    .rst_n_sync             (core_rst_n_sync),
    .scan_en                (scan_en),
    .row_start              (row_start),
    .column_start           (column_start),
    .first_start            (first_start),
    .second_start           (second_start),
    .start_buffer           (start_buffer),
    .fwd_unit               (fwd_unit),
    .inv_unit               (inv_unit),
    .pass_busy              (pass_busy),
    .pass_finishing         (pass_finishing),
    .pass_drained           (pass_drained),
    .bank_readable          (bank_readable),
    .bank_writing           (bank_writing),
    .bank_read              (bank_read),
    .bank_read_last         (bank_read_last),
    .bank_write_last        (bank_write_last),
    .coef_error_sent        (coef_error_sent),
    .resid_ce               (resid_ce),
    .resid_we               (resid_we),
    .resid_addr             (resid_addr),
    .resid_wdata            (resid_wdata),
    .resid_rdata            (resid_rdata),
    .resid_wr_valid         (resid_wr_valid),
    .resid_wr_addr          (resid_wr_addr),
    .resid_wr_data          (resid_wr_data),
    .resid_wr_ready         (resid_wr_ready),
    .fwd_bank_ce            (fwd_bank_ce),
    .fwd_bank_we            (fwd_bank_we),
    .fwd_bank_addr          (fwd_bank_addr),
    .fwd_bank_wdata         (fwd_bank_wdata),
    .fwd_bank_rdata         (fwd_bank_rdata),
    .inv_bank_ce            (inv_bank_ce),
    .inv_bank_we            (inv_bank_we),
    .inv_bank_addr          (inv_bank_addr),
    .inv_bank_wdata         (inv_bank_wdata),
    .inv_bank_rdata         (inv_bank_rdata),
    .fwd_op_valid           (fwd_op_valid),
    .fwd_op_data            (fwd_op_data),
    .fwd_op_index           (fwd_op_index),
    .fwd_op_offset          (fwd_op_offset),
    .fwd_op_kernel          (fwd_op_kernel),
    .fwd_op_log2n           (fwd_op_log2n),
    .fwd_op_first           (fwd_op_first),
    .fwd_op_last            (fwd_op_last),
    .fwd_op_shift           (fwd_op_shift),
    .fwd_op_tag             (fwd_op_tag),
    .fwd_res_valid          (fwd_res_valid),
    .fwd_res_data           (fwd_res_data),
    .fwd_res_tag            (fwd_res_tag),
    .quant_in_valid         (quant_in_valid),
    .quant_in_data          (quant_in_data),
    .quant_in_count         (quant_in_count),
    .quant_in_first         (quant_in_first),
    .quant_in_last          (quant_in_last),
    .quant_in_qp            (quant_in_qp),
    .quant_in_deadzone      (quant_in_deadzone),
    .quant_in_log2w         (quant_in_log2w),
    .quant_in_log2h         (quant_in_log2h),
    .quant_in_parity_enable (quant_in_parity_enable),
    .quant_in_parity_odd    (quant_in_parity_odd),
    .quant_out_valid        (quant_out_valid),
    .quant_out_data         (quant_out_data),
    .quant_out_count        (quant_out_count),
    .quant_out_first        (quant_out_first),
    .quant_out_last         (quant_out_last),
    .quant_adjust_valid     (quant_adjust_valid),
    .quant_adjust           (quant_adjust),
    .dequant_in_valid       (dequant_in_valid),
    .dequant_in_level       (dequant_in_level),
    .dequant_in_scale       (dequant_in_scale),
    .dequant_in_shift       (dequant_in_shift),
    .dequant_in_odd_area    (dequant_in_odd_area),
    .dequant_in_side        (dequant_in_side),
    .inv_res_valid          (inv_res_valid),
    .inv_res_data           (inv_res_data),
    .inv_res_tag            (inv_res_tag),
    .recon_res_valid        (recon_res_valid),
    .recon_res_data         (recon_res_data),
    .recon_entry_free       (recon_entry_free),
    .coef_valid             (coef_valid),
    .coef_data              (coef_data),
    .coef_last              (coef_last),
    .coef_error             (coef_error),
    .coef_tag               (coef_tag)
  );

  // Forward engine
  tqr_engine #(
    .INVERSE    (1'b0),
    .TAG_WIDTH  (FWD_TAG_WIDTH),
    .LANE_COUNT (LANES),
    .SLOT_COUNT (SLOTS)
  ) u_fwd_engine (
    .clk        (core_clk),
    .rst_n_sync (core_rst_n_sync),
    .scan_en    (scan_en),
    .op_valid   (fwd_op_valid),
    .op_data    (fwd_op_data),
    .op_index   (fwd_op_index),
    .op_offset  (fwd_op_offset),
    .op_kernel  (fwd_op_kernel),
    .op_log2n   (fwd_op_log2n),
    .op_first   (fwd_op_first),
    .op_last    (fwd_op_last),
    .op_shift   (fwd_op_shift),
    .op_tag     (fwd_op_tag),
    .res_valid  (fwd_res_valid),
    .res_data   (fwd_res_data),
    .res_tag    (fwd_res_tag)
  );

  // Quantizer
  tqr_quant #(
    .LANE_COUNT (LANES)
  ) u_quant (
    .clk              (core_clk),
    .rst_n_sync       (core_rst_n_sync),
    .scan_en          (scan_en),
    .in_valid         (quant_in_valid),
    .in_data          (quant_in_data),
    .in_count         (quant_in_count),
    .in_first         (quant_in_first),
    .in_last          (quant_in_last),
    .in_qp            (quant_in_qp),
    .in_deadzone      (quant_in_deadzone),
    .in_log2w         (quant_in_log2w),
    .in_log2h         (quant_in_log2h),
    .in_parity_enable (quant_in_parity_enable),
    .in_parity_odd    (quant_in_parity_odd),
    .out_valid        (quant_out_valid),
    .out_data         (quant_out_data),
    .out_count        (quant_out_count),
    .out_first        (quant_out_first),
    .out_last         (quant_out_last),
    .adjust_valid     (quant_adjust_valid),
    .adjust           (quant_adjust)
  );

  // Dequantizer
  tqr_dequant #(
    .SIDE_WIDTH (INV_SIDE_WIDTH),
    .SLOT_COUNT (SLOTS)
  ) u_dequant (
    .clk         (core_clk),
    .rst_n_sync  (core_rst_n_sync),
    .scan_en     (scan_en),
    .in_valid    (dequant_in_valid),
    .in_level    (dequant_in_level),
    .in_scale    (dequant_in_scale),
    .in_shift    (dequant_in_shift),
    .in_odd_area (dequant_in_odd_area),
    .in_side     (dequant_in_side),
    .out_valid   (dequant_out_valid),
    .out_data    (dequant_out_data),
    .out_side    (dequant_out_side)
  );

  // Inverse engine
  tqr_engine #(
    .INVERSE    (1'b1),
    .TAG_WIDTH  (INV_TAG_WIDTH),
    .LANE_COUNT (LANES),
    .SLOT_COUNT (SLOTS)
  ) u_inv_engine (
    .clk        (core_clk),
    .rst_n_sync (core_rst_n_sync),
    .scan_en    (scan_en),
    .op_valid   (dequant_out_valid),
    .op_data    (dequant_out_data),
    .op_index   (dequant_out_side.index),
    .op_offset  (dequant_out_side.offset),
    .op_kernel  (dequant_out_side.kernel),
    .op_log2n   (dequant_out_side.log2n),
    .op_first   (dequant_out_side.first),
    .op_last    (dequant_out_side.last),
    .op_shift   (dequant_out_side.shift),
    .op_tag     (dequant_out_side.tag),
    .res_valid  (inv_res_valid),
    .res_data   (inv_res_data),
    .res_tag    (inv_res_tag)
  );

  // Reconstruction
  tqr_recon u_recon (
    .clk           (core_clk),
    .rst_n_sync    (core_rst_n_sync),
    .scan_en       (scan_en),
    .unit_valid    (unit_valid),
    .unit_ready    (unit_ready),
    .unit_error    (unit_error),
    .unit_tag      (unit_tag),
    .unit_wcode    (unit_wcode),
    .unit_hcode    (unit_hcode),
    .unit_x0       (unit_x0),
    .unit_y0       (unit_y0),
    .unit_log2w    (unit_log2w),
    .unit_log2h    (unit_log2h),
    .unit_base     (unit_base),
    .unit_done     (unit_event),
    .res_valid     (recon_res_valid),
    .res_data      (recon_res_data),
    .entry_free    (recon_entry_free),
    .pred_ce       (pred_ce),
    .pred_we       (pred_we),
    .pred_addr     (pred_addr),
    .pred_wdata    (pred_wdata),
    .pred_rdata    (pred_rdata),
    .pred_wr_valid (pred_wr_valid),
    .pred_wr_addr  (pred_wr_addr),
    .pred_wr_data  (pred_wr_data),
    .pred_wr_ready (pred_wr_ready),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_last      (rec_last),
    .rec_error     (rec_error),
    .rec_tag       (rec_tag)
  );

  // Pass-through
  tqr_passthru u_passthru (
    .clk         (core_clk),
    .in_data     (pt_in_data),
    .in_valid    (pt_in_valid),
    .out_data    (pt_out_data),
    .out_valid   (pt_out_valid),
    .test_enable (scan_en)
  );

  // Sample memories
  tqr_sram_256x64 u_resid_mem (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (resid_ce),
    .we          (resid_we),
    .addr        (resid_addr),
    .wdata       (resid_wdata),
    .rdata       (resid_rdata)
  );

  tqr_sram_256x64 u_pred_mem (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (pred_ce),
    .we          (pred_we),
    .addr        (pred_addr),
    .wdata       (pred_wdata),
    .rdata       (pred_rdata)
  );

  // Forward transpose banks
  tqr_sram_128x64 u_fwd_bank0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (fwd_bank_ce[0]),
    .we          (fwd_bank_we[0]),
    .addr        (fwd_bank_addr[0]),
    .wdata       (fwd_bank_wdata[0]),
    .rdata       (fwd_bank_rdata[0])
  );

  tqr_sram_128x64 u_fwd_bank1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (fwd_bank_ce[1]),
    .we          (fwd_bank_we[1]),
    .addr        (fwd_bank_addr[1]),
    .wdata       (fwd_bank_wdata[1]),
    .rdata       (fwd_bank_rdata[1])
  );

  tqr_sram_128x64 u_fwd_bank2 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (fwd_bank_ce[2]),
    .we          (fwd_bank_we[2]),
    .addr        (fwd_bank_addr[2]),
    .wdata       (fwd_bank_wdata[2]),
    .rdata       (fwd_bank_rdata[2])
  );

  tqr_sram_128x64 u_fwd_bank3 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (fwd_bank_ce[3]),
    .we          (fwd_bank_we[3]),
    .addr        (fwd_bank_addr[3]),
    .wdata       (fwd_bank_wdata[3]),
    .rdata       (fwd_bank_rdata[3])
  );

  // Inverse transpose banks
  tqr_sram_128x64 u_inv_bank0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (inv_bank_ce[0]),
    .we          (inv_bank_we[0]),
    .addr        (inv_bank_addr[0]),
    .wdata       (inv_bank_wdata[0]),
    .rdata       (inv_bank_rdata[0])
  );

  tqr_sram_128x64 u_inv_bank1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (inv_bank_ce[1]),
    .we          (inv_bank_we[1]),
    .addr        (inv_bank_addr[1]),
    .wdata       (inv_bank_wdata[1]),
    .rdata       (inv_bank_rdata[1])
  );

  tqr_sram_128x64 u_inv_bank2 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (inv_bank_ce[2]),
    .we          (inv_bank_we[2]),
    .addr        (inv_bank_addr[2]),
    .wdata       (inv_bank_wdata[2]),
    .rdata       (inv_bank_rdata[2])
  );

  tqr_sram_128x64 u_inv_bank3 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .ce          (inv_bank_ce[3]),
    .we          (inv_bank_we[3]),
    .addr        (inv_bank_addr[3]),
    .wdata       (inv_bank_wdata[3]),
    .rdata       (inv_bank_rdata[3])
  );

endmodule
