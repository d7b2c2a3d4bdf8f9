diff -ruN a/tb/cht_tb.sv b/tb/cht_tb.sv
--- a/tb/cht_tb.sv
+++ b/tb/cht_tb.sv
@@ -24,12 +24,17 @@
   localparam real CFG_PERIOD_NS   = 9.09;
   localparam int  COUNT_ENTRIES   = 11;
   localparam int  VECTOR_FORMAT   = 32'h00020100;
+  localparam int  ADDR_ID         = 8'h00;
   localparam int  ADDR_REFUSED    = 8'h07;
+  localparam int  ID_VALUE        = 32'h43485403;
+  localparam int  HANDOVER_HOLD   = 31;
   localparam int  COUNT_EDGE_MIN  = 4;
   localparam int  COUNT_EDGE_MAX  = 5;
   localparam int  SETTLE_EDGE_MIN = 4;
   localparam int  SETTLE_EDGE_MAX = 7;
-  localparam real NOTICE_NS       = 10 * CFG_PERIOD_NS;
+  // A flip less than three cfg_clk cycles before a core reset begins may meet the reset
+  // notice and go uncounted (interface, section 6.3)
+  localparam real NOTICE_NS       = 3 * CFG_PERIOD_NS;
   localparam real EDGE_TOLERANCE  = 0.0005;
 `ifdef CHT_TB_TRACKED_BINS
   localparam int  BUILT_BINS      = `CHT_TB_TRACKED_BINS;
@@ -110,7 +115,7 @@
   // ----------------------------------------------------------------------------
 
   string        test_name;
-  string        cases_dir     = "build/eco1/src/tests/cases";
+  string        cases_dir     = "build/eco3/src/tests/cases";
   int           seed          = 1;
   real          period_ns     = 1.136;
 
@@ -127,6 +132,7 @@
   int phasor_count;
   int slot_cycles;
   int refused_count;
+  int flips_marked = 0;
   int truth_count;
   int settled_beat;
   bit random_stalls;
@@ -252,6 +258,12 @@
     return line[214];
   endfunction
 
+  // Set on the line whose enabled cycle ends with a flip of the refusal toggle in the model
+  // (interface, section 6.3)
+  function automatic logic flip_of(input logic [319:0] line);
+    return line[213];
+  endfunction
+
   // ----------------------------------------------------------------------------
   // Interface rules of the stimulus
   // ----------------------------------------------------------------------------
@@ -344,6 +356,9 @@
               fail({where, ": a refused decision block has a phasor beat in the vectors"});
           end else if (refused_of(line))
             fail({where, ": the vectors refuse a decision block that the core cannot see before it is ready"});
+          // A refused pair 0 ends the enabled block in progress, and the next gap counts from it
+          if (refused_of(line) && enabled_in_progress)
+            enabled_pair255_line = s;
           block_enabled       = !refused_of(line) && phasor_start.exists(s);
           enabled_in_progress = block_enabled;
         end else begin
@@ -366,6 +381,8 @@
       end else if (refused_of(line))
         fail({where, ": refusal marked on a line without a decision beat"});
       line_block[s] = block;
+      if (flip_of(line))
+        flips_marked++;
 
       // guard bursts
       if (guard_valid_of(line)) begin
@@ -411,16 +428,89 @@
   int         quiet_cycles  = SWEEP_CYCLES;
   int         last_decision_cycle [256];
   bit         outputs_armed = 1'b0;
-  bit         toggle_due    = 1'b0;
-  int         held_line_of_toggle = -1;
   int         refused_taken = 0;
 
-  // The core flips its refusal toggle at the edge that ends the enabled cycle of a refused
-  // pair 0 beat (interface, section 6.3)
+  // Hand-over of the refused blocks (interface, section 6.3): the request bit, hold count and
+  // toggle of the core, stepped by the bench in every enabled cycle from the refused pair 0
+  // beats that it drives. Each flip is checked against the flips of the model, which the
+  // vectors mark on the line of the cycle that the flip ends.
+  bit         handover_request      = 1'b0;
+  int         handover_hold         = 0;
+  bit         handover_request_next = 1'b0;
+  int         handover_hold_next    = 0;
+  bit         flip_due              = 1'b0;
+  int         handover_line         = -1;
+  int         handover_waiting [$];
+  int         handover_taken   [$];
+  int         flips_seen            = 0;
+
+  // Times of the core's edges that flip the toggle, and for each refused line the time of the
+  // flip that takes it
   real        toggle_time [$];
   real        core_reset_time [$];
   real        toggle_time_of_line [int];
 
