// Memory access monitor
module tqr_access_monitor
  import tqr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n_sync,

  // Pass starts and kernels
  input  logic             row_start,
  input  logic             column_start,
  input  logic             first_start,
  input  logic             second_start,
  input  logic [1:0]       row_kernel,
  input  logic [1:0]       column_kernel,
  input  logic [1:0]       first_kernel,
  input  logic [1:0]       second_kernel,
  input  logic [2:0]       fwd_log2w,
  input  logic [2:0]       fwd_log2h,

  // Port requests, a cycle ahead of the macro pins
  input  logic [7:0]       bank_read_now,
  input  logic [7:0]       bank_write,
  input  logic             resid_read,
  input  logic             resid_write,

  // Macro pins
  input  logic [3:0]       fwd_bank_ce,
  input  logic [3:0]       fwd_bank_we,
  input  logic [3:0][6:0]  fwd_bank_addr,
  input  logic [3:0]       inv_bank_ce,
  input  logic [3:0]       inv_bank_we,
  input  logic [3:0][6:0]  inv_bank_addr,
  input  logic             resid_ce,
  input  logic             resid_we,
  input  logic [7:0]       resid_addr,

  // Column and second passes: one read a cycle, the group's lines
  input  logic             column_read,
  input  logic [4:0]       column_line,
  input  logic [1:0]       column_slots,
  input  logic             second_read,
  input  logic [4:0]       second_line,
  input  logic [1:0]       second_slots,
  input  logic             column_operand,
  input  logic             second_operand,

  // Row and first passes: reads into hold registers
  input  logic             row_go,
  input  logic             row_operand,
  input  logic [1:0]       row_index_low,
  input  logic             row_read,
  input  logic             row_read_ahead,
  input  logic [1:0]       row_read_slot,
  input  logic [1:0]       row_slots,
  input  logic [SLOTS-1:0] row_fresh,
  input  logic             row_ahead_use,
  input  logic             first_go,
  input  logic             first_operand,
  input  logic [1:0]       first_index_low,
  input  logic             first_read,
  input  logic             first_read_ahead,
  input  logic [1:0]       first_read_slot,
  input  logic [1:0]       first_slots,
  input  logic [SLOTS-1:0] first_fresh,
  input  logic             first_ahead_use
);

  localparam int MEMORIES = 9;
  localparam int RESID = 8;

  string name [MEMORIES] = '{"u_fwd_bank0", "u_fwd_bank1", "u_fwd_bank2", "u_fwd_bank3",
                             "u_inv_bank0", "u_inv_bank1", "u_inv_bank2", "u_inv_bank3", "u_resid_mem"};

  longint cycles;
  longint reset_cycles;
  longint ce_count [MEMORIES];
  longint read_count [MEMORIES];
  longint write_count [MEMORIES];
  longint repeat_count [MEMORIES];
  longint unmatched [MEMORIES];
  longint values_used [MEMORIES];
  longint reads_without_use [MEMORIES];
  longint starts [4];
  longint kernels [4][4];
  longint sizes [8][8];

  logic [MEMORIES-1:0] request_read;
  logic [MEMORIES-1:0] request_write;
  logic [MEMORIES-1:0] pin_ce;
  logic [MEMORIES-1:0] pin_we;
  logic [7:0]          pin_address [MEMORIES];
  logic [255:0]        read_since_write [MEMORIES];

  longint row_unused;
  longint row_windows;
  longint first_unused;
  longint first_windows;
  longint column_cycles;
  longint second_cycles;

  // Count the fields of a strided read that reach a slot fresh, not from the carry store
  function automatic int fresh_fields(input logic [4:0] line, input logic [1:0] slots);
    int count;
    int block;
    count = 0;
    block = (int'(line) + int'(slots) - 1) >> 2;
    for (int slot = 0; slot < int'(slots); slot++) begin
      if (((int'(line) + slot) >> 2) == block) begin
        count++;
      end
    end
    return count;
  endfunction

  // Gather the requests and the pins of the nine memories
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      request_read[bank] = bank_read_now[BANK_A0 + bank];
      request_write[bank] = bank_write[BANK_A0 + bank];
      request_read[4 + bank] = bank_read_now[BANK_X0 + bank];
      request_write[4 + bank] = bank_write[BANK_X0 + bank];
      pin_ce[bank] = fwd_bank_ce[bank];
      pin_we[bank] = fwd_bank_we[bank];
      pin_address[bank] = {1'b0, fwd_bank_addr[bank]};
      pin_ce[4 + bank] = inv_bank_ce[bank];
      pin_we[4 + bank] = inv_bank_we[bank];
      pin_address[4 + bank] = {1'b0, inv_bank_addr[bank]};
    end
    request_read[RESID] = resid_read;
    request_write[RESID] = resid_write;
    pin_ce[RESID] = resid_ce;
    pin_we[RESID] = resid_we;
    pin_address[RESID] = resid_addr;
  end

  // Match each macro access with the request of the cycle before
  logic [MEMORIES-1:0] last_read;
  logic [MEMORIES-1:0] last_write;

  always_ff @(posedge clk) begin
    cycles <= cycles + 1;
    if (!rst_n_sync) begin
      reset_cycles <= reset_cycles + 1;
      last_read <= '0;
      last_write <= '0;
    end else begin
      last_read <= request_read;
      last_write <= request_write;
      for (int memory = 0; memory < MEMORIES; memory++) begin
        if (pin_ce[memory]) begin
          ce_count[memory] <= ce_count[memory] + 1;
        end
        if (pin_ce[memory] !== (last_read[memory] || last_write[memory]) ||
            (pin_ce[memory] && pin_we[memory] !== last_write[memory]) ||
            (last_read[memory] && last_write[memory])) begin
          unmatched[memory] <= unmatched[memory] + 1;
        end
        if (pin_ce[memory] && pin_we[memory]) begin
          write_count[memory] <= write_count[memory] + 1;
          read_since_write[memory][pin_address[memory]] <= 1'b0;
        end else if (pin_ce[memory]) begin
          read_count[memory] <= read_count[memory] + 1;
          if (read_since_write[memory][pin_address[memory]]) begin
            repeat_count[memory] <= repeat_count[memory] + 1;
          end
          read_since_write[memory][pin_address[memory]] <= 1'b1;
        end
      end
    end
  end

  // Count the values that strided reads deliver to the lanes
  always_ff @(posedge clk) begin
    if (rst_n_sync) begin
      for (int memory = 0; memory < 4; memory++) begin
        if (request_read[memory]) begin
          values_used[memory] <= values_used[memory] + longint'(fresh_fields(column_line, column_slots));
          if (fresh_fields(column_line, column_slots) == 0) begin
            reads_without_use[memory] <= reads_without_use[memory] + 1;
          end
        end
      end
      for (int memory = 6; memory < 8; memory++) begin
        if (request_read[memory]) begin
          values_used[memory] <= values_used[memory] + longint'(fresh_fields(second_line, second_slots));
          if (fresh_fields(second_line, second_slots) == 0) begin
            reads_without_use[memory] <= reads_without_use[memory] + 1;
          end
        end
      end
    end
  end

  // Count the operand cycles of the strided passes, each of which needs one word
  always_ff @(posedge clk) begin
    if (rst_n_sync) begin
      column_cycles <= column_cycles + longint'(column_operand);
      second_cycles <= second_cycles + longint'(second_operand);
    end
  end

  // Count pass starts, kernels and region sizes
  always_ff @(posedge clk) begin
    if (rst_n_sync) begin
      if (row_start) begin
        starts[PASS_ROW] <= starts[PASS_ROW] + 1;
        sizes[fwd_log2w][fwd_log2h] <= sizes[fwd_log2w][fwd_log2h] + 1;
      end
      if (column_start) begin
        starts[PASS_COLUMN] <= starts[PASS_COLUMN] + 1;
      end
      if (first_start) begin
        starts[PASS_FIRST] <= starts[PASS_FIRST] + 1;
      end
      if (second_start) begin
        starts[PASS_SECOND] <= starts[PASS_SECOND] + 1;
      end
    end
  end

  // Kernels are registered at the start, so count them a cycle later
  logic [3:0] started;

  always_ff @(posedge clk) begin
    started <= rst_n_sync ? {second_start, first_start, column_start, row_start} : 4'd0;
    if (started[PASS_ROW]) begin
      kernels[PASS_ROW][row_kernel] <= kernels[PASS_ROW][row_kernel] + 1;
    end
    if (started[PASS_COLUMN]) begin
      kernels[PASS_COLUMN][column_kernel] <= kernels[PASS_COLUMN][column_kernel] + 1;
    end
    if (started[PASS_FIRST]) begin
      kernels[PASS_FIRST][first_kernel] <= kernels[PASS_FIRST][first_kernel] + 1;
    end
    if (started[PASS_SECOND]) begin
      kernels[PASS_SECOND][second_kernel] <= kernels[PASS_SECOND][second_kernel] + 1;
    end
  end

  // Follow each word read by the row and first passes to its use
  tqr_access_held_use u_row_use (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .start      (row_start),
    .go         (row_go),
    .operand    (row_operand),
    .index_low  (row_index_low),
    .read       (row_read),
    .read_ahead (row_read_ahead),
    .read_slot  (row_read_slot),
    .slots      (row_slots),
    .fresh      (row_fresh),
    .ahead_use  (row_ahead_use),
    .unused     (row_unused),
    .windows    (row_windows)
  );

  tqr_access_held_use u_first_use (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .start      (first_start),
    .go         (first_go),
    .operand    (first_operand),
    .index_low  (first_index_low),
    .read       (first_read),
    .read_ahead (first_read_ahead),
    .read_slot  (first_read_slot),
    .slots      (first_slots),
    .fresh      (first_fresh),
    .ahead_use  (first_ahead_use),
    .unused     (first_unused),
    .windows    (first_windows)
  );

  // Report the counts when the run ends
  final begin
    string kernel_name [4] = '{"dct2", "dst7", "dct8", "none"};
    string pass_name [4] = '{"row", "column", "first", "second"};
    $display("access cycles %0d reset %0d lanes %0d", cycles, reset_cycles, LANES);
    for (int memory = 0; memory < MEMORIES; memory++) begin
      $display("access memory %s ce %0d read %0d write %0d repeat %0d unmatched %0d values_used %0d reads_without_use %0d",
               name[memory], ce_count[memory], read_count[memory], write_count[memory], repeat_count[memory],
               unmatched[memory], values_used[memory], reads_without_use[memory]);
    end
    $display("access held row reads %0d windows %0d unused %0d", read_count[RESID], row_windows, row_unused);
    $display("access held first reads %0d windows %0d unused %0d", read_count[4] + read_count[5], first_windows,
             first_unused);
    $display("access strided column reads %0d operand_cycles %0d", read_count[0] + read_count[1] + read_count[2] +
             read_count[3], column_cycles);
    $display("access strided second reads %0d operand_cycles %0d", read_count[6] + read_count[7], second_cycles);
    for (int pass = 0; pass < 4; pass++) begin
      $display("access pass %s starts %0d dct2 %0d dst7 %0d dct8 %0d", pass_name[pass], starts[pass],
               kernels[pass][0], kernels[pass][1], kernels[pass][2]);
    end
    for (int width = 2; width < 6; width++) begin
      for (int height = 2; height < 6; height++) begin
        if (sizes[width][height] != 0) begin
          $display("access region %0dx%0d %0d", 1 << width, 1 << height, sizes[width][height]);
        end
      end
    end
  end

endmodule
