// ============================================================================
// cht_tb.sv
// Self-checking top-level testbench of the channel tracker
// ============================================================================

`timescale 1ns/1ps

module cht_tb;

  // ----------------------------------------------------------------------------
  // Limits
  // ----------------------------------------------------------------------------

  localparam int  MAX_LINES       = 524288;
  localparam int  MAX_MATRIX      = 131072;
  localparam int  MAX_PHASOR      = 2048;
  localparam int  MAX_REGISTER    = 1024;
  localparam int  LATENCY_LIMIT   = 32;
  localparam int  SWEEP_CYCLES    = 128;
  localparam int  READY_CYCLES    = SWEEP_CYCLES + 1;
  localparam int  GUARD_LEAD      = 198;
  localparam int  ACK_TIMEOUT     = 64;
  localparam int  STALL_LEAD      = 4;
  localparam int  STALL_PERCENT   = 25;
  localparam real CFG_PERIOD_NS   = 9.09;
  localparam int  COUNT_ENTRIES   = 11;
  localparam int  VECTOR_FORMAT   = 32'h00020100;
  localparam int  ADDR_ID         = 8'h00;
  localparam int  ADDR_REFUSED    = 8'h07;
  localparam int  ID_VALUE        = 32'h43485403;
  localparam int  HANDOVER_HOLD   = 31;
  // Least gap of a decision block after a cut (interface, section 5.2, cut gap)
  localparam int  CUT_GAP         = 23;
  localparam int  COUNT_EDGE_MIN  = 4;
  localparam int  COUNT_EDGE_MAX  = 5;
  localparam int  SETTLE_EDGE_MIN = 4;
  localparam int  SETTLE_EDGE_MAX = 7;
  // A flip less than three cfg_clk cycles before a core reset begins may meet the reset
  // notice and go uncounted (interface, section 6.3)
  localparam real NOTICE_NS       = 3 * CFG_PERIOD_NS;
  localparam real EDGE_TOLERANCE  = 0.0005;
  // The generator places register accesses by stimulus lines and gives each REFUSED read the
  // counts of the flips that have surely crossed before it and that may have, taking a
  // cfg_clk cycle as at most 8 lines, the ratio of the specified clocks (specification,
  // section 8.1: 9.09 ns against 1.136 ns). The interface allows any cfg_clk period shorter
  // than 16 clk periods (interface, section 6.3). With a clk period below this one a cfg_clk
  // cycle spans more lines and those counts no longer follow from the interface, so a REFUSED
  // read is then held only to the range that the bench derives from the crossing's edges
  // (refused_range), which follows the interface at any ratio that it allows.
  localparam real VECTOR_PERIOD_NS = 1.136;
`ifdef CHT_TB_TRACKED_BINS
  localparam int  BUILT_BINS      = `CHT_TB_TRACKED_BINS;
`else
  localparam int  BUILT_BINS      = 64;
`endif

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

  // A run at another G gets its size from a define alone, so the sign-off bench keeps the
  // design's own parameters
`ifdef CHT_TB_TRACKED_BINS
  cht #(.TRACKED_BINS(BUILT_BINS)) dut (
