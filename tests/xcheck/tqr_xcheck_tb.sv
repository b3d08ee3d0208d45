// Four-state reset bench
`timescale 1ps / 1ps

module tqr_xcheck_tb;

  localparam time CORE_PERIOD = 943ps;
  localparam time CFG_PERIOD = 4000ps;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int TIMEOUT_CYCLES = 2000;

  // Clocks and resets
  logic         core_clk;
  logic         core_rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;

  // Descriptors and samples
  logic         desc_valid;
  wire          desc_ready;
  logic [1:0]   desc_width;
  logic [1:0]   desc_height;
  logic [1:0]   desc_split_kind;
  logic         desc_split_dir;
  logic         desc_split_pos;
  logic         desc_intra;
  logic         desc_implicit;
  logic [6:0]   desc_qp;
  logic         desc_reuse;
  logic [7:0]   desc_tag;
  logic         smp_valid;
  wire          smp_ready;
  logic [79:0]  smp_orig;
  logic [79:0]  smp_pred;

  // Coefficients and reconstruction
  wire          coef_valid;
  wire  [63:0]  coef_data;
  wire          coef_last;
  wire          coef_error;
  wire  [7:0]   coef_tag;
  wire          rec_valid;
  wire  [79:0]  rec_data;
  wire          rec_last;
  wire          rec_error;
  wire  [7:0]   rec_tag;

  // Register port
  logic         cfg_req;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;

  // Pass-through and scan
  logic         pt_in_valid;
  logic [255:0] pt_in_data;
  wire          pt_out_valid;
  wire  [255:0] pt_out_data;
  logic         scan_en;
  logic [23:0]  scan_in;
  wire  [23:0]  scan_out;

  // Checker state
  string        phase;
  logic         core_checking;
  logic         cfg_checking;
  logic         passthru_checking;
  int           unknowns;
  int           coef_beats;
  int           rec_beats;
  int           coef_units;
  int           rec_units;
  time          cfg_offset;

  tqr dut (.*);

  // Run both clocks, the register clock at an offset from the core clock
  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = ~core_clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    if (!$value$plusargs("cfg_offset_ps=%d", cfg_offset)) begin
      cfg_offset = 1237ps;
    end
    #(cfg_offset);
    forever begin
      #(CFG_PERIOD / 2);
      cfg_clk = ~cfg_clk;
    end
  end

  // Count unknown output samples and print the first few
  task automatic flag(input string name, input logic [255:0] value, input bit unknown);
    if (unknown) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("xcheck: X at %0t ps in phase '%s': %s = %h", $time, phase, name, value);
      end
    end
  endtask

  // Check the core outputs in the middle of every core cycle
  always @(negedge core_clk) begin
    if (core_checking) begin
      flag("desc_ready", desc_ready, $isunknown(desc_ready));
      flag("smp_ready", smp_ready, $isunknown(smp_ready));
      flag("coef_valid", coef_valid, $isunknown(coef_valid));
      flag("coef_last", coef_last, $isunknown(coef_last));
      flag("coef_error", coef_error, $isunknown(coef_error));
      flag("coef_data", coef_data, $isunknown(coef_data));
      flag("coef_tag", coef_tag, $isunknown(coef_tag));
      flag("rec_valid", rec_valid, $isunknown(rec_valid));
      flag("rec_last", rec_last, $isunknown(rec_last));
      flag("rec_error", rec_error, $isunknown(rec_error));
      flag("rec_data", rec_data, $isunknown(rec_data));
      flag("rec_tag", rec_tag, $isunknown(rec_tag));
    end
    if (passthru_checking) begin
      flag("pt_out_valid", pt_out_valid, $isunknown(pt_out_valid));
      flag("pt_out_data", pt_out_data, $isunknown(pt_out_data));
    end
  end

  // Check the register port in the middle of every register cycle
  always @(negedge cfg_clk) begin
    if (cfg_checking) begin
      flag("cfg_ack", cfg_ack, $isunknown(cfg_ack));
      flag("cfg_rdata", cfg_rdata, $isunknown(cfg_rdata));
    end
  end

  // Count output beats and units
  always @(posedge core_clk) begin
    if (coef_valid === 1'b1) begin
      coef_beats++;
      coef_units += (coef_last === 1'b1);
    end
    if (rec_valid === 1'b1) begin
      rec_beats++;
      rec_units += (rec_last === 1'b1);
    end
  end

  // Hold a reset for its minimum length in cycles of its own clock
  task automatic pulse_core_reset();
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset();
    @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b0;
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b1;
  endtask

  // Make a register access and wait for its acknowledge
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    int waited;
    @(posedge cfg_clk);
    #1;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $display("xcheck: FAIL no cfg_ack for address %h", address);
        $fatal(1);
      end
    end while (cfg_ack !== 1'b1);
    #1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
  endtask

  // Offer one 4 x 4 unit: a descriptor, then two sample beats
  task automatic send_unit(input logic [7:0] tag);
    @(posedge core_clk);
    #1;
    desc_valid = 1'b1;
    desc_tag = tag;
    do begin
      @(posedge core_clk);
    end while (desc_ready !== 1'b1);
    #1;
    desc_valid = 1'b0;
    for (int beat = 0; beat < 2; beat++) begin
      smp_valid = 1'b1;
      for (int sample = 0; sample < 8; sample++) begin
        smp_orig[10 * sample +: 10] = 10'(64 * sample + 37 * beat + tag);
        smp_pred[10 * sample +: 10] = 10'(500 + 8 * sample - 5 * beat);
      end
      do begin
        @(posedge core_clk);
      end while (smp_ready !== 1'b1);
      #1;
      smp_valid = 1'b0;
    end
  endtask

  // Wait for the last beats of the given number of units on both outputs
  task automatic wait_units(input int units);
    int waited;
    waited = 0;
    while (coef_units < units || rec_units < units) begin
      @(posedge core_clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $display("xcheck: FAIL only %0d coefficient and %0d reconstruction units of %0d left the slice",
                 coef_units, rec_units, units);
        $fatal(1);
      end
    end
  endtask

  // Send one pass-through beat
  task automatic send_passthru(input logic [255:0] data);
    @(posedge core_clk);
    #1;
    pt_in_valid = 1'b1;
    pt_in_data = data;
    @(posedge core_clk);
    #1;
    pt_in_valid = 1'b0;
  endtask

  // Read the registers that cross from the core
  task automatic read_status();
    cfg_access(1'b0, 8'h0C, '0);
    cfg_access(1'b0, 8'h14, '0);
    cfg_access(1'b0, 8'h18, '0);
  endtask

  initial begin
    // Hold every input at its idle value, and both resets asserted, from the all-X start
    phase = "start from X, both resets together";
    core_checking = 1'b0;
    cfg_checking = 1'b0;
    passthru_checking = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    desc_valid = 1'b0;
    desc_width = 2'd0;
    desc_height = 2'd0;
    desc_split_kind = 2'd0;
    desc_split_dir = 1'b0;
    desc_split_pos = 1'b0;
    desc_intra = 1'b1;
    desc_implicit = 1'b0;
    desc_qp = 7'd30;
    desc_reuse = 1'b0;
    desc_tag = 8'd0;
    smp_valid = 1'b0;
    smp_orig = '0;
    smp_pred = '0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    pt_in_valid = 1'b0;
    pt_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("xcheck: %s", phase);

    // Release each reset after its minimum length, then start checking its domain's outputs
    // Hold the core reset until the register file has been in reset for four of its cycles, as
    // the power-up order asks, so that the core never samples an unreset settings request.
    fork
      begin
        fork
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
          repeat (4) @(posedge cfg_clk);
        join
        #1;
        core_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        core_checking = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        #1;
        cfg_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge cfg_clk);
        cfg_checking = 1'b1;
      end
    join

    // Pass one beat, after which the pass-through outputs are defined
    send_passthru({8{32'h5A5A_C3C3}});
    repeat (3) @(posedge core_clk);
    passthru_checking = 1'b1;

    // Run a unit and a register write after the first reset
    phase = "traffic after the first reset";
    $display("xcheck: %s", phase);
    cfg_access(1'b1, 8'h08, 32'h0060_00A0);
    send_unit(8'h11);
    wait_units(1);
    read_status();

    // Reset the core alone in the middle of a unit
    phase = "core reset alone, mid-unit";
    $display("xcheck: %s", phase);
    fork
      send_unit(8'h22);
    join_none
    repeat (3) @(posedge core_clk);
    pulse_core_reset();
    disable fork;
    desc_valid = 1'b0;
    smp_valid = 1'b0;
    coef_units = 0;
    rec_units = 0;
    send_unit(8'h33);
    wait_units(1);
    read_status();

    // Reset the register port alone in the middle of a request
    phase = "register reset alone, mid-request";
    $display("xcheck: %s", phase);
    fork
      cfg_access(1'b1, 8'h04, 32'h0000_0000);
    join_none
    @(posedge cfg_clk);
    pulse_cfg_reset();
    disable fork;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    read_status();
    coef_units = 0;
    rec_units = 0;
    send_unit(8'h44);
    wait_units(1);

    // Assert both resets at the same instant, during a unit and a request
    phase = "both resets together";
    $display("xcheck: %s", phase);
    fork
      send_unit(8'h55);
      cfg_access(1'b1, 8'h08, 32'h0011_0022);
    join_none
    repeat (4) @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    disable fork;
    desc_valid = 1'b0;
    smp_valid = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        #1;
        cfg_rst_n = 1'b1;
      end
    join
    coef_units = 0;
    rec_units = 0;
    send_unit(8'h66);
    wait_units(1);
    read_status();

    // Overlap them the other way round: a core reset inside a register reset
    phase = "core reset inside a register reset";
    $display("xcheck: %s", phase);
    fork
      pulse_cfg_reset();
      begin
        @(posedge cfg_clk);
        pulse_core_reset();
      end
    join
    coef_units = 0;
    rec_units = 0;
    send_unit(8'h77);
    wait_units(1);
    read_status();
    repeat (20) @(posedge core_clk);

    // Report
    $display("xcheck: %0d coefficient beats and %0d reconstruction beats seen", coef_beats, rec_beats);
    if (unknowns != 0) begin
      $display("xcheck: FAIL %0d unknown output samples", unknowns);
      $error("unknown outputs after reset");
    end else begin
      $display("xcheck: PASS no control output unknown after reset");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(200us);
    $display("xcheck: FAIL the bench timed out in phase '%s'", phase);
    $fatal(1);
  end

endmodule
