// TQR common definitions
package tqr_pkg;

  // MAC lanes per engine, the size parameter (6 to 10). Nine lanes place nearest the planned 50,000 cells of
  // the counts that meet the 16 x 16 rate. A lane-count study sets TQR_LANES.
`ifdef TQR_LANES
  localparam int LANES = `TQR_LANES;
`else
  localparam int LANES = 9;
`endif

  // Lines that a group of a 4-point pass can span, the most of any length
  function automatic int slot_count(input int lanes);
    int step;
    int most;
    step = (lanes % 4 == 0) ? 4 : (lanes % 2 == 0) ? 2 : 1;
    most = 0;
    for (int offset = 0; offset < 4; offset += step) begin
      if ((offset + lanes + 3) / 4 > most) begin
        most = (offset + lanes + 3) / 4;
      end
    end
    return most;
  endfunction

  localparam int SLOTS = slot_count(LANES);

  // A group crosses a block of four lines in some pass unless LANES divides 16, which of 6 to 10 only 8 does
  localparam bit BLOCK_CROSSING = (16 % LANES) != 0;

  // A group of an 8-point pass starts two lines only when it has more than 8 lanes
  localparam bit LINE_PAIRS = LANES > 8;

  // Kernel codes
  localparam logic [1:0] KERNEL_DCT2 = 2'd0;
  localparam logic [1:0] KERNEL_DST7 = 2'd1;
  localparam logic [1:0] KERNEL_DCT8 = 2'd2;

  // Split kinds and directions
  localparam logic [1:0] SPLIT_NONE = 2'd0;
  localparam logic [1:0] SPLIT_HALF = 2'd1;
  localparam logic [1:0] SPLIT_QUARTER = 2'd2;
  localparam logic [1:0] SPLIT_RESERVED = 2'd3;
  localparam logic SPLIT_VERTICAL = 1'b0;

  // Size codes
  localparam logic [1:0] SIZE_32 = 2'd3;

  // Quantization parameter range
  localparam logic [6:0] QP_MAX = 7'd79;

  // Inverse pass shifts for 10-bit video
  localparam logic [4:0] FIRST_SHIFT = 5'd5;
  localparam logic [4:0] SECOND_SHIFT = 5'd10;

  // Passes, as indices of the pass status vectors
  localparam int PASS_ROW = 0;
  localparam int PASS_COLUMN = 1;
  localparam int PASS_FIRST = 2;
  localparam int PASS_SECOND = 3;

  // Transpose banks, as indices of the bank vectors
  localparam int BANK_A0 = 0;
  localparam int BANK_X0 = 4;
  localparam int BANK_Y0 = 6;

  // Bank ownership states
  typedef enum logic [1:0] {
    BANK_FREE = 2'd0,
    BANK_WRITING = 2'd1,
    BANK_FULL = 2'd2,
    BANK_READING = 2'd3
  } bank_state_t;

  // Descriptor with the settings captured at acceptance
  typedef struct packed {
    logic [1:0] width_code;
    logic [1:0] height_code;
    logic [1:0] split_kind;
    logic       split_dir;
    logic       split_pos;
    logic       intra;
    logic       implicit;
    logic [6:0] qp;
    logic       reuse;
    logic [7:0] tag;
    logic       implicit_en;
    logic [8:0] dz_intra;
    logic [8:0] dz_inter;
  } desc_t;

  // Transform region, origin in units of four samples
  typedef struct packed {
    logic [2:0] x0_quad;
    logic [2:0] y0_quad;
    logic [2:0] log2w;
    logic [2:0] log2h;
  } region_t;

  // Unit parameters of the forward passes
  typedef struct packed {
    logic [7:0] base;
    logic [1:0] width_code;
    region_t    region;
    logic [1:0] kernel_h;
    logic [1:0] kernel_v;
    logic [6:0] qp;
    logic [8:0] deadzone;
    logic       parity_enable;
    logic       parity_odd;
  } fwd_unit_t;

  // Unit parameters of the inverse passes
  typedef struct packed {
    logic       error;
    logic [7:0] tag;
    logic [2:0] log2w;
    logic [2:0] log2h;
    logic [1:0] kernel_h;
    logic [1:0] kernel_v;
    logic [6:0] qp;
  } inv_unit_t;

  // Group fields that travel with a group's results to its packer or the quantizer
  typedef struct packed {
    logic       first;
    logic       last;
    logic [3:0] count;
  } group_tag_t;

  // Forward engine tag: row results go to A or B, column results to the quantizer
  typedef struct packed {
    logic       column;
    group_tag_t group;
  } fwd_tag_t;

  // Inverse engine tag: first-pass results go to Y, second-pass results to reconstruction
  typedef struct packed {
    logic       second;
    group_tag_t group;
  } inv_tag_t;

  // Inverse engine operand fields, carried through the dequantizer
  typedef struct packed {
    logic [4:0] index;
    logic [4:0] offset;
    logic [1:0] kernel;
    logic [2:0] log2n;
    logic       first;
    logic       last;
    logic [4:0] shift;
    inv_tag_t   tag;
  } inv_side_t;

  localparam int FWD_TAG_WIDTH = $bits(fwd_tag_t);
  localparam int INV_TAG_WIDTH = $bits(inv_tag_t);
  localparam int INV_SIDE_WIDTH = $bits(inv_side_t);

  // Return log2 of a side from its size code
  function automatic logic [2:0] side_log2(input logic [1:0] code);
    return {1'b0, code} + 3'd2;
  endfunction

  // Return the legality code of a descriptor, 0 when legal
  function automatic logic [2:0] legality_code(input logic [1:0] width_code, input logic [1:0] height_code,
                                               input logic [1:0] split_kind, input logic split_dir,
                                               input logic [6:0] qp, input logic intra, input logic implicit,
                                               input logic implicit_en, input logic reuse,
                                               input logic held_valid, input logic [1:0] held_width_code,
                                               input logic [1:0] held_height_code);
    logic [1:0] cut_side;
    logic [2:0] code;

    cut_side = (split_dir == SPLIT_VERTICAL) ? width_code : height_code;
    code = 3'd0;

    if (split_kind == SPLIT_RESERVED) begin
      code = 3'd1;
    end else if (split_kind == SPLIT_HALF && cut_side == 2'd0) begin
      code = 3'd2;
    end else if (split_kind == SPLIT_QUARTER && cut_side <= 2'd1) begin
      code = 3'd2;
    end else if (qp > QP_MAX) begin
      code = 3'd3;
    end else if (implicit && split_kind != SPLIT_NONE) begin
      code = 3'd4;
    end else if (implicit && (width_code == SIZE_32 || height_code == SIZE_32 || !intra || !implicit_en)) begin
      code = 3'd5;
    end else if (reuse && !held_valid) begin
      code = 3'd6;
    end else if (reuse && (width_code != held_width_code || height_code != held_height_code)) begin
      code = 3'd7;
    end

    return code;
  endfunction

  // Return the region that a split selects
  function automatic region_t unit_region(input logic [1:0] width_code, input logic [1:0] height_code,
                                          input logic [1:0] split_kind, input logic split_dir,
                                          input logic split_pos);
    region_t    region;
    logic [2:0] log2_width;
    logic [2:0] log2_height;
    logic [2:0] cut;
    logic [2:0] offset;

    log2_width = side_log2(width_code);
    log2_height = side_log2(height_code);
    cut = (split_kind == SPLIT_QUARTER) ? 3'd2 : (split_kind == SPLIT_HALF) ? 3'd1 : 3'd0;

    region.x0_quad = 3'd0;
    region.y0_quad = 3'd0;
    region.log2w = log2_width;
    region.log2h = log2_height;

    // Cut the split side, and move the last band to the far edge
    if (split_dir == SPLIT_VERTICAL) begin
      region.log2w = log2_width - cut;
      offset = 3'((4'd1 << width_code) - (4'd1 << (width_code - cut[1:0])));
      if (split_pos) begin
        region.x0_quad = offset;
      end
    end else begin
      region.log2h = log2_height - cut;
      offset = 3'((4'd1 << height_code) - (4'd1 << (height_code - cut[1:0])));
      if (split_pos) begin
        region.y0_quad = offset;
      end
    end

    return region;
  endfunction

  // Return the horizontal kernel per the kernel selection table of the arithmetic
  // (AVS3 video standard, Information technology - Intelligent media coding - Part 2: Video,
  // implicit selected transform and sub-block transform)
  function automatic logic [1:0] horizontal_kernel(input logic [1:0] width_code, input logic [1:0] split_kind,
                                                    input logic split_dir, input logic split_pos,
                                                    input logic implicit);
    logic [1:0] kernel;

    if (split_kind == SPLIT_NONE) begin
      kernel = implicit ? KERNEL_DST7 : KERNEL_DCT2;
    end else if (width_code == SIZE_32) begin
      kernel = KERNEL_DCT2;
    end else if (split_dir == SPLIT_VERTICAL && !split_pos) begin
      kernel = KERNEL_DCT8;
    end else begin
      kernel = KERNEL_DST7;
    end

    return kernel;
  endfunction

  // Return the vertical kernel per the same table
  function automatic logic [1:0] vertical_kernel(input logic [1:0] height_code, input logic [1:0] split_kind,
                                                  input logic split_dir, input logic split_pos,
                                                  input logic implicit);
    logic [1:0] kernel;

    if (split_kind == SPLIT_NONE) begin
      kernel = implicit ? KERNEL_DST7 : KERNEL_DCT2;
    end else if (height_code == SIZE_32) begin
      kernel = KERNEL_DCT2;
    end else if (split_dir != SPLIT_VERTICAL && !split_pos) begin
      kernel = KERNEL_DCT8;
    end else begin
      kernel = KERNEL_DST7;
    end

    return kernel;
  endfunction

  // Return whether the unit gets the parity adjustment of implicit selection
  function automatic logic parity_enable(input logic [1:0] split_kind, input logic intra, input logic implicit_en);
    return implicit_en && intra && split_kind == SPLIT_NONE;
  endfunction

  // Return the forward row-pass shift, log2(w) for 10-bit video
  function automatic logic [4:0] row_shift(input logic [2:0] log2w);
    return {2'd0, log2w};
  endfunction

  // Return the forward column-pass shift, log2(h) + 5
  function automatic logic [4:0] column_shift(input logic [2:0] log2h);
    return {2'd0, log2h} + 5'd5;
  endfunction

  // Return the 64-word slots that a unit takes in each sample memory, as a count code
  // (0 = one slot, 1 = two aligned slots, 2 = all four)
  function automatic logic [1:0] slot_code(input logic [1:0] width_code, input logic [1:0] height_code);
    logic [2:0] sum;
    logic [1:0] code;

    sum = {1'b0, width_code} + {1'b0, height_code};
    if (sum <= 3'd4) begin
      code = 2'd0;
    end else if (sum == 3'd5) begin
      code = 2'd1;
    end else begin
      code = 2'd2;
    end

    return code;
  endfunction

  // Return the first column that Y keeps in its second bank
  // A 16-wide region keeps only its last four columns there, so that the second pass reaches
  // that bank after the first pass's results have drained through the dequantizer.
  function automatic logic [5:0] y_split(input logic [2:0] log2w);
    return (log2w == 3'd4) ? 6'd12 : (6'd1 << (log2w - 3'd1));
  endfunction

endpackage
