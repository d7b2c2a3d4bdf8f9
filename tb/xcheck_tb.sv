// ==============================================================================
// xcheck_tb.sv: no unknown control output after reset
// ==============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS    = 1.136;
  localparam real CFG_PERIOD_NS    = 9.09;
  localparam int  RESET_CYCLES     = 64;
  localparam int  CFG_RESET_CYCLES = 8;
  localparam int  CHECK_CYCLES     = 800;
  localparam int  SHOWN_ERRORS     = 8;

  logic         clk          = 1'b0;
  logic         cfg_clk      = 1'b0;
  logic         rst_n        = 1'b0;
  logic         cfg_rst_n    = 1'b0;
  logic         stall        = 1'b0;
  logic         bin_valid    = 1'b0;
  logic [8:0]   bin_index    = '0;
  logic [95:0]  bin_data     = '0;
  logic         dec_valid    = 1'b0;
  logic [8:0]   dec_index    = '0;
  logic [95:0]  dec_data     = '0;
  logic         guard_valid  = 1'b0;
  logic [79:0]  guard_data   = '0;
  logic         reg_req      = 1'b0;
  logic         reg_we       = 1'b0;
  logic [7:0]   reg_addr     = '0;
  logic [31:0]  reg_wdata    = '0;
  logic         scan_en      = 1'b0;
  logic [15:0]  scan_in      = '0;
  logic         mat_valid;
  logic [8:0]   mat_index;
  logic [111:0] mat_data;
  logic         phasor_valid;
  logic [95:0]  phasor_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  cht dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .stall        (stall),
    .bin_valid    (bin_valid),
    .bin_index    (bin_index),
    .bin_data     (bin_data),
    .dec_valid    (dec_valid),
    .dec_index    (dec_index),
    .dec_data     (dec_data),
    .guard_valid  (guard_valid),
    .guard_data   (guard_data),
    .mat_valid    (mat_valid),
    .mat_index    (mat_index),
    .mat_data     (mat_data),
    .phasor_valid (phasor_valid),
    .phasor_data  (phasor_data),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;

  bit core_armed = 1'b0;
  bit cfg_armed  = 1'b0;
  bit driving    = 1'b0;
  int core_checks;
  int cfg_checks;
  int acknowledges;
  int errors;

  task automatic report(input string what);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("XCHECK %s at %0.3f ns", what, $realtime);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Random inputs at falling edges
  // ----------------------------------------------------------------------------
  // Pair 0 comes one beat in eight, so that blocks start often
  function automatic logic [8:0] random_index();
    logic [7:0] pair;
    pair = ($urandom_range(0, 7) == 0) ? 8'd0 : 8'($urandom());
    return {1'($urandom()), pair};
  endfunction

  always @(negedge clk) begin
    if (driving) begin
      stall       = ($urandom_range(0, 3) == 0);
      bin_valid   = $urandom_range(0, 1);
      bin_index   = random_index();
      bin_data    = {$urandom(), $urandom(), $urandom()};
      dec_valid   = $urandom_range(0, 1);
      dec_index   = random_index();
      dec_data    = {$urandom(), $urandom(), $urandom()};
      guard_valid = $urandom_range(0, 1);
      guard_data  = {$urandom(), $urandom(), $urandom()};
    end
  end

  // Register requests held until their acknowledge, then one idle cycle
  bit acknowledged = 1'b0;

  always @(negedge cfg_clk) begin
    if (!driving) begin
      reg_req = 1'b0;
    end else if (reg_req && acknowledged) begin
      reg_req      = 1'b0;
      acknowledged = 1'b0;
    end else if (!reg_req && $urandom_range(0, 1)) begin
      reg_req   = 1'b1;
      reg_we    = $urandom_range(0, 1);
      reg_addr  = $urandom_range(0, 9);
      reg_wdata = $urandom();
    end
  end

  // ----------------------------------------------------------------------------
  // Checks a quarter period after each rising edge
  // ----------------------------------------------------------------------------
  always @(posedge clk) begin
    #(CLK_PERIOD_NS / 4.0);
    if (core_armed) begin
      core_checks++;
      if ($isunknown(mat_valid)) report($sformatf("mat_valid is %b", mat_valid));
      if ($isunknown(phasor_valid)) report($sformatf("phasor_valid is %b", phasor_valid));
      if ($isunknown(mat_index)) report($sformatf("mat_index is %b", mat_index));
      if ($isunknown(scan_out)) report($sformatf("scan_out is %b", scan_out));
    end
  end

  always @(posedge cfg_clk) begin
    #(CFG_PERIOD_NS / 4.0);
    if (cfg_armed) begin
      cfg_checks++;
      if ($isunknown(reg_ack)) report($sformatf("reg_ack is %b", reg_ack));
      if (reg_ack === 1'b1) begin
        acknowledged = 1'b1;
        acknowledges++;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------
  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Both domains in reset, inputs at zero
    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        core_armed = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        cfg_armed = 1'b1;
      end
    join

    driving = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    driving = 1'b0;
    repeat (4) @(posedge cfg_clk);

    $display("XCHECK %0d clk checks, %0d cfg_clk checks, %0d register accesses, %0d unknown outputs",
             core_checks, cfg_checks, acknowledges, errors);
    if (errors != 0 || core_checks < CHECK_CYCLES || acknowledges == 0) begin
      $display("BENCH FAIL");
      $error("unknown control output after reset");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(CLK_PERIOD_NS * (RESET_CYCLES + CHECK_CYCLES) * 4.0 + CFG_PERIOD_NS * 64.0);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
