// Scan shift bench
`timescale 1ns / 1ps

module tqr_scan_tb;

  localparam int CHAINS = 24;
  localparam int MAX_CYCLES = 4096;
  localparam time PERIOD = 10ns;

  logic              core_clk;
  logic              cfg_clk;
  logic              core_rst_n;
  logic              cfg_rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] expected [MAX_CYCLES];
  logic [CHAINS-1:0] mask [MAX_CYCLES];
  int                misses [CHAINS];
  int                checked [CHAINS];

  tqr dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run both clocks at the shift period, in phase
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      core_clk = ~core_clk;
      cfg_clk = ~cfg_clk;
    end
  end

  initial begin
    string folder;
    int    cycles;
    int    chains;
    int    failed;

    // Read the streams that the chain tracer wrote
    if (!$value$plusargs("vectors=%s", folder) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("chains=%d", chains)) begin
      $display("scan_tb: FAIL give +vectors=FOLDER/ +cycles=N +chains=N");
      $fatal(1);
    end
    if (cycles > MAX_CYCLES || chains > CHAINS) begin
      $display("scan_tb: FAIL %0d cycles or %0d chains is more than the bench holds", cycles, chains);
      $fatal(1);
    end
    $readmemh({folder, "stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({folder, "expected.hex"}, expected, 0, cycles - 1);
    $readmemh({folder, "mask.hex"}, mask, 0, cycles - 1);
    if ($isunknown(stimulus[cycles - 1]) || $isunknown(mask[cycles - 1])) begin
      $display("scan_tb: FAIL the stream files are short or unreadable");
      $fatal(1);
    end

    // Hold the resets off and enable shifting
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    scan_en = 1'b1;
    $display("scan_tb: shifting %0d cycles through %0d chains", cycles, chains);

    // Shift one bit a cycle and compare each output after its edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      @(posedge core_clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < chains; chain++) begin
        if (mask[cycle][chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            if (misses[chain] == 0) begin
              $display("scan_tb: chain %0d first differs in cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected[cycle][chain]);
            end
            misses[chain]++;
          end
        end
      end
      if (cycle % 256 == 255) begin
        $display("scan_tb: %0d cycles shifted", cycle + 1);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (checked[chain] == 0 || misses[chain] != 0) begin
        $display("scan_tb: chain %0d wrong in %0d of %0d checked cycles", chain, misses[chain], checked[chain]);
        failed++;
      end
    end
    if (failed != 0) begin
      $display("scan_tb: FAIL %0d of %0d chains", failed, chains);
      $error("scan shift failed");
    end else begin
      $display("scan_tb: PASS %0d chains", chains);
    end
    $finish;
  end

endmodule