+  // The edge that ends a cycle. The synchronized core reset holds the three registers at 0,
+  // so a flip due at an edge that the reset reaches never comes, and the refused blocks still
+  // waiting for a flip are dropped.
+  task automatic end_handover_cycle();
+    bit flipped = flip_due && !core_reset;
+    bit marked  = handover_line >= 0 && flip_of(stim[handover_line]);
+    if (flipped && handover_line < 0)
+      fail("the bench's hand-over flips the refusal toggle at the end of an enabled cycle without a stimulus line, where the model cannot (interface, section 6.3)");
+    if (flipped != marked)
+      fail($sformatf("the bench's hand-over %s the refusal toggle at the end of the enabled cycle of line %0d, the model's %s (interface, section 6.3)",
+                     flipped ? "flips" : "does not flip", handover_line, marked ? "flips it there" : "does not"));
+    if (flipped) begin
+      toggle_time.push_back($realtime);
+      foreach (handover_taken[t])
+        toggle_time_of_line[handover_taken[t]] = $realtime;
+      flips_seen++;
+    end
+    if (core_reset) begin
+      handover_request = 1'b0;
+      handover_hold    = 0;
+      handover_waiting.delete();
+    end else begin
+      handover_request = handover_request_next;
+      handover_hold    = handover_hold_next;
+    end
+
+    // A stalled cycle changes none of the three
+    handover_request_next = handover_request;
+    handover_hold_next    = handover_hold;
+    flip_due = 1'b0;
+    handover_line = -1;
+    handover_taken.delete();
+  endtask
+
+  // A refused pair 0 beat sets the request. A request standing at the start of an enabled
+  // cycle with the hold count at 0 flips the toggle at the end of the cycle, taking the
+  // refused blocks of the cycles before; the hold count loads 31 and the request clears,
+  // unless the cycle holds a refused pair 0 beat. In any other enabled cycle the hold count
+  // falls by one down to 0.
+  task automatic start_handover_cycle(input int line);
+    bit refused = line >= 0 && dec_valid_of(stim[line]) && refused_of(stim[line]);
+    handover_line         = line;
+    handover_request_next = handover_request;
+    handover_hold_next    = handover_hold;
+    if (core_reset)
+      return;
+    if (handover_request && handover_hold == 0) begin
+      flip_due              = 1'b1;
+      handover_taken        = handover_waiting;
+      handover_waiting.delete();
+      handover_request_next = refused;
+      handover_hold_next    = HANDOVER_HOLD;
+    end else begin
+      handover_request_next = handover_request || refused;
+      if (handover_hold > 0)
+        handover_hold_next = handover_hold - 1;
+    end
+    if (refused)
+      handover_waiting.push_back(line);
+  endtask
+
   // The bench drives only at falling edges, so the pins read here are settled
   always @(posedge clk) begin
     int captured;
@@ -429,17 +519,12 @@
     if (clock_count > 4 * line_count + 50000)
       fail("watchdog: stimulus not consumed");
 
-    if (toggle_due) begin
-      toggle_time.push_back($realtime);
-      toggle_time_of_line[held_line_of_toggle] = $realtime;
-      toggle_due = 1'b0;
-    end
-
     if (!rst_n)
       reset_sync = 2'b00;
     core_reset = !reset_sync[1];
     if (rst_n)
       reset_sync = {reset_sync[0], 1'b1};
+    end_handover_cycle();
 
     captured = cycle_enabled ? pins_line : -1;
     if (captured >= 0) begin
@@ -454,12 +539,10 @@
         line_enabled_cycle[pending_line] = enabled_count;
         if (dec_valid_of(stim[pending_line]))
           last_decision_cycle[stim[pending_line][211:204]] = enabled_count;
-        if (dec_valid_of(stim[pending_line]) && refused_of(stim[pending_line])) begin
-          toggle_due          = 1'b1;
-          held_line_of_toggle = pending_line;
+        if (dec_valid_of(stim[pending_line]) && refused_of(stim[pending_line]))
           refused_taken++;
-        end
       end
+      start_handover_cycle(pending_line);
       pending_line = -1;
     end
 
@@ -738,9 +821,10 @@
                                release_edge + SETTLE_EDGE_MAX});
   end
 
