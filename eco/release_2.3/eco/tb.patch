diff --git a/tb/cht_tb.sv b/tb/cht_tb.sv
index 5d556fe..2247197 100644
--- a/tb/cht_tb.sv
+++ b/tb/cht_tb.sv
@@ -11,9 +11,9 @@ module cht_tb;
   // Limits
   // ----------------------------------------------------------------------------
 
-  localparam int  MAX_LINES       = 131072;
-  localparam int  MAX_MATRIX      = 32768;
-  localparam int  MAX_PHASOR      = 1024;
+  localparam int  MAX_LINES       = 524288;
+  localparam int  MAX_MATRIX      = 131072;
+  localparam int  MAX_PHASOR      = 2048;
   localparam int  MAX_REGISTER    = 1024;
   localparam int  LATENCY_LIMIT   = 32;
   localparam int  SWEEP_CYCLES    = 128;
@@ -22,6 +22,20 @@ module cht_tb;
   localparam int  ACK_TIMEOUT     = 64;
   localparam int  STALL_PERCENT   = 25;
   localparam real CFG_PERIOD_NS   = 9.09;
+  localparam int  COUNT_ENTRIES   = 11;
+  localparam int  VECTOR_FORMAT   = 32'h00020100;
+  localparam int  ADDR_REFUSED    = 8'h07;
+  localparam int  COUNT_EDGE_MIN  = 4;
+  localparam int  COUNT_EDGE_MAX  = 5;
+  localparam int  SETTLE_EDGE_MIN = 4;
+  localparam int  SETTLE_EDGE_MAX = 7;
+  localparam real NOTICE_NS       = 10 * CFG_PERIOD_NS;
+  localparam real EDGE_TOLERANCE  = 0.0005;
+`ifdef CHT_TB_TRACKED_BINS
+  localparam int  BUILT_BINS      = `CHT_TB_TRACKED_BINS;
+`else
+  localparam int  BUILT_BINS      = 64;
+`endif
 
   // ----------------------------------------------------------------------------
   // Ports
@@ -55,7 +69,13 @@ module cht_tb;
   logic [31:0]  reg_rdata;
   logic [15:0]  scan_out;
 