`else
  cht dut (
`endif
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
  string        cases_dir     = "tests/cases";
  int           seed          = 1;
  real          period_ns     = 1.136;

  logic [319:0] stim          [MAX_LINES];
  logic [191:0] register_ops  [MAX_REGISTER];
  logic [147:0] expect_matrix [MAX_MATRIX];
  logic [115:0] expect_phasor [MAX_PHASOR];
  logic [191:0] true_matrix   [MAX_MATRIX];
  logic [31:0]  counts        [COUNT_ENTRIES];

  int line_count;
  int register_count;
  int matrix_count;
  int phasor_count;
  int slot_cycles;
  int refused_count;
  int flips_marked = 0;
  int truth_count;
  int settled_beat;
  bit random_stalls;
  bit loaded = 1'b0;

  int line_enabled_cycle [MAX_LINES];
  int line_block         [MAX_LINES];

  // Decision blocks that the vectors enable, by the line of their pair 0 beat: each enabled
  // block presents one phasor beat
  bit phasor_start [int];

  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, reason, $realtime);
    failed = 1'b1;
    $finish(0);
  endtask

  // A run that shares another run's vectors holds, in place of each shared file, a link
  // file: one line naming that file relative to the run's folder, such as
  // ../workload/stim.hex (tests/gen/make_cases.py). A vector file starts with a comment.
  function automatic string case_file(input string name);
    string path;
    string line;
    int    handle;
    path   = {cases_dir, "/", test_name, "/", name};
    line   = "";
    handle = $fopen(path, "r");
    if (handle != 0) begin
      void'($fgets(line, handle));
      $fclose(handle);
    end
    while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
      line = line.substr(0, line.len() - 2);
    if (line.len() > 3 && line.substr(0, 2) == "../")
      return {cases_dir, "/", test_name, "/", line};
    return path;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", cases_dir));

    // A run without its vectors stops here rather than compare against nothing
    begin
      int handle;
      handle = $fopen(case_file("counts.hex"), "r");
      if (handle == 0)
        fail($sformatf("no vectors in %s/%s", cases_dir, test_name));
      $fclose(handle);
    end
    foreach (counts[c])
      counts[c] = '0;
    $readmemh(case_file("counts.hex"), counts);
    if (counts[10] !== VECTOR_FORMAT)
      fail($sformatf("vectors in %s/%s are not of format %h; regenerate them with tests/gen/make_cases.py",
                     cases_dir, test_name, VECTOR_FORMAT));
    if (counts[5] != BUILT_BINS)
      fail($sformatf("vectors for G = %0d, but the design is built at G = %0d", counts[5], BUILT_BINS));
    line_count     = counts[0];
    register_count = counts[1];
    matrix_count   = counts[2];
    phasor_count   = counts[3];
    random_stalls  = counts[4][0] || $test$plusargs("random_stalls");
    slot_cycles    = 256 / counts[5];
    refused_count  = counts[7];
    truth_count    = counts[8];
    settled_beat   = counts[9];
    if (line_count > MAX_LINES || register_count > MAX_REGISTER ||
        matrix_count > MAX_MATRIX || phasor_count > MAX_PHASOR || truth_count > MAX_MATRIX)
      fail("case larger than the bench's arrays");

    $readmemh(case_file("stim.hex"), stim);
    if (register_count > 0)
      $readmemh(case_file("regs.hex"), register_ops);
    if (matrix_count > 0)
      $readmemh(case_file("expect_mat.hex"), expect_matrix);
    if (phasor_count > 0)
      $readmemh(case_file("expect_phasor.hex"), expect_phasor);
    if (truth_count > 0)
      $readmemh(case_file("true_matrix.hex"), true_matrix);
    for (int p = 0; p < phasor_count; p++)
      phasor_start[int'(expect_phasor[p][115:96])] = 1'b1;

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

  // Times of the cfg_clk rising edges, which the power-up reset and the REFUSED reference
  // count; edges are numbered from 1 in this order
  real cfg_edge_time [$];

  always @(posedge cfg_clk)
    cfg_edge_time.push_back($realtime);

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

  // Set on a decision pair 0 beat that the model refuses (interface, section 5.2)
  function automatic logic refused_of(input logic [319:0] line);
    return line[214];
  endfunction

  // Set on the line whose enabled cycle ends with a flip of the refusal toggle in the model
  // (interface, section 6.3)
  function automatic logic flip_of(input logic [319:0] line);
    return line[213];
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
    int enabled_pair255_line   = -1;
    bit enabled_cut            = 1'b0;
    bit enabled_in_progress    = 1'b0;
    bit block_enabled          = 1'b0;
    int refused_lines          = 0;
    int gap;
    int bound;
    string gap_rule;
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
        enabled_pair255_line = -1;
        enabled_cut          = 1'b0;
        enabled_in_progress  = 1'b0;
        block_enabled        = 1'b0;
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
        // A pair 0 beat less than L enabled cycles after pair 255 of the last enabled block,
        // less than the cut gap of 23 after the refused pair 0 that cut the last enabled block
        // short, or while an enabled block is in progress (a gap of 0), is refused (interface,
        // section 5.2). With no enabled block since the core reset there is no gap to judge.
        // The core sees no pair 0 before it is ready, and an enabled block always has a phasor
        // beat.
        if (pair == 0) begin
          block++;
          if (s >= ready_line) begin
            bound = enabled_cut ? CUT_GAP : slot_cycles;
            gap   = enabled_in_progress ? 0 : (enabled_pair255_line >= 0) ? s - enabled_pair255_line : bound;
            if (enabled_in_progress)
              gap_rule = "while an enabled block is in progress (a gap of 0)";
            else if (enabled_cut)
              gap_rule = $sformatf("%0d cycles after the cut of the last enabled block, against the cut gap of %0d",
                                   gap, CUT_GAP);
            else
              gap_rule = $sformatf("%0d cycles after pair 255 of the last enabled block, against L = %0d",
                                   gap, slot_cycles);
            if (gap < bound && !refused_of(line))
              fail($sformatf("%s: decision block starts %s (interface, section 5.2), and the vectors do not refuse it",
                             where, gap_rule));
            if (gap >= bound && refused_of(line))
              fail($sformatf("%s: the vectors refuse a decision block that starts %s (interface, section 5.2), which it meets",
                             where, gap_rule));
            if (refused_of(line) && phasor_start.exists(s))
              fail({where, ": a refused decision block has a phasor beat in the vectors"});
          end else if (refused_of(line))
            fail({where, ": the vectors refuse a decision block that the core cannot see before it is ready"});
          // A refused pair 0 ends the enabled block in progress (the cut), and the next gap
          // counts from it against the cut gap; a refused pair 0 with no enabled block in
          // progress ends nothing, and the gap keeps counting
          if (refused_of(line) && enabled_in_progress) begin
            enabled_pair255_line = s;
            enabled_cut          = 1'b1;
          end
          block_enabled       = !refused_of(line) && phasor_start.exists(s);
          enabled_in_progress = block_enabled;
        end else begin
          if (previous_dec_line != s - 1 || int'(stim[s - 1][211:204]) != pair - 1 ||
              int'(stim[s - 1][212]) != parity)
            fail({where, ": decision pairs not consecutive"});
          if (refused_of(line))
            fail({where, ": refusal marked on a decision beat that is not pair 0"});
        end
        if (pair == 255 && block_enabled) begin
          enabled_pair255_line = s;
          enabled_cut          = 1'b0;
          enabled_in_progress  = 1'b0;
        end
        if (refused_of(line))
          refused_lines++;
        if (last_bin[parity][pair] >= 0 &&
            (s - last_bin[parity][pair] < 8 || s - last_bin[parity][pair] > 480))
          fail($sformatf("%s: decision delay %0d outside 8..480", where, s - last_bin[parity][pair]));
        previous_dec_line = s;
      end else if (refused_of(line))
        fail({where, ": refusal marked on a line without a decision beat"});
      line_block[s] = block;
      if (flip_of(line))
        flips_marked++;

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
    if (refused_lines != refused_count)
      fail($sformatf("stimulus marks %0d refused decision blocks, the vectors count %0d", refused_lines, refused_count));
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
  int         refused_taken = 0;

  // Hand-over of the refused blocks (interface, section 6.3): the request bit, hold count and
  // toggle of the core, stepped by the bench in every enabled cycle from the refused pair 0
  // beats that it drives. Each flip is checked against the flips of the model, which the
  // vectors mark on the line of the cycle that the flip ends.
  bit         handover_request      = 1'b0;
  int         handover_hold         = 0;
  bit         handover_request_next = 1'b0;
  int         handover_hold_next    = 0;
  bit         flip_due              = 1'b0;
  int         handover_line         = -1;
  int         handover_waiting [$];
  int         handover_taken   [$];
  int         flips_seen            = 0;

  // Times of the core's edges that flip the toggle, and for each refused line the time of the
  // flip that takes it
  real        toggle_time [$];
  real        core_reset_time [$];
  real        toggle_time_of_line [int];

  // The edge that ends a cycle. The synchronized core reset holds the three registers at 0,
  // so a flip due at an edge that the reset reaches never comes, and the refused blocks still
  // waiting for a flip are dropped.
  task automatic end_handover_cycle();
    bit flipped = flip_due && !core_reset;
    bit marked  = handover_line >= 0 && flip_of(stim[handover_line]);
    if (flipped && handover_line < 0)
      fail("the bench's hand-over flips the refusal toggle at the end of an enabled cycle without a stimulus line, where the model cannot (interface, section 6.3)");
    if (flipped != marked)
      fail($sformatf("the bench's hand-over %s the refusal toggle at the end of the enabled cycle of line %0d, the model's %s (interface, section 6.3)",
                     flipped ? "flips" : "does not flip", handover_line, marked ? "flips it there" : "does not"));
    if (flipped) begin
      toggle_time.push_back($realtime);
      foreach (handover_taken[t])
        toggle_time_of_line[handover_taken[t]] = $realtime;
      flips_seen++;
    end
    if (core_reset) begin
      handover_request = 1'b0;
      handover_hold    = 0;
      handover_waiting.delete();
    end else begin
      handover_request = handover_request_next;
      handover_hold    = handover_hold_next;
    end

    // A stalled cycle changes none of the three
    handover_request_next = handover_request;
    handover_hold_next    = handover_hold;
    flip_due = 1'b0;
    handover_line = -1;
    handover_taken.delete();
  endtask

  // A refused pair 0 beat sets the request. A request standing at the start of an enabled
  // cycle with the hold count at 0 flips the toggle at the end of the cycle, taking the
  // refused blocks of the cycles before; the hold count loads 31 and the request clears,
  // unless the cycle holds a refused pair 0 beat. In any other enabled cycle the hold count
  // falls by one down to 0.
  task automatic start_handover_cycle(input int line);
    bit refused = line >= 0 && dec_valid_of(stim[line]) && refused_of(stim[line]);
    handover_line         = line;
    handover_request_next = handover_request;
    handover_hold_next    = handover_hold;
    if (core_reset)
      return;
    if (handover_request && handover_hold == 0) begin
      flip_due              = 1'b1;
      handover_taken        = handover_waiting;
      handover_waiting.delete();
      handover_request_next = refused;
      handover_hold_next    = HANDOVER_HOLD;
    end else begin
      handover_request_next = handover_request || refused;
      if (handover_hold > 0)
        handover_hold_next = handover_hold - 1;
    end
    if (refused)
      handover_waiting.push_back(line);
  endtask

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
    end_handover_cycle();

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
        if (dec_valid_of(stim[pending_line]) && refused_of(stim[pending_line]))
          refused_taken++;
      end
      start_handover_cycle(pending_line);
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

  // Phase of H against the true channel, per entry, over the settled beats
  real phase_sum [4] = '{0.0, 0.0, 0.0, 0.0};
  int  phase_beats   = 0;

  task automatic add_phase_error(input logic [111:0] data, input logic [191:0] truth);
    for (int j = 0; j < 4; j++) begin
      real hr = real'($signed(data[28 * j +: 14]));
      real hi = real'($signed(data[28 * j + 14 +: 14]));
      real tr = real'($signed(truth[48 * j +: 24]));
      real ti = real'($signed(truth[48 * j + 24 +: 24]));
      phase_sum[j] += $atan2(hi * tr - hr * ti, hr * tr + hi * ti) * 180.0 / 3.141592653589793;
    end
    phase_beats++;
  endtask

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
    if (matrix_seen >= settled_beat && matrix_seen < truth_count)
      add_phase_error(mat_data, true_matrix[matrix_seen]);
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

  // Stall raised by the register master at the acknowledge of an operation 7 (below): it
  // starts after register_stall_lead clk cycles and lasts register_stall cycles
  int register_stall_lead = 0;
  int register_stall      = 0;

  // Drives the stall pin for the next edge, then waits one clk cycle
  task automatic tick();
    bit register_held = 1'b0;
    if (register_stall_lead > 0)
      register_stall_lead--;
    else if (register_stall > 0) begin
      register_held = 1'b1;
      register_stall--;
    end
    stall = (stall_hold > 0) || register_held || (random_stalls && $urandom_range(99) < STALL_PERCENT);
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

  // The configuration reset of power-up is released with the core reset of line 0. The
  // control flip-flops of the register side reset synchronously from its synchronized reset
  // (specification, section 8.2), so that reset acts only at cfg_clk edges: the power-up
  // resets stay low until two cfg_clk edges have passed, one that asserts the synchronized
  // reset, which a simulation starts unknown, and one at which the flip-flops take it. With a
  // fast clk or a late cfg_clk phase the cycles of line 0 can end before both, and the core
  // would leave its reset while the commit request that it samples is still unknown.
  task automatic pulse_core_reset(input int low_cycles);
    drive_idle();
    rst_n = 1'b0;
    core_reset_time.push_back($realtime);
    repeat (low_cycles)
      tick();
    while (!cfg_rst_n && cfg_edge_time.size() < 2)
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
  int ack_lag        = -1;

  function automatic int line_of(input logic [191:0] op);
    return int'({op[159:152], op[127:112]});
  endfunction

  // ----------------------------------------------------------------------------
  // REFUSED reference
  // ----------------------------------------------------------------------------
  // The register side takes a toggle change at the fourth or fifth cfg_clk edge after the
  // core's edge, and a read returns the registers as they were before the edge that first
  // samples its request. A clear at edge W drops the changes taken before W and keeps those
  // taken at W or later. A configuration reset drops every change taken before the end of the
  // four cycles after its synchronized release, which ends four to seven edges after the first
  // edge of the release. Edges are numbered from 1 in the order of cfg_edge_time.

  typedef struct {
    int after_edge;
    int low;
    int high;
  } refused_clear_t;

  real            cfg_reset_begin = 0.0;
  int             cfg_release_edge = 0;
  refused_clear_t refused_clears [$];

  // Edges before time t, or at or before it when inclusive
  function automatic int edges_before(input real t, input bit inclusive);
    int low  = 0;
    int high = cfg_edge_time.size();
    while (low < high) begin
      int middle = (low + high) / 2;
      if (inclusive ? cfg_edge_time[middle] <= t + EDGE_TOLERANCE : cfg_edge_time[middle] < t - EDGE_TOLERANCE)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  always @(negedge cfg_rst_n)
    cfg_reset_begin = $realtime;

  always @(posedge cfg_rst_n) begin
    automatic int release_edge = edges_before($realtime, 1'b1) + 1;
    cfg_release_edge = release_edge;
    refused_clears.push_back('{edges_before(cfg_reset_begin, 1'b1), release_edge + SETTLE_EDGE_MIN,
                               release_edge + SETTLE_EDGE_MAX});
  end

  // Counts that a read first sampled at edge accept may return: low when every flip in flight
  // is still to come, high when every one has been taken. Each flip adds one, however many
  // refused blocks it takes. A flip followed closely by a core reset may be lost, since the
  // register side follows the toggle without counting while it sees the reset notice.
  task automatic refused_range(input int accept, output int low, output int high);
    int clear = -1;
    low  = 0;
    high = 0;
    foreach (refused_clears[c])
      if (refused_clears[c].after_edge < accept)
        clear = c;
    foreach (toggle_time[i]) begin
      int first_edge = edges_before(toggle_time[i], 1'b0) + COUNT_EDGE_MIN;
      int last_edge  = edges_before(toggle_time[i], 1'b1) + COUNT_EDGE_MAX;
      bit kept_surely = 1'b1;
      bit kept_maybe  = 1'b1;
      bit lost_maybe  = 1'b0;
      foreach (core_reset_time[r])
        if (core_reset_time[r] > toggle_time[i] && core_reset_time[r] <= toggle_time[i] + NOTICE_NS)
          lost_maybe = 1'b1;
      if (clear >= 0) begin
        kept_surely = first_edge >= refused_clears[clear].high;
        kept_maybe  = last_edge >= refused_clears[clear].low;
      end
      if (last_edge < accept && kept_surely && !lost_maybe)
        low++;
      if (first_edge < accept && kept_maybe)
        high++;
    end
    low  = (low > 255) ? 255 : low;
    high = (high > 255) ? 255 : high;
  endtask

  task automatic check_refused_read(input logic [31:0] value, input int accept);
    int low;
    int high;
    refused_range(accept, low, high);
    $display("REFUSED read %h at cfg_clk edge %0d, count %0d to %0d expected", value, accept, low, high);
    if ((value & ~32'h0000FF01) != 0 || value[0] != (value[15:8] != 0) ||
        int'(value[15:8]) < low || int'(value[15:8]) > high)
      fail($sformatf("register 07 (REFUSED) read %h at cfg_clk edge %0d: expected a count of %0d to %0d in bits 15:8, bit 0 set with a count, other bits 0 (interface, section 6.3)",
                     value, accept, low, high));
  endtask

  // Starts at a falling edge and ends one cfg_clk cycle after reg_req has dropped. Operations 3
  // and 4 pull cfg_rst_n low in the cycle that reg_req rises, and hold the request through the
  // reset until its acknowledge after the release. Operation 7 is a write that raises the stall
  // pin for the clk cycles in bits 63:32, from the STALL_LEAD-th clk cycle after the bench sees
  // its reg_ack. A COMMIT has sent its request when it is acknowledged, so an idle core has
  // copied it before that stall, and still holds its acknowledge, which the register side
  // takes two cfg_clk edges or more to see (interface, sections 6.1, 6.2 and 7).
  task automatic register_access(input logic [191:0] op);
    int  waited  = 0;
    int  sampled = cfg_edge_time.size() + 1;
    int  accept;
    bit  across  = op[107:104] == 3 || op[107:104] == 4;
    bit  in_reset = !cfg_rst_n;
    bit  held;
    reg_req   = 1'b1;
    reg_we    = op[107:104] == 1 || op[107:104] == 4 || op[107:104] == 5 || op[107:104] == 7;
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
    if (op[107:104] == 7) begin
      register_stall_lead = STALL_LEAD;
      register_stall      = int'(op[63:32]);
    end

    // The request is accepted at the edge that first samples it, and the acknowledge follows
    // at a fixed distance, which gives the accepting edge of a request held through a reset.
    // A request raised while the port's reset synchronizer may still hold it is acknowledged
    // after the release, as one held through the reset is.
    held = across || in_reset || sampled <= cfg_release_edge + 2;
    if (!held) begin
      if (cfg_edge_time.size() - sampled > 1 || (ack_lag >= 0 && cfg_edge_time.size() - sampled != ack_lag))
        fail($sformatf("reg_ack for register %h in the cycle %0d edges after the one that first sampled reg_req, earlier requests %0d (interface, section 6.1)",
                       op[103:96], cfg_edge_time.size() - sampled, ack_lag));
      ack_lag = cfg_edge_time.size() - sampled;
    end
    accept = cfg_edge_time.size() - ((ack_lag >= 0) ? ack_lag : 0);
    if (!reg_we && reg_addr == ADDR_ID && reg_rdata !== ID_VALUE)
      fail($sformatf("register 00 (ID) read %h, expected %h, revision 03 of the register map (interface, section 6.2)",
                     reg_rdata, ID_VALUE));
    if (reg_we && reg_rdata !== 32'd0)
      fail($sformatf("reg_rdata %h with the acknowledge of a write to register %h, not 0 (interface, section 6.1)",
                     reg_rdata, op[103:96]));
    // A read against the vectors' values, but REFUSED only at the vectors' ratio (above)
    if (!reg_we && (reg_addr != ADDR_REFUSED || period_ns >= VECTOR_PERIOD_NS - EDGE_TOLERANCE) &&
        ((reg_rdata ^ op[63:32]) & op[95:64]) != 0 && ((reg_rdata ^ op[191:160]) & op[95:64]) != 0)
      fail($sformatf("register %h read %h, expected %h or %h under mask %h",
                     op[103:96], reg_rdata, op[63:32], op[191:160], op[95:64]));
    if (!reg_we && reg_addr == ADDR_REFUSED)
      check_refused_read(reg_rdata, accept);
    if (reg_we && reg_addr == ADDR_REFUSED)
      refused_clears.push_back('{accept, accept, accept});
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
      automatic logic [191:0] op           = register_ops[r];
      automatic int           trigger_line = line_of(op);
      if (op[107:104] == 5 || op[107:104] == 6)
        timed_access(op);
      else begin
        if (op[111:108] == 0) begin
          wait (held_line >= trigger_line);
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
    end

    // Every run ends with a read of REFUSED once the last refusal has had time to cross
    wait (stimulus_done);
    repeat (2 * COUNT_EDGE_MAX)
      @(negedge cfg_clk);
    register_access({32'd0, 8'd0, 8'd0, 16'd0, 16'd0, 4'd1, 4'd0, 8'(ADDR_REFUSED), 32'd0, 32'd0, 32'd0});
    registers_done = 1'b1;
  end

  // Operations 5 and 6 are a write and a read whose request the port first samples at the
  // given count of cfg_clk edges after the flip that takes the refused pair 0 beat on the given
  // line, so that they meet the crossing of that flip
  task automatic timed_access(input logic [191:0] op);
    int target = line_of(op);
    int sample_edge;
    while (!toggle_time_of_line.exists(target))
      @(negedge cfg_clk);
    sample_edge = edges_before(toggle_time_of_line[target], 1'b0) + int'(op[143:128]);
    if (cfg_edge_time.size() >= sample_edge)
      fail($sformatf("timed access of register %h comes too late for edge %0d after the flip for line %0d",
                     op[103:96], op[143:128], target));
    while (cfg_edge_time.size() < sample_edge - 1)
      @(negedge cfg_clk);
    register_access(op);
  endtask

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
    if (refused_taken != refused_count)
      fail($sformatf("%0d of %0d refused decision blocks taken", refused_taken, refused_count));
    if (flips_seen != flips_marked)
      fail($sformatf("%0d of %0d flips of the refusal toggle seen (interface, section 6.3)", flips_seen, flips_marked));

    $display("FIGURE cycles %0d", clock_count);
    if (matrix_seen > 0) begin
      $display("FIGURE latency_max_cycles %0d", latency_max);
      $display("FIGURE latency_min_cycles %0d", latency_min);
    end
    if (test_name == "workload") begin
      $display("FIGURE tracked_bins %0d", tracked_bins);
      $display("FIGURE update_interval_cycles %0d", update_interval);
    end
    if (phase_beats > 0) begin
      real worst;
      real mean;
      worst = 0.0;
      foreach (phase_sum[j]) begin
        mean = phase_sum[j] / phase_beats;
        $display("phase of h%0d%0d against the true channel: %0.4f degrees over %0d beats", j / 2, j % 2, mean, phase_beats);
        worst = (mean > worst) ? mean : (-mean > worst) ? -mean : worst;
      end
      $display("FIGURE phase_error_mdeg %0d", int'(worst * 1000.0));
    end
    $display("%s: %0d lines, %0d matrix beats, %0d phasor beats, %0d register operations, %0d refused decision blocks, %0d flips, phasor latency %0d",
             test_name, line_count, matrix_seen, phasor_seen, register_count, refused_taken, flips_seen, phasor_latency);
    if (!failed)
      $display("BENCH PASS");
    $finish(0);
  end

endmodule