-  // Counts that a read first sampled at edge accept may return: low when every change in
-  // flight is still to come, high when every one has been taken. A change followed closely by
-  // a core reset may be lost, since the reset returns the toggle to 0.
+  // Counts that a read first sampled at edge accept may return: low when every flip in flight
+  // is still to come, high when every one has been taken. Each flip adds one, however many
+  // refused blocks it takes. A flip followed closely by a core reset may be lost, since the
+  // register side follows the toggle without counting while it sees the reset notice.
   task automatic refused_range(input int accept, output int low, output int high);
     int clear = -1;
     low  = 0;
@@ -820,6 +904,9 @@
       ack_lag = cfg_edge_time.size() - sampled;
     end
     accept = cfg_edge_time.size() - ((ack_lag >= 0) ? ack_lag : 0);
+    if (!reg_we && reg_addr == ADDR_ID && reg_rdata !== ID_VALUE)
+      fail($sformatf("register 00 (ID) read %h, expected %h, revision 03 of the register map (interface, section 6.2)",
+                     reg_rdata, ID_VALUE));
     if (reg_we && reg_rdata !== 32'd0)
       fail($sformatf("reg_rdata %h with the acknowledge of a write to register %h, not 0 (interface, section 6.1)",
                      reg_rdata, op[103:96]));
@@ -845,7 +932,7 @@
     for (int r = 0; r < register_count; r++) begin
       automatic logic [191:0] op           = register_ops[r];
       automatic int           trigger_line = line_of(op);
-      if (op[107:104] == 5)
+      if (op[107:104] == 5 || op[107:104] == 6)
         timed_access(op);
       else begin
         if (op[111:108] == 0) begin
@@ -873,9 +960,9 @@
     registers_done = 1'b1;
   end
 
-  // Operation 5 is a write whose request the port first samples at the given count of cfg_clk
-  // edges after the toggle of the refused pair 0 beat on the given line, so that it meets the
-  // crossing of that refusal
+  // Operations 5 and 6 are a write and a read whose request the port first samples at the
+  // given count of cfg_clk edges after the flip that takes the refused pair 0 beat on the given
+  // line, so that they meet the crossing of that flip
   task automatic timed_access(input logic [191:0] op);
     int target = line_of(op);
     int sample_edge;
@@ -883,7 +970,7 @@
       @(negedge cfg_clk);
     sample_edge = edges_before(toggle_time_of_line[target], 1'b0) + int'(op[143:128]);
     if (cfg_edge_time.size() >= sample_edge)
-      fail($sformatf("timed write of register %h comes too late for edge %0d after the refusal of line %0d",
+      fail($sformatf("timed access of register %h comes too late for edge %0d after the flip for line %0d",
                      op[103:96], op[143:128], target));
     while (cfg_edge_time.size() < sample_edge - 1)
       @(negedge cfg_clk);
@@ -926,6 +1013,8 @@
       fail($sformatf("%0d of %0d phasor beats seen", phasor_seen, phasor_count));
     if (refused_taken != refused_count)
       fail($sformatf("%0d of %0d refused decision blocks taken", refused_taken, refused_count));
+    if (flips_seen != flips_marked)
+      fail($sformatf("%0d of %0d flips of the refusal toggle seen (interface, section 6.3)", flips_seen, flips_marked));
 
     $display("FIGURE cycles %0d", clock_count);
     if (matrix_seen > 0) begin
@@ -947,8 +1036,8 @@
       end
       $display("FIGURE phase_error_mdeg %0d", int'(worst * 1000.0));
     end
-    $display("%s: %0d lines, %0d matrix beats, %0d phasor beats, %0d register operations, %0d refused decision blocks, phasor latency %0d",
-             test_name, line_count, matrix_seen, phasor_seen, register_count, refused_taken, phasor_latency);
+    $display("%s: %0d lines, %0d matrix beats, %0d phasor beats, %0d register operations, %0d refused decision blocks, %0d flips, phasor latency %0d",
+             test_name, line_count, matrix_seen, phasor_seen, register_count, refused_taken, flips_seen, phasor_latency);
     if (!failed)
       $display("BENCH PASS");
     $finish(0);