+  // A run at another G gets its size from a define alone, so the sign-off bench keeps the
+  // design's own parameters
+`ifdef CHT_TB_TRACKED_BINS
+  cht #(.TRACKED_BINS(BUILT_BINS)) dut (
+`else
   cht dut (
+`endif
     .clk          (clk),
     .rst_n        (rst_n),
     .cfg_clk      (cfg_clk),
@@ -90,6 +110,7 @@ module cht_tb;
   // ----------------------------------------------------------------------------
 
   string        test_name;
+  string        cases_dir     = "build/eco1/src/tests/cases";
   int           seed          = 1;
   real          period_ns     = 1.136;
 
@@ -97,19 +118,27 @@ module cht_tb;
   logic [191:0] register_ops  [MAX_REGISTER];
   logic [147:0] expect_matrix [MAX_MATRIX];
   logic [115:0] expect_phasor [MAX_PHASOR];
-  logic [31:0]  counts        [7];
+  logic [191:0] true_matrix   [MAX_MATRIX];
+  logic [31:0]  counts        [COUNT_ENTRIES];
 
   int line_count;
   int register_count;
   int matrix_count;
   int phasor_count;
   int slot_cycles;
+  int refused_count;
+  int truth_count;
+  int settled_beat;
   bit random_stalls;
   bit loaded = 1'b0;
 
   int line_enabled_cycle [MAX_LINES];
   int line_block         [MAX_LINES];
 
+  // Decision blocks that the vectors enable, by the line of their pair 0 beat: each enabled
+  // block presents one phasor beat
+  bit phasor_start [int];
+
   bit failed = 1'b0;
 
   task automatic fail(input string reason);
@@ -120,7 +149,7 @@ module cht_tb;
   endtask
 
   function automatic string case_file(input string name);
-    return {"tests/cases/", test_name, "/", name};
+    return {cases_dir, "/", test_name, "/", name};
   endfunction
 
   initial begin
@@ -128,16 +157,36 @@ module cht_tb;
       test_name = "workload";
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
-
+    void'($value$plusargs("cases=%s", cases_dir));
+
+    // Release 2.0's vectors stay at the project root, so a run without this release's
+    // vectors must stop here rather than compare against the wrong model
+    begin
+      int handle;
+      handle = $fopen(case_file("counts.hex"), "r");
+      if (handle == 0)
+        fail($sformatf("no vectors in %s/%s", cases_dir, test_name));
+      $fclose(handle);
+    end
+    foreach (counts[c])
+      counts[c] = '0;
     $readmemh(case_file("counts.hex"), counts);
+    if (counts[10] !== VECTOR_FORMAT)
+      fail($sformatf("vectors in %s/%s are not of format %h; regenerate them with this release's generator",
+                     cases_dir, test_name, VECTOR_FORMAT));
+    if (counts[5] != BUILT_BINS)
+      fail($sformatf("vectors for G = %0d, but the design is built at G = %0d", counts[5], BUILT_BINS));
     line_count     = counts[0];
     register_count = counts[1];
     matrix_count   = counts[2];
     phasor_count   = counts[3];
     random_stalls  = counts[4][0] || $test$plusargs("random_stalls");
     slot_cycles    = 256 / counts[5];
+    refused_count  = counts[7];
+    truth_count    = counts[8];
+    settled_beat   = counts[9];
     if (line_count > MAX_LINES || register_count > MAX_REGISTER ||
-        matrix_count > MAX_MATRIX || phasor_count > MAX_PHASOR)
+        matrix_count > MAX_MATRIX || phasor_count > MAX_PHASOR || truth_count > MAX_MATRIX)
       fail("case larger than the bench's arrays");
 
     $readmemh(case_file("stim.hex"), stim);
@@ -147,6 +196,10 @@ module cht_tb;
       $readmemh(case_file("expect_mat.hex"), expect_matrix);
     if (phasor_count > 0)
       $readmemh(case_file("expect_phasor.hex"), expect_phasor);
+    if (truth_count > 0)
+      $readmemh(case_file("true_matrix.hex"), true_matrix);
+    for (int p = 0; p < phasor_count; p++)
+      phasor_start[int'(expect_phasor[p][115:96])] = 1'b1;
 
     foreach (line_enabled_cycle[s])
       line_enabled_cycle[s] = -1;
@@ -194,6 +247,11 @@ module cht_tb;
     return int'(line[319:304]);
   endfunction
 
+  // Set on a decision pair 0 beat that the model refuses (interface, section 5.2)
+  function automatic logic refused_of(input logic [319:0] line);
+    return line[214];
+  endfunction
+
   // ----------------------------------------------------------------------------
   // Interface rules of the stimulus
   // ----------------------------------------------------------------------------
@@ -205,7 +263,11 @@ module cht_tb;
     int previous_bin_line      = -1;
     int previous_dec_line      = -1;
     int bin_block_start        = -1;
-    int dec_pair255_line       = -1;
+    int enabled_pair255_line   = -1;
+    bit enabled_in_progress    = 1'b0;
+    bit block_enabled          = 1'b0;
+    int refused_lines          = 0;
+    int gap;
     int guard_run              = 0;
     int guard_start            = -1;
     int block                  = 0;
@@ -232,6 +294,9 @@ module cht_tb;
           last_bin[q][p] = -1;
         ready_line           = s + READY_CYCLES;
         window_ends.delete();
+        enabled_pair255_line = -1;
+        enabled_in_progress  = 1'b0;
+        block_enabled        = 1'b0;
       end
 
       // bin blocks
@@ -262,20 +327,44 @@ module cht_tb;
       if (dec_valid_of(line)) begin
         parity = int'(line[212]);
         pair   = int'(line[211:204]);
+        // A pair 0 beat less than L enabled cycles after pair 255 of the last enabled block, or
+        // while an enabled block is in progress (a gap of 0), is refused. The core sees no pair
+        // 0 before it is ready, and an enabled block always has a phasor beat.
         if (pair == 0) begin
           block++;
-          if (dec_pair255_line >= 0 && s - dec_pair255_line < slot_cycles)
-            fail({where, ": decision block starts too soon after pair 255"});
-        end else if (previous_dec_line != s - 1 || int'(stim[s - 1][211:204]) != pair - 1 ||
-                     int'(stim[s - 1][212]) != parity)
-          fail({where, ": decision pairs not consecutive"});
-        if (pair == 255)
-          dec_pair255_line = s;
+          if (s >= ready_line) begin
+            gap = enabled_in_progress ? 0 : (enabled_pair255_line >= 0) ? s - enabled_pair255_line : slot_cycles;
+            if (gap < slot_cycles && !refused_of(line))
+              fail($sformatf("%s: decision block starts %0d cycles after pair 255 of the last enabled block, less than L = %0d, and the vectors do not refuse it",
+                             where, gap, slot_cycles));
+            if (gap >= slot_cycles && refused_of(line))
+              fail($sformatf("%s: the vectors refuse a decision block whose gap of %0d cycles is at least L = %0d",
+                             where, gap, slot_cycles));
+            if (refused_of(line) && phasor_start.exists(s))
+              fail({where, ": a refused decision block has a phasor beat in the vectors"});
+          end else if (refused_of(line))
+            fail({where, ": the vectors refuse a decision block that the core cannot see before it is ready"});
+          block_enabled       = !refused_of(line) && phasor_start.exists(s);
+          enabled_in_progress = block_enabled;
+        end else begin
+          if (previous_dec_line != s - 1 || int'(stim[s - 1][211:204]) != pair - 1 ||
+              int'(stim[s - 1][212]) != parity)
+            fail({where, ": decision pairs not consecutive"});
+          if (refused_of(line))
+            fail({where, ": refusal marked on a decision beat that is not pair 0"});
+        end
+        if (pair == 255 && block_enabled) begin
+          enabled_pair255_line = s;
+          enabled_in_progress  = 1'b0;
+        end
+        if (refused_of(line))
+          refused_lines++;
         if (last_bin[parity][pair] >= 0 &&
             (s - last_bin[parity][pair] < 8 || s - last_bin[parity][pair] > 480))
           fail($sformatf("%s: decision delay %0d outside 8..480", where, s - last_bin[parity][pair]));
         previous_dec_line = s;
-      end
+      end else if (refused_of(line))
+        fail({where, ": refusal marked on a line without a decision beat"});
       line_block[s] = block;
 
       // guard bursts
@@ -301,6 +390,8 @@ module cht_tb;
         guard_run = 0;
       end
     end
+    if (refused_lines != refused_count)
+      fail($sformatf("stimulus marks %0d refused decision blocks, the vectors count %0d", refused_lines, refused_count));
   endtask
 
   // ----------------------------------------------------------------------------
@@ -320,6 +411,15 @@ module cht_tb;
   int         quiet_cycles  = SWEEP_CYCLES;
   int         last_decision_cycle [256];
   bit         outputs_armed = 1'b0;
+  bit         toggle_due    = 1'b0;
+  int         held_line_of_toggle = -1;
+  int         refused_taken = 0;
+
+  // The core flips its refusal toggle at the edge that ends the enabled cycle of a refused
+  // pair 0 beat (interface, section 6.3)
+  real        toggle_time [$];
+  real        core_reset_time [$];
+  real        toggle_time_of_line [int];
 
   // The bench drives only at falling edges, so the pins read here are settled
   always @(posedge clk) begin
@@ -329,6 +429,12 @@ module cht_tb;
     if (clock_count > 4 * line_count + 50000)
       fail("watchdog: stimulus not consumed");
 
+    if (toggle_due) begin
+      toggle_time.push_back($realtime);
+      toggle_time_of_line[held_line_of_toggle] = $realtime;
+      toggle_due = 1'b0;
+    end
+
     if (!rst_n)
       reset_sync = 2'b00;
     core_reset = !reset_sync[1];
@@ -348,6 +454,11 @@ module cht_tb;
         line_enabled_cycle[pending_line] = enabled_count;
         if (dec_valid_of(stim[pending_line]))
           last_decision_cycle[stim[pending_line][211:204]] = enabled_count;
+        if (dec_valid_of(stim[pending_line]) && refused_of(stim[pending_line])) begin
+          toggle_due          = 1'b1;
+          held_line_of_toggle = pending_line;
+          refused_taken++;
+        end
       end
       pending_line = -1;
     end
@@ -376,6 +487,21 @@ module cht_tb;
   int last_matrix_block = -1;
   int last_matrix_cycle = 0;
 
+  // Phase of H against the true channel, per entry, over the settled beats
+  real phase_sum [4] = '{0.0, 0.0, 0.0, 0.0};
+  int  phase_beats   = 0;
+
+  task automatic add_phase_error(input logic [111:0] data, input logic [191:0] truth);
+    for (int j = 0; j < 4; j++) begin
+      real hr = real'($signed(data[28 * j +: 14]));
+      real hi = real'($signed(data[28 * j + 14 +: 14]));
+      real tr = real'($signed(truth[48 * j +: 24]));
+      real ti = real'($signed(truth[48 * j + 24 +: 24]));
+      phase_sum[j] += $atan2(hi * tr - hr * ti, hr * tr + hi * ti) * 180.0 / 3.141592653589793;
+    end
+    phase_beats++;
+  endtask
+
   task automatic check_matrix_beat();
     logic [147:0] expected;
     int           line;
@@ -408,6 +534,8 @@ module cht_tb;
     tracked_bins      = (block_beats > tracked_bins) ? block_beats : tracked_bins;
     last_matrix_block = line_block[line];
     last_matrix_cycle = enabled_count;
+    if (matrix_seen >= settled_beat && matrix_seen < truth_count)
+      add_phase_error(mat_data, true_matrix[matrix_seen]);
     matrix_seen++;
   endtask
 
@@ -498,6 +626,7 @@ module cht_tb;
   task automatic pulse_core_reset(input int low_cycles);
     drive_idle();
     rst_n = 1'b0;
+    core_reset_time.push_back($realtime);
     repeat (low_cycles)
       tick();
     rst_n     = 1'b1;
@@ -555,15 +684,115 @@ module cht_tb;
 
   bit registers_done = 1'b0;
   bit cfg_armed      = 1'b0;
+  int ack_lag        = -1;
+
+  function automatic int line_of(input logic [191:0] op);
+    return int'({op[159:152], op[127:112]});
+  endfunction
+
+  // ----------------------------------------------------------------------------
+  // REFUSED reference
+  // ----------------------------------------------------------------------------
+  // The register side takes a toggle change at the fourth or fifth cfg_clk edge after the
+  // core's edge, and a read returns the registers as they were before the edge that first
+  // samples its request. A clear at edge W drops the changes taken before W and keeps those
+  // taken at W or later. A configuration reset drops every change taken before the end of the
+  // four cycles after its synchronized release, which ends four to seven edges after the first
+  // edge of the release. Edges are numbered from 1 in the order of cfg_edge_time.
+
+  typedef struct {
+    int after_edge;
+    int low;
+    int high;
+  } refused_clear_t;
+
+  real            cfg_edge_time [$];
+  real            cfg_reset_begin = 0.0;
+  int             cfg_release_edge = 0;
+  refused_clear_t refused_clears [$];
+
+  always @(posedge cfg_clk)
+    cfg_edge_time.push_back($realtime);
+
+  // Edges before time t, or at or before it when inclusive
+  function automatic int edges_before(input real t, input bit inclusive);
+    int low  = 0;
+    int high = cfg_edge_time.size();
+    while (low < high) begin
+      int middle = (low + high) / 2;
+      if (inclusive ? cfg_edge_time[middle] <= t + EDGE_TOLERANCE : cfg_edge_time[middle] < t - EDGE_TOLERANCE)
+        low = middle + 1;
+      else
+        high = middle;
+    end
+    return low;
+  endfunction
+
+  always @(negedge cfg_rst_n)
+    cfg_reset_begin = $realtime;
+
+  always @(posedge cfg_rst_n) begin
+    automatic int release_edge = edges_before($realtime, 1'b1) + 1;
+    cfg_release_edge = release_edge;
+    refused_clears.push_back('{edges_before(cfg_reset_begin, 1'b1), release_edge + SETTLE_EDGE_MIN,
+                               release_edge + SETTLE_EDGE_MAX});
+  end
+
+  // Counts that a read first sampled at edge accept may return: low when every change in
+  // flight is still to come, high when every one has been taken. A change followed closely by
+  // a core reset may be lost, since the reset returns the toggle to 0.
+  task automatic refused_range(input int accept, output int low, output int high);
+    int clear = -1;
+    low  = 0;
+    high = 0;
+    foreach (refused_clears[c])
+      if (refused_clears[c].after_edge < accept)
+        clear = c;
+    foreach (toggle_time[i]) begin
+      int first_edge = edges_before(toggle_time[i], 1'b0) + COUNT_EDGE_MIN;
+      int last_edge  = edges_before(toggle_time[i], 1'b1) + COUNT_EDGE_MAX;
+      bit kept_surely = 1'b1;
+      bit kept_maybe  = 1'b1;
+      bit lost_maybe  = 1'b0;
+      foreach (core_reset_time[r])
+        if (core_reset_time[r] > toggle_time[i] && core_reset_time[r] <= toggle_time[i] + NOTICE_NS)
+          lost_maybe = 1'b1;
+      if (clear >= 0) begin
+        kept_surely = first_edge >= refused_clears[clear].high;
+        kept_maybe  = last_edge >= refused_clears[clear].low;
+      end
+      if (last_edge < accept && kept_surely && !lost_maybe)
+        low++;
+      if (first_edge < accept && kept_maybe)
+        high++;
+    end
+    low  = (low > 255) ? 255 : low;
+    high = (high > 255) ? 255 : high;
+  endtask
+
+  task automatic check_refused_read(input logic [31:0] value, input int accept);
+    int low;
+    int high;
+    refused_range(accept, low, high);
+    $display("REFUSED read %h at cfg_clk edge %0d, count %0d to %0d expected", value, accept, low, high);
+    if ((value & ~32'h0000FF01) != 0 || value[0] != (value[15:8] != 0) ||
+        int'(value[15:8]) < low || int'(value[15:8]) > high)
+      fail($sformatf("register 07 (REFUSED) read %h at cfg_clk edge %0d: expected a count of %0d to %0d in bits 15:8, bit 0 set with a count, other bits 0 (interface, section 6.3)",
+                     value, accept, low, high));
+  endtask
 
   // Starts at a falling edge and ends one cfg_clk cycle after reg_req has dropped. Operations 3
   // and 4 pull cfg_rst_n low in the cycle that reg_req rises, and hold the request through the
   // reset until its acknowledge after the release.
   task automatic register_access(input logic [191:0] op);
     int  waited  = 0;
+    int  sampled = cfg_edge_time.size() + 1;
+    int  accept;
     bit  across  = op[107:104] == 3 || op[107:104] == 4;
+    bit  in_reset = !cfg_rst_n;
+    bit  held;
     reg_req   = 1'b1;
-    reg_we    = op[107:104] == 1 || op[107:104] == 4;
+    reg_we    = op[107:104] == 1 || op[107:104] == 4 || op[107:104] == 5;
     reg_addr  = op[103:96];
     reg_wdata = op[31:0];
     if (across) begin
@@ -578,10 +807,30 @@ module cht_tb;
       if (++waited > ACK_TIMEOUT)
         fail($sformatf("no reg_ack for register %h", op[103:96]));
     end while (reg_ack !== 1'b1);
+
+    // The request is accepted at the edge that first samples it, and the acknowledge follows
+    // at a fixed distance, which gives the accepting edge of a request held through a reset.
+    // A request raised while the port's reset synchronizer may still hold it is acknowledged
+    // after the release, as one held through the reset is.
+    held = across || in_reset || sampled <= cfg_release_edge + 2;
+    if (!held) begin
+      if (cfg_edge_time.size() - sampled > 1 || (ack_lag >= 0 && cfg_edge_time.size() - sampled != ack_lag))
+        fail($sformatf("reg_ack for register %h in the cycle %0d edges after the one that first sampled reg_req, earlier requests %0d (interface, section 6.1)",
+                       op[103:96], cfg_edge_time.size() - sampled, ack_lag));
+      ack_lag = cfg_edge_time.size() - sampled;
+    end
+    accept = cfg_edge_time.size() - ((ack_lag >= 0) ? ack_lag : 0);
+    if (reg_we && reg_rdata !== 32'd0)
+      fail($sformatf("reg_rdata %h with the acknowledge of a write to register %h, not 0 (interface, section 6.1)",
+                     reg_rdata, op[103:96]));
     if (!reg_we && ((reg_rdata ^ op[63:32]) & op[95:64]) != 0 &&
         ((reg_rdata ^ op[191:160]) & op[95:64]) != 0)
       fail($sformatf("register %h read %h, expected %h or %h under mask %h",
                      op[103:96], reg_rdata, op[63:32], op[191:160], op[95:64]));
+    if (!reg_we && reg_addr == ADDR_REFUSED)
+      check_refused_read(reg_rdata, accept);
+    if (reg_we && reg_addr == ADDR_REFUSED)
+      refused_clears.push_back('{accept, accept, accept});
     @(negedge cfg_clk);
     reg_req = 1'b0;
     @(negedge cfg_clk);
@@ -594,25 +843,53 @@ module cht_tb;
     @(negedge cfg_clk);
 
     for (int r = 0; r < register_count; r++) begin
-      automatic logic [191:0] op = register_ops[r];
-      if (op[111:108] == 0) begin
-        wait (held_line >= int'(op[127:112]));
-        @(negedge cfg_clk);
-      end
-      repeat (int'(op[143:128]))
-        @(negedge cfg_clk);
-
-      if (op[107:104] == 2) begin
-        cfg_rst_n = 1'b0;
-        repeat (int'(op[31:0]))
+      automatic logic [191:0] op           = register_ops[r];
+      automatic int           trigger_line = line_of(op);
+      if (op[107:104] == 5)
+        timed_access(op);
+      else begin
+        if (op[111:108] == 0) begin
+          wait (held_line >= trigger_line);
+          @(negedge cfg_clk);
+        end
+        repeat (int'(op[143:128]))
           @(negedge cfg_clk);
-        cfg_rst_n = 1'b1;
-      end else
-        register_access(op);
+
+        if (op[107:104] == 2) begin
+          cfg_rst_n = 1'b0;
+          repeat (int'(op[31:0]))
+            @(negedge cfg_clk);
+          cfg_rst_n = 1'b1;
+        end else
+          register_access(op);
+      end
     end
+
+    // Every run ends with a read of REFUSED once the last refusal has had time to cross
+    wait (stimulus_done);
+    repeat (2 * COUNT_EDGE_MAX)
+      @(negedge cfg_clk);
+    register_access({32'd0, 8'd0, 8'd0, 16'd0, 16'd0, 4'd1, 4'd0, 8'(ADDR_REFUSED), 32'd0, 32'd0, 32'd0});
     registers_done = 1'b1;
   end
 
+  // Operation 5 is a write whose request the port first samples at the given count of cfg_clk
+  // edges after the toggle of the refused pair 0 beat on the given line, so that it meets the
+  // crossing of that refusal
+  task automatic timed_access(input logic [191:0] op);
+    int target = line_of(op);
+    int sample_edge;
+    while (!toggle_time_of_line.exists(target))
+      @(negedge cfg_clk);
+    sample_edge = edges_before(toggle_time_of_line[target], 1'b0) + int'(op[143:128]);
+    if (cfg_edge_time.size() >= sample_edge)
+      fail($sformatf("timed write of register %h comes too late for edge %0d after the refusal of line %0d",
+                     op[103:96], op[143:128], target));
+    while (cfg_edge_time.size() < sample_edge - 1)
+      @(negedge cfg_clk);
+    register_access(op);
+  endtask
+
   always @(posedge cfg_clk) begin
     #(CFG_PERIOD_NS / 4.0);
     if (cfg_armed && $isunknown(reg_ack))
@@ -647,6 +924,8 @@ module cht_tb;
       fail($sformatf("%0d of %0d matrix beats seen", matrix_seen, matrix_count));
     if (phasor_seen != phasor_count)
       fail($sformatf("%0d of %0d phasor beats seen", phasor_seen, phasor_count));
+    if (refused_taken != refused_count)
+      fail($sformatf("%0d of %0d refused decision blocks taken", refused_taken, refused_count));
 
     $display("FIGURE cycles %0d", clock_count);
     if (matrix_seen > 0) begin
@@ -657,8 +936,19 @@ module cht_tb;
       $display("FIGURE tracked_bins %0d", tracked_bins);
       $display("FIGURE update_interval_cycles %0d", update_interval);
     end
-    $display("%s: %0d lines, %0d matrix beats, %0d phasor beats, %0d register operations, phasor latency %0d",
-             test_name, line_count, matrix_seen, phasor_seen, register_count, phasor_latency);
+    if (phase_beats > 0) begin
+      real worst;
+      real mean;
+      worst = 0.0;
+      foreach (phase_sum[j]) begin
+        mean = phase_sum[j] / phase_beats;
+        $display("phase of h%0d%0d against the true channel: %0.4f degrees over %0d beats", j / 2, j % 2, mean, phase_beats);
+        worst = (mean > worst) ? mean : (-mean > worst) ? -mean : worst;
+      end
+      $display("FIGURE phase_error_mdeg %0d", int'(worst * 1000.0));
+    end
+    $display("%s: %0d lines, %0d matrix beats, %0d phasor beats, %0d register operations, %0d refused decision blocks, phasor latency %0d",
+             test_name, line_count, matrix_seen, phasor_seen, register_count, refused_taken, phasor_latency);
     if (!failed)
       $display("BENCH PASS");
     $finish(0);
diff --git a/design.json b/design.json
index ac814c3..72bf410 100644
--- a/design.json
+++ b/design.json
@@ -63,7 +63,7 @@
       "+test=cfg_reset +seed=4",
       "+test=commit +seed=5",
-      "+test=lambda_static",
-      "+test=two_path",
+      "+test=phase_error +seed=11",
+      "+test=refusal +seed=20",
       "+test=saturation",
       "+test=lag_sweep"
     ]
