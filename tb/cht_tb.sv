// ============================================================================
// cht_tb.sv
// Self-checking top-level testbench of the channel tracker
// ============================================================================

`timescale 1ns/1ps

module cht_tb;

  // ----------------------------------------------------------------------------
  // Limits
  // ----------------------------------------------------------------------------

  localparam int  MAX_LINES       = 131072;
  localparam int  MAX_MATRIX      = 32768;
  localparam int  MAX_PHASOR      = 1024;
  localparam int  MAX_REGISTER    = 1024;
  localparam int  LATENCY_LIMIT   = 32;
  localparam int  SWEEP_CYCLES    = 128;
  localparam int  READY_CYCLES    = SWEEP_CYCLES + 1;
  localparam int  GUARD_LEAD      = 198;
  localparam int  ACK_TIMEOUT     = 64;
  localparam int  STALL_PERCENT   = 25;
  localparam real CFG_PERIOD_NS   = 9.09;

  // ----------------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------------

  logic         clk          = 1'b0;
  logic         cfg_clk      = 1'b0;
  logic         rst_n        = 1'b0;
  logic         cfg_rst_n    = 1'b0;
  logic         bin_valid    = 1'b0;
  logic [8:0]   bin_index    = '0;
  logic [95:0]  bin_data     = '0;
  logic         dec_valid    = 1'b0;
  logic [8:0]   dec_index    = '0;
  logic [95:0]  dec_data     = '0;
  logic         guard_valid  = 1'b0;
  logic [79:0]  guard_data   = '0;
  logic         stall        = 1'b0;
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
    .bin_valid    (bin_valid),
    .bin_index    (bin_index),
    .bin_data     (bin_data),
    .dec_valid    (dec_valid),
    .dec_index    (dec_index),
    .dec_data     (dec_data),
    .guard_valid  (guard_valid),
    .guard_data   (guard_data),
    .stall        (stall),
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

  // ----------------------------------------------------------------------------
  // Run settings and vectors
  // ----------------------------------------------------------------------------

  string        test_name;
  int           seed          = 1;
  real          period_ns     = 1.136;

  logic [319:0] stim          [MAX_LINES];
  logic [191:0] register_ops  [MAX_REGISTER];
  logic [147:0] expect_matrix [MAX_MATRIX];
  logic [115:0] expect_phasor [MAX_PHASOR];
  logic [31:0]  counts        [7];

  int line_count;
  int register_count;
  int matrix_count;
  int phasor_count;
  int slot_cycles;
  bit random_stalls;
  bit loaded = 1'b0;

  int line_enabled_cycle [MAX_LINES];
  int line_block         [MAX_LINES];

  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, reason, $realtime);
    failed = 1'b1;
    $finish(0);
  endtask

  function automatic string case_file(input string name);
    return {"tests/cases/", test_name, "/", name};
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));

    $readmemh(case_file("counts.hex"), counts);
    line_count     = counts[0];
    register_count = counts[1];
    matrix_count   = counts[2];
    phasor_count   = counts[3];
    random_stalls  = counts[4][0] || $test$plusargs("random_stalls");
    slot_cycles    = 256 / counts[5];
    if (line_count > MAX_LINES || register_count > MAX_REGISTER ||
        matrix_count > MAX_MATRIX || phasor_count > MAX_PHASOR)
      fail("case larger than the bench's arrays");

    $readmemh(case_file("stim.hex"), stim);
    if (register_count > 0)
      $readmemh(case_file("regs.hex"), register_ops);
    if (matrix_count > 0)
      $readmemh(case_file("expect_mat.hex"), expect_matrix);
    if (phasor_count > 0)
      $readmemh(case_file("expect_phasor.hex"), expect_phasor);

    foreach (line_enabled_cycle[s])
      line_enabled_cycle[s] = -1;
    check_stimulus_rules();
    loaded = 1'b1;
  end

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  initial begin
    wait (loaded);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The phase offset follows the seed so that runs meet the crossings at different points
  initial begin
    wait (loaded);
    #(0.37 + (seed % 89) * 0.101);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // ----------------------------------------------------------------------------
  // Stimulus line fields
  // ----------------------------------------------------------------------------

  function automatic logic bin_valid_of(input logic [319:0] line);
    return line[107];
  endfunction

  function automatic logic dec_valid_of(input logic [319:0] line);
    return line[215];
  endfunction

  function automatic logic guard_valid_of(input logic [319:0] line);
    return line[299];
  endfunction

  function automatic int event_of(input logic [319:0] line);
    return int'(line[303:300]);
  endfunction

  function automatic int argument_of(input logic [319:0] line);
    return int'(line[319:304]);
  endfunction

  // ----------------------------------------------------------------------------
  // Interface rules of the stimulus
  // ----------------------------------------------------------------------------

  // Lines are enabled cycles, so the rules are checked on line numbers. A core reset clears the
  // bin history because the core drops the bins taken before it.
  task automatic check_stimulus_rules();
    int last_bin [2][256];
    int previous_bin_line      = -1;
    int previous_dec_line      = -1;
    int bin_block_start        = -1;
    int dec_pair255_line       = -1;
    int guard_run              = 0;
    int guard_start            = -1;
    int block                  = 0;
    int ready_line             = 0;
    int window_ends [$];
    int parity;
    int pair;
    string where;

    foreach (last_bin[q, p])
      last_bin[q][p] = -1;
    if (event_of(stim[0]) != 1)
      fail("stimulus rule at line 0: no power-up core reset");

    for (int s = 0; s < line_count; s++) begin
      logic [319:0] line = stim[s];
      where = $sformatf("stimulus rule at line %0d", s);

      // A window that starts before the core is ready, 129 enabled cycles after the reset line,
      // is never taken, and a reset drops the windows still waiting for their owner, so neither
      // is judged on ownership.
      if (event_of(line) == 1 || event_of(line) == 2) begin
        foreach (last_bin[q, p])
          last_bin[q][p] = -1;
        ready_line           = s + READY_CYCLES;
        window_ends.delete();
      end

      // bin blocks
      if (bin_valid_of(line)) begin
        parity = int'(line[104]);
        pair   = int'(line[103:96]);
        if (pair == 0) begin
          if (bin_block_start >= 0 && s - bin_block_start < 288)
            fail({where, ": bin blocks start less than 288 cycles apart"});
          if (bin_block_start >= 0 && int'(stim[bin_block_start][104]) == parity)
            fail({where, ": bin block parity does not alternate"});
          bin_block_start = s;

          // This block owns every window that ended since the last bin block started
          foreach (window_ends[w])
            if (s - window_ends[w] < GUARD_LEAD)
              fail($sformatf("%s: guard window ends %0d cycles before the bin block that owns it, less than %0d",
                             where, s - window_ends[w], GUARD_LEAD));
          window_ends.delete();
        end else if (previous_bin_line != s - 1 || int'(stim[s - 1][103:96]) != pair - 1 ||
                     int'(stim[s - 1][104]) != parity)
          fail({where, ": bin pairs not consecutive"});
        last_bin[parity][pair] = s;
        previous_bin_line = s;
      end

      // decision blocks
      if (dec_valid_of(line)) begin
        parity = int'(line[212]);
        pair   = int'(line[211:204]);
        if (pair == 0) begin
          block++;
          if (dec_pair255_line >= 0 && s - dec_pair255_line < slot_cycles)
            fail({where, ": decision block starts too soon after pair 255"});
        end else if (previous_dec_line != s - 1 || int'(stim[s - 1][211:204]) != pair - 1 ||
                     int'(stim[s - 1][212]) != parity)
          fail({where, ": decision pairs not consecutive"});
        if (pair == 255)
          dec_pair255_line = s;
        if (last_bin[parity][pair] >= 0 &&
            (s - last_bin[parity][pair] < 8 || s - last_bin[parity][pair] > 480))
          fail($sformatf("%s: decision delay %0d outside 8..480", where, s - last_bin[parity][pair]));
        previous_dec_line = s;
      end
      line_block[s] = block;

      // guard bursts
      if (guard_valid_of(line)) begin
        if (guard_run == 0) begin
          if (guard_start >= 0 && s - guard_start < 256)
            fail({where, ": guard bursts start less than 256 cycles apart"});
          guard_start = s;
        end
        guard_run++;

        // A window that the core takes waits for its owner, the next bin block to start, whose
        // pair 0 checks the lead of 198 lines above. The block before the owner is the last to
        // start at or before this line, and a start in this line counts as before the window,
        // so the window always ends after it. After a core reset the first owner is block 0,
        // which has no block before it, so a window ahead of it is held to its lead alone. A
        // window that no bin block owns before the run ends can't be judged and is skipped.
        if (guard_run == 32 && guard_start >= ready_line)
          window_ends.push_back(s);
      end else begin
        if (guard_run != 0 && guard_run != 32)
          fail($sformatf("%s: guard burst of %0d beats", where, guard_run));
        guard_run = 0;
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Cycle bookkeeping
  // ----------------------------------------------------------------------------

  // Model of the stall register: it clears while the synchronized core reset is active, which
  // lasts two clk edges past the release of rst_n.
  logic [1:0] reset_sync    = 2'b00;
  bit         core_reset    = 1'b1;
  bit         cycle_enabled = 1'b1;
  int         enabled_count = 0;
  int         clock_count   = 0;
  int         pins_line     = -1;
  int         held_line     = -1;
  int         pending_line  = -1;
  int         quiet_cycles  = SWEEP_CYCLES;
  int         last_decision_cycle [256];
  bit         outputs_armed = 1'b0;

  // The bench drives only at falling edges, so the pins read here are settled
  always @(posedge clk) begin
    int captured;

    clock_count++;
    if (clock_count > 4 * line_count + 50000)
      fail("watchdog: stimulus not consumed");

    if (!rst_n)
      reset_sync = 2'b00;
    core_reset = !reset_sync[1];
    if (rst_n)
      reset_sync = {reset_sync[0], 1'b1};

    captured = cycle_enabled ? pins_line : -1;
    if (captured >= 0) begin
      held_line    = captured;
      pending_line = captured;
    end

    cycle_enabled = core_reset || !stall;
    if (cycle_enabled) begin
      enabled_count++;
      if (pending_line >= 0) begin
        line_enabled_cycle[pending_line] = enabled_count;
        if (dec_valid_of(stim[pending_line]))
          last_decision_cycle[stim[pending_line][211:204]] = enabled_count;
      end
      pending_line = -1;
    end

    if (core_reset)
      quiet_cycles = SWEEP_CYCLES;
    else if (cycle_enabled && quiet_cycles > 0)
      quiet_cycles--;
    if (!core_reset)
      outputs_armed = 1'b1;
  end

  // ----------------------------------------------------------------------------
  // East port checks
  // ----------------------------------------------------------------------------

  int matrix_seen      = 0;
  int phasor_seen      = 0;
  int latency          = 0;
  int latency_min      = 1 << 30;
  int latency_max      = -1;
  int phasor_latency   = -1;
  int block_beats      = 0;
  int tracked_bins     = 0;
  int update_interval  = 0;
  int last_matrix_block = -1;
  int last_matrix_cycle = 0;

  task automatic check_matrix_beat();
    logic [147:0] expected;
    int           line;

    if (matrix_seen >= matrix_count)
      fail($sformatf("extra matrix beat index %0d data %h", mat_index, mat_data));
    expected = expect_matrix[matrix_seen];
    line     = int'(expected[147:128]);
    if (mat_index !== expected[120:112] || mat_data !== expected[111:0])
      fail($sformatf("matrix beat %0d (decision line %0d): expected index %0d data %h, got index %0d data %h %0d cycles after the last decision of its pair",
                     matrix_seen, line, expected[120:112], expected[111:0], mat_index, mat_data,
                     enabled_count - last_decision_cycle[mat_index[8:1]]));
    if (!dec_valid_of(stim[line]) || stim[line][211:204] != expected[120:113])
      fail($sformatf("matrix beat %0d names line %0d, which holds no decision of its pair", matrix_seen, line));
    if (line_enabled_cycle[line] < 0)
      fail($sformatf("matrix beat %0d before its decision line %0d was taken", matrix_seen, line));

    latency = enabled_count - line_enabled_cycle[line];
    if (latency > LATENCY_LIMIT || (latency_max >= 0 && latency != latency_max))
      fail($sformatf("matrix beat %0d latency %0d cycles, earlier beats %0d", matrix_seen, latency, latency_max));
    latency_min = (latency < latency_min) ? latency : latency_min;
    latency_max = (latency > latency_max) ? latency : latency_max;

    if (line_block[line] == last_matrix_block) begin
      block_beats++;
      if (enabled_count - last_matrix_cycle > update_interval)
        update_interval = enabled_count - last_matrix_cycle;
    end else
      block_beats = 1;
    tracked_bins      = (block_beats > tracked_bins) ? block_beats : tracked_bins;
    last_matrix_block = line_block[line];
    last_matrix_cycle = enabled_count;
    matrix_seen++;
  endtask

  task automatic check_phasor_beat();
    logic [115:0] expected;
    int           line;
    int           delay;

    if (phasor_seen >= phasor_count)
      fail($sformatf("extra phasor beat data %h", phasor_data));
    expected = expect_phasor[phasor_seen];
    line     = int'(expected[115:96]);
    if (phasor_data !== expected[95:0])
      fail($sformatf("phasor beat %0d (block start line %0d): expected %h, got %h",
                     phasor_seen, line, expected[95:0], phasor_data));
    if (line_enabled_cycle[line] < 0)
      fail($sformatf("phasor beat %0d before its block start line %0d was taken", phasor_seen, line));
    delay = enabled_count - line_enabled_cycle[line];
    if (phasor_latency >= 0 && delay != phasor_latency)
      fail($sformatf("phasor beat %0d latency %0d cycles, earlier beats %0d", phasor_seen, delay, phasor_latency));
    phasor_latency = delay;
    phasor_seen++;
  endtask

  // Outputs are sampled a quarter period after the rising edge, clear of the design's updates
  always @(posedge clk) begin
    #(period_ns / 4.0);
    if (outputs_armed && $isunknown({mat_valid, phasor_valid, scan_out}))
      fail("unknown control output after reset");
    if ((core_reset || quiet_cycles > 0) && (mat_valid || phasor_valid))
      fail("east valid during core reset or initialization sweep");
    if (!cycle_enabled && (mat_valid || phasor_valid))
      fail("east valid in a stalled cycle");
    if (mat_valid === 1'b1)
      check_matrix_beat();
    if (phasor_valid === 1'b1)
      check_phasor_beat();
  end

  // ----------------------------------------------------------------------------
  // West port driver
  // ----------------------------------------------------------------------------

  int stall_hold = 0;

  // Drives the stall pin for the next edge, then waits one clk cycle
  task automatic tick();
    stall = (stall_hold > 0) || (random_stalls && $urandom_range(99) < STALL_PERCENT);
    if (stall_hold > 0)
      stall_hold--;
    @(negedge clk);
  endtask

  task automatic drive_line(input int s);
    logic [319:0] line = stim[s];
    bin_data    = line[95:0];
    bin_index   = line[104:96];
    bin_valid   = line[107];
    dec_data    = line[203:108];
    dec_index   = line[212:204];
    dec_valid   = line[215];
    guard_data  = line[295:216];
    guard_valid = line[299];
    pins_line    = s;
  endtask

  task automatic drive_idle();
    bin_valid   = 1'b0;
    dec_valid   = 1'b0;
    guard_valid = 1'b0;
    pins_line    = -1;
  endtask

  // The design ignores the pins in a stalled cycle, so junk there shows a beat taken while stalled
  task automatic drive_junk();
    bin_data    = {$urandom, $urandom, $urandom};
    bin_index   = 9'($urandom);
    bin_valid   = 1'($urandom);
    dec_data    = {$urandom, $urandom, $urandom};
    dec_index   = 9'($urandom);
    dec_valid   = 1'($urandom);
    guard_data  = {16'($urandom), $urandom, $urandom};
    guard_valid = 1'($urandom);
    pins_line    = -1;
  endtask

  // The configuration reset of power-up is released with the core reset of line 0
  task automatic pulse_core_reset(input int low_cycles);
    drive_idle();
    rst_n = 1'b0;
    repeat (low_cycles)
      tick();
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  bit stimulus_done = 1'b0;

  initial begin
    void'($urandom(seed));
    wait (loaded);
    @(negedge clk);

    for (int s = 0; s < line_count; s++) begin
      case (event_of(stim[s]))
        1: pulse_core_reset(argument_of(stim[s]));
        2: begin
          drive_idle();
          stall_hold = 3 + argument_of(stim[s]) + 8;
          repeat (3)
            tick();
          pulse_core_reset(argument_of(stim[s]));
          repeat (8)
            tick();
        end
        3: begin
          stall_hold = argument_of(stim[s]) - 1;
          repeat (argument_of(stim[s]) - 1)
            tick();
        end
        default: ;
      endcase

      while (!cycle_enabled) begin
        drive_junk();
        tick();
      end
      drive_line(s);

      // A stall is raised one cycle ahead of the line that it holds back
      if (s + 1 < line_count && (event_of(stim[s + 1]) == 2 || event_of(stim[s + 1]) == 3))
        stall_hold = 1;
      tick();
    end

    drive_idle();
    repeat (16)
      tick();
    stimulus_done = 1'b1;
  end

  // ----------------------------------------------------------------------------
  // Register port master
  // ----------------------------------------------------------------------------

  bit registers_done = 1'b0;
  bit cfg_armed      = 1'b0;

  // Starts at a falling edge and ends one cfg_clk cycle after reg_req has dropped. Operations 3
  // and 4 pull cfg_rst_n low in the cycle that reg_req rises, and hold the request through the
  // reset until its acknowledge after the release.
  task automatic register_access(input logic [191:0] op);
    int  waited  = 0;
    bit  across  = op[107:104] == 3 || op[107:104] == 4;
    reg_req   = 1'b1;
    reg_we    = op[107:104] == 1 || op[107:104] == 4;
    reg_addr  = op[103:96];
    reg_wdata = op[31:0];
    if (across) begin
      cfg_rst_n = 1'b0;
      repeat (int'(op[151:144]))
        @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
    end
    do begin
      @(posedge cfg_clk);
      #(CFG_PERIOD_NS / 4.0);
      if (++waited > ACK_TIMEOUT)
        fail($sformatf("no reg_ack for register %h", op[103:96]));
    end while (reg_ack !== 1'b1);
    if (!reg_we && ((reg_rdata ^ op[63:32]) & op[95:64]) != 0 &&
        ((reg_rdata ^ op[191:160]) & op[95:64]) != 0)
      fail($sformatf("register %h read %h, expected %h or %h under mask %h",
                     op[103:96], reg_rdata, op[63:32], op[191:160], op[95:64]));
    @(negedge cfg_clk);
    reg_req = 1'b0;
    @(negedge cfg_clk);
  endtask

  initial begin
    wait (loaded);
    wait (cfg_rst_n);
    cfg_armed = 1'b1;
    @(negedge cfg_clk);

    for (int r = 0; r < register_count; r++) begin
      automatic logic [191:0] op = register_ops[r];
      if (op[111:108] == 0) begin
        wait (held_line >= int'(op[127:112]));
        @(negedge cfg_clk);
      end
      repeat (int'(op[143:128]))
        @(negedge cfg_clk);

      if (op[107:104] == 2) begin
        cfg_rst_n = 1'b0;
        repeat (int'(op[31:0]))
          @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end else
        register_access(op);
    end
    registers_done = 1'b1;
  end

  always @(posedge cfg_clk) begin
    #(CFG_PERIOD_NS / 4.0);
    if (cfg_armed && $isunknown(reg_ack))
      fail("unknown reg_ack after reset");
    if (reg_ack === 1'b1 && !cfg_rst_n)
      fail("reg_ack during configuration reset");
    if (reg_ack === 1'b1 && !reg_req)
      fail("reg_ack without a request or longer than one cycle");
    if (reg_ack === 1'b1 && $isunknown(reg_rdata))
      fail("unknown reg_rdata with reg_ack");
  end

  // ----------------------------------------------------------------------------
  // End of run
  // ----------------------------------------------------------------------------

  initial begin
    wait (loaded);
    wait (stimulus_done);
    fork
      wait (registers_done);
      begin
        #(ACK_TIMEOUT * 16 * CFG_PERIOD_NS);
        fail("register operations not finished at the end of the stimulus");
      end
    join_any
    disable fork;
    repeat (8)
      @(posedge clk);

    if (matrix_seen != matrix_count)
      fail($sformatf("%0d of %0d matrix beats seen", matrix_seen, matrix_count));
    if (phasor_seen != phasor_count)
      fail($sformatf("%0d of %0d phasor beats seen", phasor_seen, phasor_count));

    $display("FIGURE cycles %0d", clock_count);
    if (matrix_seen > 0) begin
      $display("FIGURE latency_max_cycles %0d", latency_max);
      $display("FIGURE latency_min_cycles %0d", latency_min);
    end
    if (test_name == "workload") begin
      $display("FIGURE tracked_bins %0d", tracked_bins);
      $display("FIGURE update_interval_cycles %0d", update_interval);
    end
    $display("%s: %0d lines, %0d matrix beats, %0d phasor beats, %0d register operations, phasor latency %0d",
             test_name, line_count, matrix_seen, phasor_seen, register_count, phasor_latency);
    if (!failed)
      $display("BENCH PASS");
    $finish(0);
  end

endmodule
