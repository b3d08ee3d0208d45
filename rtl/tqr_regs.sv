// Register file
module tqr_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n_sync,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        settings_req,
  output logic [18:0] settings_data,
  input  logic        settings_ack_async,
  input  logic        settings_invalid_async,
  input  logic [15:0] error_count_gray_async,
  input  logic [15:0] unit_count_gray_async,
  output logic        clear_req,
  output logic [15:0] clear_value,
  input  logic        clear_ack_async,
  input  logic        error_pending_async
);

  localparam logic [31:0] ID_VALUE = 32'h5451_5202;

  localparam logic [5:0] ID_WORD = 6'h00;
  localparam logic [5:0] CONTROL_WORD = 6'h01;
  localparam logic [5:0] DEADZONE_WORD = 6'h02;
  localparam logic [5:0] STATUS_WORD = 6'h03;
  localparam logic [5:0] ERR_FLAG_WORD = 6'h04;
  localparam logic [5:0] ERR_COUNT_WORD = 6'h05;
  localparam logic [5:0] UNIT_COUNT_WORD = 6'h06;

  localparam logic [8:0] DZ_INTRA_RESET = 9'h0AB;
  localparam logic [8:0] DZ_INTER_RESET = 9'h055;

  logic        request;
  logic        request_last;
  logic        write;
  logic [5:0]  word;
  logic [8:0]  write_low;
  logic [8:0]  write_high;
  logic        access;
  logic        write_access;
  logic        control_write;
  logic        deadzone_write;
  logic        flag_clear;
  logic        settings_write;
  logic        settings_clk;
  logic        implicit_en;
  logic [8:0]  dz_intra;
  logic [8:0]  dz_inter;
  logic        settings_ack;
  logic        settings_invalid;
  logic [15:0] error_count_gray;
  logic [15:0] unit_count_gray;
  logic [15:0] error_count;
  logic [15:0] unit_count;
  logic        clear_clk;
  logic [15:0] clear_point;
  logic        clear_ack;
  logic        clear_start;
  logic        clear_waiting;
  logic [15:0] waiting_count;
  logic        error_flag;
  logic        transfer_pending;
  logic        transfer_start;
  logic        send_clk;
  logic        settings_busy;
  logic        core_ready;
  logic [31:0] read_value;

  // Convert a Gray count to binary
  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int index = 14; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

  // Register the port
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      request <= 1'b0;
      request_last <= 1'b0;
      write <= 1'b0;
      word <= '0;
      write_low <= '0;
      write_high <= '0;
    end else begin
      request <= cfg_req;
      request_last <= request;
      write <= cfg_write;
      word <= cfg_addr[7:2];
      write_low <= cfg_wdata[8:0];
      write_high <= cfg_wdata[24:16];
    end
  end

  // Start one access on each rising request
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      access <= 1'b0;
    end else begin
      access <= request & ~request_last;
    end
  end

  // Decode writes
  assign write_access = access & write;
  assign control_write = write_access & (word == CONTROL_WORD);
  assign deadzone_write = write_access & (word == DEADZONE_WORD);
  assign flag_clear = write_access & (word == ERR_FLAG_WORD) & write_low[0];
  assign settings_write = control_write | deadzone_write;

  // Control and dead-zone registers
  tqr_clock_gate u_settings_gate (
    .clk         (cfg_clk),
    .enable      (settings_write | ~cfg_rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!cfg_rst_n_sync) begin
      implicit_en <= 1'b1;
      dz_intra <= DZ_INTRA_RESET;
      dz_inter <= DZ_INTER_RESET;
    end else begin
      if (control_write) begin
        implicit_en <= write_low[0];
      end
      if (deadzone_write) begin
        dz_intra <= write_low;
        dz_inter <= write_high;
      end
    end
  end

  // Synchronize the core's signals
  tqr_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (settings_ack_async),
    .q   (settings_ack)
  );

  tqr_sync u_invalid_sync (
    .clk (cfg_clk),
    .d   (settings_invalid_async),
    .q   (settings_invalid)
  );

  tqr_sync #(
    .WIDTH (16)
  ) u_error_sync (
    .clk (cfg_clk),
    .d   (error_count_gray_async),
    .q   (error_count_gray)
  );

  tqr_sync #(
    .WIDTH (16)
  ) u_unit_sync (
    .clk (cfg_clk),
    .d   (unit_count_gray_async),
    .q   (unit_count_gray)
  );

  assign error_count = gray_to_binary(error_count_gray);
  assign unit_count = gray_to_binary(unit_count_gray);

  // Synchronize the clear acknowledge and the core's error flag
  tqr_sync u_clear_ack_sync (
    .clk (cfg_clk),
    .d   (clear_ack_async),
    .q   (clear_ack)
  );

  tqr_sync u_error_pending_sync (
    .clk (cfg_clk),
    .d   (error_pending_async),
    .q   (error_flag)
  );

  // Send a clear once the last one has ended on both sides, never in reset and never while the core's settings are
  // invalid. A core reset makes them invalid and clears the flag, so a clear that waits across it is dropped, since
  // its count no longer matches the core's.
  assign clear_start = cfg_rst_n_sync & ~settings_invalid & ~clear_req & ~clear_ack & (flag_clear | clear_waiting);

  // Keep a clear that meets a handshake in flight waiting, with the count that its write saw
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      clear_waiting <= 1'b0;
      clear_req <= 1'b0;
    end else begin
      clear_waiting <= (flag_clear | clear_waiting) & ~clear_start & ~settings_invalid;
      clear_req <= clear_start | (clear_req & ~clear_ack);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (flag_clear & ~clear_start) begin
      waiting_count <= error_count;
    end
  end

  // Clear value, which the core compares with its own count. It has no reset and its gate stays shut in reset,
  // so that a register reset cannot change it while the core may still act on the request.
  tqr_clock_gate u_clear_gate (
    .clk         (cfg_clk),
    .enable      (clear_start),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    clear_point <= flag_clear ? error_count : waiting_count;
  end

  assign clear_value = clear_point;

  // Start a transfer once the last one has ended on both sides, and never in reset
  assign transfer_start = cfg_rst_n_sync & ~settings_req & ~settings_ack & (transfer_pending | settings_invalid);

  // Keep a write that meets a transfer start pending, because the copy takes the old value
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      transfer_pending <= 1'b1;
      settings_req <= 1'b0;
    end else begin
      transfer_pending <= settings_write | (transfer_pending & ~transfer_start);
      settings_req <= transfer_start | (settings_req & ~settings_ack);
    end
  end

  // Transfer copy
  tqr_clock_gate u_send_gate (
    .clk         (cfg_clk),
    .enable      (transfer_start),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  // Leave the copy without reset and its gate closed in reset, so that a register reset
  // cannot change the data while the core may still capture it
  always_ff @(posedge send_clk) begin
    settings_data <= {implicit_en, dz_inter, dz_intra};
  end

  // Status
  assign settings_busy = transfer_pending | settings_req;
  assign core_ready = ~settings_busy & ~settings_invalid;

  // Select the read value
  always_comb begin
    case (word)
      ID_WORD: read_value = ID_VALUE;
      CONTROL_WORD: read_value = {31'd0, implicit_en};
      DEADZONE_WORD: read_value = {7'd0, dz_inter, 7'd0, dz_intra};
      STATUS_WORD: read_value = {29'd0, error_flag, core_ready, settings_busy};
      ERR_FLAG_WORD: read_value = {31'd0, error_flag};
      ERR_COUNT_WORD: read_value = {16'd0, error_count};
      UNIT_COUNT_WORD: read_value = {16'd0, unit_count};
      default: read_value = '0;
    endcase
  end

  // Acknowledge, with read data only in the acknowledge cycle of a read
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= access;
      cfg_rdata <= (access & ~write) ? read_value : '0;
    end
  end

endmodule
