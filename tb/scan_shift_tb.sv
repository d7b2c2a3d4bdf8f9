// ==============================================================================
// scan_shift_tb.sv: scan shift through every chain of the netlist
// ==============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 16;
  localparam int  MAX_LENGTH   = 8192;
  localparam int  PATTERN      = 64;
  localparam int  SHOWN_ERRORS = 4;
  localparam real PERIOD_NS    = 10.0;
  localparam real SKEW_NS      = 2.5;

  logic                clk;
  logic                cfg_clk;
  logic                rst_n;
  logic                cfg_rst_n;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;
  wire                 mat_valid;
  wire  [8:0]          mat_index;
  wire  [111:0]        mat_data;
  wire                 phasor_valid;
  wire  [95:0]         phasor_data;
  wire                 reg_ack;
  wire  [31:0]         reg_rdata;

  cht dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .stall        (1'b0),
    .bin_valid    (1'b0),
    .bin_index    (9'd0),
    .bin_data     (96'd0),
    .dec_valid    (1'b0),
    .dec_index    (9'd0),
    .dec_data     (96'd0),
    .guard_valid  (1'b0),
    .guard_data   (80'd0),
    .mat_valid    (mat_valid),
    .mat_index    (mat_index),
    .mat_data     (mat_data),
    .phasor_valid (phasor_valid),
    .phasor_data  (phasor_data),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (8'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Chains
  // ----------------------------------------------------------------------------
  // One word a chain: [15:0] flop count, [16] output inverted, [17] on cfg_clk
  logic [31:0] chain_word [CHAINS];
  int          length     [CHAINS];
  logic        inverted   [CHAINS];
  int          domain     [CHAINS];
  int          checked    [CHAINS];
  int          errors     [CHAINS];
  logic        stream     [CHAINS][MAX_LENGTH + PATTERN];
  int          stream_length;
  int          longest;

  // ----------------------------------------------------------------------------
  // Clocks, 100 MHz each, cfg_clk a quarter period behind
  // ----------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #(SKEW_NS);
    forever #(PERIOD_NS / 2) cfg_clk = ~cfg_clk;
  end

  // ----------------------------------------------------------------------------
  // Stimulus and check of one clock's chains
  // ----------------------------------------------------------------------------
  // Bits enter at the falling edge. After rising edge j the chain's output holds
  // the bit that entered j - length edges before, inverted when its count of
  // inversions is odd, so the output is read at the next falling edge.
  task automatic shift_domain(input int clock);
    for (int edge_count = 0; edge_count < stream_length; edge_count++) begin
      if (clock == 0) begin
        @(negedge clk);
      end else begin
        @(negedge cfg_clk);
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (domain[chain] != clock) begin
          continue;
        end
        if (edge_count >= length[chain]) begin
          logic expected;
          expected = stream[chain][edge_count - length[chain]] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= SHOWN_ERRORS) begin
              $display("SCAN chain %0d edge %0d: scan_out %b, expected %b", chain, edge_count,
                       scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = stream[chain][edge_count];
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------
  initial begin
    string chain_file;
    int    seed;
    bit    failed;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "BENCH FAIL: no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_word[chain] = 'x;
    end
    $readmemh(chain_file, chain_word);

    // Chain table
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_word[chain])) begin
        $fatal(1, "BENCH FAIL: chain %0d missing from %s", chain, chain_file);
      end
      length[chain]   = chain_word[chain][15:0];
      inverted[chain] = chain_word[chain][16];
      domain[chain]   = chain_word[chain][17];
      checked[chain]  = 0;
      errors[chain]   = 0;
      if (length[chain] > MAX_LENGTH) begin
        $fatal(1, "BENCH FAIL: chain %0d has %0d flops, the bench holds %0d", chain, length[chain],
               MAX_LENGTH);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    stream_length = longest + PATTERN;

    // Walking one, walking zero, a random word, then random fill
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] word;
      word = $urandom();
      for (int bit_index = 0; bit_index < stream_length; bit_index++) begin
        if (bit_index < 16) begin
          stream[chain][bit_index] = (bit_index == chain % 16);
        end else if (bit_index < 32) begin
          stream[chain][bit_index] = (bit_index - 16 != chain % 16);
        end else if (bit_index < 64) begin
          stream[chain][bit_index] = word[bit_index - 32];
        end else begin
          stream[chain][bit_index] = $urandom() & 1;
        end
      end
    end

    // Shift mode with both resets released
    scan_en   = 1'b1;
    scan_in   = '0;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge clk);

    fork
      shift_domain(0);
      shift_domain(1);
    join

    // Results
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %2d length %5d inverted %0d checked %5d errors %5d", chain, length[chain],
               inverted[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0) begin
        failed = 1'b1;
      end
    end
    if (failed) begin
      $error("scan shift mismatch");
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * (MAX_LENGTH + PATTERN + 100) * 1.0);
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
