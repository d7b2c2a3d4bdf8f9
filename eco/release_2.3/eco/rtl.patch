diff --git a/rtl/cht.sv b/rtl/cht.sv
index 67440d4..279a7af 100644
--- a/rtl/cht.sv
+++ b/rtl/cht.sv
@@ -40,7 +40,14 @@ module cht #(
   output logic [15:0]  scan_out
 );
 
-  localparam int SPACING_BITS = (TRACKED_BINS == 128) ? 2 : (TRACKED_BINS == 64) ? 3 : 4;
+  localparam int SPACING_BITS = (TRACKED_BINS == 64) ? 3 : 4;
+
+  // The shared update schedule needs a slot of at least four cycles and the
+  // ingress decodes the spacings of G = 32 and 64 only (specification,
+  // section 1), so elaboration stops at any other G.
+  if (TRACKED_BINS != 32 && TRACKED_BINS != 64) begin : g_tracked_bins_check
+    $fatal(1, "cht: TRACKED_BINS = %0d is not supported; build at 32 or 64", TRACKED_BINS);
+  end
 
   // ==========================================================================
   // Resets
@@ -84,6 +91,7 @@ module cht #(
   logic                    bin_block_started;
   logic                    bin_block_parity;
   logic                    dec_busy;
+  logic                    refuse_toggle;
   logic                    window_busy;
   logic                    commit_request;
   logic [15:0]             hold_lambda;
@@ -167,6 +175,7 @@ module cht #(
     .guard_data      (guard_data),
     .bin_block_start (bin_block_start),
     .dec_busy        (dec_busy),
+    .refuse_toggle   (refuse_toggle),
     .bb_we           (bb_we),
     .bb_bank         (bb_bank),
     .bb_addr         (bb_addr),
@@ -344,7 +353,8 @@ module cht #(
     .snapshot_blocks (snapshot_blocks),
     .snapshot_lambda (snapshot_lambda),
     .snapshot_tau    (snapshot_tau),
-    .snapshot_echo   (snapshot_echo)
+    .snapshot_echo   (snapshot_echo),
+    .refuse_toggle   (refuse_toggle)
   );
 
   // ==========================================================================
diff --git a/rtl/cht_cordic.sv b/rtl/cht_cordic.sv
index ad9907d..3fd0a39 100644
--- a/rtl/cht_cordic.sv
+++ b/rtl/cht_cordic.sv
@@ -16,34 +16,37 @@ module cht_cordic (
   input  logic [19:0]         load_angle,
   output logic signed [33:0]  result_x,
   output logic signed [33:0]  result_y,
-  output logic [19:0]         result_angle
+  output logic [23:0]         result_angle
 );
 
-  // Rotation start vector, round(K 2^18)
-  localparam logic signed [33:0] ROTATION_START = 34'sd159188;
+  // Rotation start vector, round(K 2^22): four fraction bits below the phasor's
+  // rounding point besides the eight of release 2.0
+  localparam logic signed [33:0] ROTATION_START = 34'sd2547003;
 
   // ----------------------------------------------------------------------------
   // Arctangent table
   // ----------------------------------------------------------------------------
 
-  logic [19:0] arctangent;
+  // round(atan(2^-i) 2^24 / 2 pi): the angle carries four guard bits below the
+  // 20-bit angle in both modes
+  logic [23:0] arctangent;
 
   always_comb begin
     case (iteration)
-      4'd0:    arctangent = 20'd131072;
-      4'd1:    arctangent = 20'd77376;
-      4'd2:    arctangent = 20'd40884;
-      4'd3:    arctangent = 20'd20753;
-      4'd4:    arctangent = 20'd10417;
-      4'd5:    arctangent = 20'd5213;
-      4'd6:    arctangent = 20'd2607;
-      4'd7:    arctangent = 20'd1304;
-      4'd8:    arctangent = 20'd652;
-      4'd9:    arctangent = 20'd326;
-      4'd10:   arctangent = 20'd163;
-      4'd11:   arctangent = 20'd81;
-      4'd12:   arctangent = 20'd41;
-      default: arctangent = 20'd20;
+      4'd0:    arctangent = 24'd2097152;
+      4'd1:    arctangent = 24'd1238021;
+      4'd2:    arctangent = 24'd654136;
+      4'd3:    arctangent = 24'd332050;
+      4'd4:    arctangent = 24'd166669;
+      4'd5:    arctangent = 24'd83416;
+      4'd6:    arctangent = 24'd41718;
+      4'd7:    arctangent = 24'd20860;
+      4'd8:    arctangent = 24'd10430;
+      4'd9:    arctangent = 24'd5215;
+      4'd10:   arctangent = 24'd2608;
+      4'd11:   arctangent = 24'd1304;
+      4'd12:   arctangent = 24'd652;
+      default: arctangent = 24'd326;
     endcase
   end
 
@@ -53,7 +56,7 @@ module cht_cordic (
 
   logic signed [33:0] start_x;
   logic signed [33:0] start_y;
-  logic [19:0]        start_angle;
+  logic [23:0]        start_angle;
   logic               start_flip;
 
   // Rotation folds angles beyond a quarter turn by a half turn and negates the result.
@@ -63,19 +66,19 @@ module cht_cordic (
       start_flip  = load_angle[19] ^ load_angle[18];
       start_x     = ROTATION_START;
       start_y     = 34'sd0;
-      start_angle = {load_angle[19] ^ start_flip, load_angle[18:0]};
+      start_angle = {load_angle[19] ^ start_flip, load_angle[18:0], 4'd0};
     end else if (!load_x[33]) begin
       start_x     = load_x;
       start_y     = load_y;
-      start_angle = 20'h00000;
+      start_angle = 24'h000000;
     end else if (!load_y[33]) begin
       start_x     = load_y;
       start_y     = -load_x;
-      start_angle = 20'h40000;
+      start_angle = 24'h400000;
     end else begin
       start_x     = -load_y;
       start_y     = load_x;
-      start_angle = 20'hc0000;
+      start_angle = 24'hc00000;
     end
   end
 
@@ -86,7 +89,7 @@ module cht_cordic (
   logic               cordic_clk;
   logic signed [33:0] x_q;
   logic signed [33:0] y_q;
-  logic [19:0]        angle_q;
+  logic [23:0]        angle_q;
   logic               rotate_q;
   logic               flip_q;
   logic signed [33:0] x_shifted;
@@ -97,7 +100,7 @@ module cht_cordic (
   assign y_shifted = y_q >>> iteration;
 
   // Turning up adds x to y and takes the table angle off the residual.
-  assign turn_up = rotate_q ? ~angle_q[19] : y_q[33];
+  assign turn_up = rotate_q ? ~angle_q[23] : y_q[33];
 
   cht_clock_gate u_cordic_gate (
     .clk         (clk),
diff --git a/rtl/cht_ingress.sv b/rtl/cht_ingress.sv
index 4c563b4..b240373 100644
--- a/rtl/cht_ingress.sv
+++ b/rtl/cht_ingress.sv
@@ -24,6 +24,7 @@ module cht_ingress #(
 
   output logic                    bin_block_start,
   output logic                    dec_busy,
+  output logic                    refuse_toggle,
 
   output logic                    bb_we,
   output logic                    bb_bank,
@@ -180,6 +181,8 @@ module cht_ingress #(
   logic                    dec_parity;
   logic                    dec_taken;
   logic                    dec_first;
+  logic                    dec_early;
+  logic                    dec_refused;
   logic                    dec_start;
   logic                    dec_live;
   logic                    dec_tracked;
@@ -192,20 +195,55 @@ module cht_ingress #(
   assign dec_parity     = dec_index_q[8];
   assign dec_taken      = en & dec_valid_q;
   assign dec_first      = dec_taken & core_ready & (dec_pair == 8'd0);
-  assign dec_start      = dec_first & bank_full[dec_parity];
-  assign dec_live       = dec_start | (dec_taken & dec_active);
+  assign dec_refused    = dec_first & dec_early;
+  assign dec_start      = dec_first & bank_full[dec_parity] & ~dec_early;
+  assign dec_live       = dec_start | (dec_taken & dec_active & ~dec_first);
   assign dec_offset_now = dec_start ? bank_offset[dec_parity] : dec_offset;
   assign dec_tracked    = dec_live & (dec_pair[SPACING_BITS-2:0] == dec_offset_now[SPACING_BITS-1:1]);
   assign dec_busy       = dec_active;
 
-  // A block on a bank without a whole block of bins is ignored to its end
+  // Gap guard: enabled cycles since the end of the last enabled block, its pair
+  // 255 beat or the pair 0 beat that cut it short, held at L. A pair 0 beat with
+  // a gap under L, or while an enabled block is in progress, is refused: its
+  // block is ignored to its end, and the block in progress ends there. A core
+  // reset leaves no block to judge against.
+  localparam int GAP_BITS = SPACING_BITS;
+  localparam logic [GAP_BITS-1:0] SLOT_CYCLES = GAP_BITS'(1 << (SPACING_BITS - 1));
+
+  logic [GAP_BITS-1:0] dec_gap;
+
+  assign dec_early = dec_active | (dec_gap < SLOT_CYCLES);
+
+  always_ff @(posedge clk) begin
+    if (core_rst) begin
+      dec_gap <= SLOT_CYCLES;
+    end else if (en) begin
+      if (dec_taken & dec_active & ((dec_pair == 8'd255) | dec_first)) begin
+        dec_gap <= GAP_BITS'(1);
+      end else if (dec_gap != SLOT_CYCLES) begin
+        dec_gap <= dec_gap + 1'b1;
+      end
+    end
+  end
+
+  // Each refused block flips the toggle that the register side counts
+  always_ff @(posedge clk) begin
+    if (core_rst) begin
+      refuse_toggle <= 1'b0;
+    end else if (dec_refused) begin
+      refuse_toggle <= ~refuse_toggle;
+    end
+  end
+
+  // A block on a bank without a whole block of bins is ignored to its end, and
+  // so is a refused block
   always_ff @(posedge clk) begin
     if (core_rst) begin
       dec_active <= 1'b0;
       dec_offset <= '0;
     end else if (dec_taken) begin
       if (dec_first) begin
-        dec_active <= bank_full[dec_parity];
+        dec_active <= bank_full[dec_parity] & ~dec_early;
         dec_offset <= bank_offset[dec_parity];
       end else if (dec_pair == 8'd255) begin
         dec_active <= 1'b0;
diff --git a/rtl/cht_phase.sv b/rtl/cht_phase.sv
index 418824c..f494253 100644
--- a/rtl/cht_phase.sv
+++ b/rtl/cht_phase.sv
@@ -140,6 +140,8 @@ module cht_phase (
   logic       cordic_load;
   logic       cordic_iterate;
   logic       step_capture;
+  logic       fine_iterate;
+  logic       fine_write;
   logic       round_stage;
   logic       cost_stage;
   logic       select_stage;
@@ -164,6 +166,8 @@ module cht_phase (
   assign cordic_load          = processing & (slot <= 4'd11) & (position == 4'd14);
   assign cordic_iterate       = processing & (slot >= 4'd1) & (slot <= 4'd12) & (position <= 4'd13);
   assign step_capture         = processing & (slot >= 4'd1) & (slot <= 4'd4) & (position == 4'd14);
+  assign fine_iterate         = processing & (slot >= 4'd2) & (slot <= 4'd5) & (position <= 4'd5);
+  assign fine_write           = processing & (slot >= 4'd2) & (slot <= 4'd5) & (position == 4'd6);
   assign round_stage          = processing & (slot >= 4'd5) & (slot <= 4'd12) & (position == 4'd14);
   assign cost_stage           = processing & (slot >= 4'd6) & (position == 4'd6);
   assign select_stage         = processing & (slot >= 4'd6) & (position == 4'd7);
@@ -367,23 +371,23 @@ module cht_phase (
   logic signed [33:0] product;
   logic signed [33:0] product_r;
   logic signed [33:0] product_i;
-  logic signed [20:0] point_x;
-  logic signed [20:0] point_y;
+  logic signed [24:0] point_x;
+  logic signed [24:0] point_y;
   logic signed [11:0] corner_c;
   logic signed [11:0] corner_s;
-  logic signed [8:0]  remainder_x;
-  logic signed [8:0]  remainder_y;
+  logic signed [12:0] remainder_x;
+  logic signed [12:0] remainder_y;
 
-  // The rounded point and the remainders 256 c0 - x and 256 s0 - y
-  logic [20:0] point_x_half;
-  logic [20:0] point_y_half;
+  // The rounded point and the remainders 4096 c0 - x and 4096 s0 - y
+  logic [24:0] point_x_half;
+  logic [24:0] point_y_half;
 
-  assign point_x_half = 21'(point_x) + 21'd128;
-  assign point_y_half = 21'(point_y) + 21'd128;
-  assign corner_c     = 12'(signed'(point_x_half) >>> 8);
-  assign corner_s     = 12'(signed'(point_y_half) >>> 8);
-  assign remainder_x  = 9'sd128 - 9'(signed'({1'b0, point_x_half[7:0]}));
-  assign remainder_y  = 9'sd128 - 9'(signed'({1'b0, point_y_half[7:0]}));
+  assign point_x_half = 25'(point_x) + 25'd2048;
+  assign point_y_half = 25'(point_y) + 25'd2048;
+  assign corner_c     = 12'(signed'(point_x_half) >>> 12);
+  assign corner_s     = 12'(signed'(point_y_half) >>> 12);
+  assign remainder_x  = 13'sd2048 - 13'(signed'({1'b0, point_x_half[11:0]}));
+  assign remainder_y  = 13'sd2048 - 13'(signed'({1'b0, point_y_half[11:0]}));
 
   always_comb begin
     if (product_issue) begin
@@ -587,12 +591,12 @@ module cht_phase (
   logic [13:0]        rotation_target;
   logic signed [33:0] cordic_x;
   logic signed [33:0] cordic_y;
-  logic [19:0]        cordic_angle;
+  logic [23:0]        cordic_angle;
   logic [19:0]        job_angle;
   logic [13:0]        job_target;
   logic               job_zero;
   logic [19:0]        point_angle;
-  logic [19:0]        point_residual;
+  logic [23:0]        point_residual;
   logic [13:0]        point_target;
   logic               point_zero;
   logic               step_clk;
@@ -641,15 +645,66 @@ module cht_phase (
 
   cht_clock_gate u_step_gate (
     .clk         (clk),
-    .enable      ((en & step_capture) | core_rst),
+    .enable      ((en & fine_write) | core_rst),
     .test_enable (scan_en),
     .gclk        (step_clk)
   );
 
+  // Fine stage of the vectoring mode: six more iterations with x held, in the
+  // first six cycles of the slot after the job, and the step rounded to 20 bits
+  // in the seventh. Step cs is first read two slots later, by conversion A.
+  localparam int FINE_SHIFT = 14;
+
+  logic               fine_clk;
+  logic [19:0]        fine_x;
+  logic signed [33:0] fine_y;
+  logic [23:0]        fine_angle;
+  logic [19:0]        fine_x_shifted;
+  logic [23:0]        fine_arctangent;
+  logic [23:0]        fine_rounded;
+
+  // x is positive after the vectoring job, so its shifts by 14 to 19 are those
+  // of its bits from 14 up
+  assign fine_x_shifted = fine_x >> position[2:0];
+
+  always_comb begin
+    case (position[2:0])
+      3'd0:    fine_arctangent = 24'd163;
+      3'd1:    fine_arctangent = 24'd81;
+      3'd2:    fine_arctangent = 24'd41;
+      3'd3:    fine_arctangent = 24'd20;
+      3'd4:    fine_arctangent = 24'd10;
+      default: fine_arctangent = 24'd5;
+    endcase
+  end
+
+  cht_clock_gate u_fine_gate (
+    .clk         (clk),
+    .enable      ((en & (step_capture | fine_iterate)) | core_rst),
+    .test_enable (scan_en),
+    .gclk        (fine_clk)
+  );
+
+  always_ff @(posedge fine_clk) begin
+    if (step_capture) begin
+      fine_x     <= 20'(cordic_x >>> FINE_SHIFT);
+      fine_y     <= cordic_y;
+      fine_angle <= cordic_angle;
+    end else if (fine_y[33]) begin
+      fine_y     <= fine_y + 34'(fine_x_shifted);
+      fine_angle <= fine_angle - fine_arctangent;
+    end else begin
+      fine_y     <= fine_y - 34'(fine_x_shifted);
+      fine_angle <= fine_angle + fine_arctangent;
+    end
+  end
+
+  assign fine_rounded = fine_angle + 24'd8;
+
   always_ff @(posedge step_clk) begin
     for (int cs = 0; cs < 4; cs++) begin
-      if (slot[1:0] == 2'(cs + 1)) begin
-        step[cs] <= cordic_angle;
+      if (slot[1:0] == 2'(cs + 2)) begin
+        step[cs] <= fine_rounded[23:4];
       end
     end
   end
@@ -663,8 +718,8 @@ module cht_phase (
 
   // The CORDIC output stays within 2^18 (1 + 2^-14), so 21 bits hold it.
   always_ff @(posedge round_clk) begin
-    point_x        <= 21'(cordic_x);
-    point_y        <= 21'(cordic_y);
+    point_x        <= 25'(cordic_x);
+    point_y        <= 25'(cordic_y);
     point_residual <= cordic_angle;
     point_angle    <= job_angle;
     point_target   <= job_target;
@@ -689,7 +744,7 @@ module cht_phase (
   logic signed [11:0] chosen_c;
   logic signed [11:0] chosen_s;
   logic [13:0]        chosen_excess;
-  logic signed [23:0] chosen_miss;
+  logic signed [27:0] chosen_miss;
 
   always_comb begin
     corner_excess[0] = 24'(product_r) - 24'sd1048576;
@@ -740,27 +795,27 @@ module cht_phase (
       3'd1: begin
         chosen_c    <= corner_c - 12'sd1;
         chosen_s    <= corner_s;
-        chosen_miss <= 24'(product_i) + 24'(point_y);
+        chosen_miss <= 28'(product_i) + 28'(point_y);
       end
       3'd2: begin
         chosen_c    <= corner_c + 12'sd1;
         chosen_s    <= corner_s;
-        chosen_miss <= 24'(product_i) - 24'(point_y);
+        chosen_miss <= 28'(product_i) - 28'(point_y);
       end
       3'd3: begin
         chosen_c    <= corner_c;
         chosen_s    <= corner_s - 12'sd1;
-        chosen_miss <= 24'(product_i) - 24'(point_x);
+        chosen_miss <= 28'(product_i) - 28'(point_x);
       end
       3'd4: begin
         chosen_c    <= corner_c;
         chosen_s    <= corner_s + 12'sd1;
-        chosen_miss <= 24'(product_i) + 24'(point_x);
+        chosen_miss <= 28'(product_i) + 28'(point_x);
       end
       default: begin
         chosen_c    <= corner_c;
         chosen_s    <= corner_s;
-        chosen_miss <= 24'(product_i);
+        chosen_miss <= 28'(product_i);
       end
     endcase
   end
@@ -774,14 +829,17 @@ module cht_phase (
   logic [13:0]        candidate_excess  [8];
   logic [19:0]        candidate_applied [8];
   logic [2:0]         candidate_index;
-  logic signed [31:0] miss_scaled;
-  logic [19:0]        miss_angle;
+  logic signed [35:0] miss_scaled;
+  logic [23:0]        miss_angle;
+  logic [23:0]        applied_fine;
   logic               candidate_clk;
 
-  // 163 / 2^18 turns the miss into 2^-20 turns
-  assign miss_scaled     = (32'(chosen_miss) <<< 7) + (32'(chosen_miss) <<< 5) + (32'(chosen_miss) <<< 1)
-                         + 32'(chosen_miss) + 32'sd131072;
-  assign miss_angle      = 20'(miss_scaled >>> 18);
+  // 163 / 2^18 turns the miss into 2^-24 turns, and the applied angle is rounded
+  // once to 20 bits
+  assign miss_scaled     = (36'(chosen_miss) <<< 7) + (36'(chosen_miss) <<< 5) + (36'(chosen_miss) <<< 1)
+                         + 36'(chosen_miss) + 36'sd131072;
+  assign miss_angle      = 24'(miss_scaled >>> 18);
+  assign applied_fine    = {point_angle, 4'd0} - point_residual + miss_angle + 24'd8;
   assign candidate_index = 3'(slot - 4'd6);
 
   cht_clock_gate u_candidate_gate (
@@ -801,7 +859,7 @@ module cht_phase (
         end else begin
           candidate[index]         <= {chosen_s, chosen_c};
           candidate_excess[index]  <= chosen_excess;
-          candidate_applied[index] <= point_angle - point_residual + miss_angle;
+          candidate_applied[index] <= applied_fine[23:4];
         end
       end
     end
diff --git a/rtl/cht_regs.sv b/rtl/cht_regs.sv
index 569ee33..06f151e 100644
--- a/rtl/cht_regs.sv
+++ b/rtl/cht_regs.sv
@@ -28,7 +28,9 @@ module cht_regs (
   input  logic [15:0] snapshot_blocks,
   input  logic [15:0] snapshot_lambda,
   input  logic [5:0]  snapshot_tau,
-  output logic        snapshot_echo
+  output logic        snapshot_echo,
+
+  input  logic        refuse_toggle
 );
 
   localparam logic [7:0]  ADDR_ID         = 8'h00;
@@ -38,6 +40,7 @@ module cht_regs (
   localparam logic [7:0]  ADDR_COMMIT     = 8'h04;
   localparam logic [7:0]  ADDR_STATUS     = 8'h05;
   localparam logic [7:0]  ADDR_ACTIVE     = 8'h06;
+  localparam logic [7:0]  ADDR_REFUSED    = 8'h07;
 
   localparam logic [31:0] ID_VALUE           = 32'h43485401;
   localparam logic [15:0] DEFAULT_LAMBDA     = 16'hFAE1;
@@ -80,6 +83,15 @@ module cht_regs (
     .q     (toggle_seen)
   );
 
+  logic refuse_synced;
+
+  cht_sync u_refuse_sync (
+    .clk   (cfg_clk),
+    .rst_n (~cfg_rst),
+    .d     (refuse_toggle),
+    .q     (refuse_synced)
+  );
+
   // ==========================================================================
   // Request port
   // ==========================================================================
@@ -96,11 +108,15 @@ module cht_regs (
   logic [15:0] status_blocks;
   logic [15:0] active_lambda;
   logic [5:0]  active_tau;
+  logic        refused_flag;
+  logic [7:0]  refused_count;
+  logic        write_refused;
 
   // One acknowledge per request
   assign accept       = reg_req & ~served;
   assign write        = accept & reg_we;
   assign write_commit = write & (reg_addr == ADDR_COMMIT);
+  assign write_refused = write & (reg_addr == ADDR_REFUSED);
 
   always_ff @(posedge cfg_clk) begin
     if (cfg_rst) begin
@@ -121,6 +137,7 @@ module cht_regs (
       ADDR_COMMIT:     read_value = {31'd0, pending};
       ADDR_STATUS:     read_value = {status_blocks, 14'd0, pending, ready};
       ADDR_ACTIVE:     read_value = {10'd0, active_tau, active_lambda};
+      ADDR_REFUSED:    read_value = {16'd0, refused_count, 7'd0, refused_flag};
       default:         read_value = 32'd0;
     endcase
   end
@@ -249,4 +266,51 @@ module cht_regs (
     end
   end
 
+  // ==========================================================================
+  // Refused decision blocks
+  // ==========================================================================
+  // The core flips refuse_toggle for each refused block. One register after the
+  // synchronizer makes the toggle cross one cycle later than the reset notice,
+  // which a core reset raises in the same core cycle as it clears the toggle, so
+  // the reset's change is never counted. For four cycles after a configuration
+  // reset the register side follows the toggle without counting.
+  logic       refuse_level;
+  logic       refuse_seen;
+  logic [2:0] refuse_settle;
+  logic       refuse_event;
+
+  always_ff @(posedge cfg_clk) begin
+    if (cfg_rst) begin
+      refuse_level  <= 1'b0;
+      refuse_seen   <= 1'b0;
+      refuse_settle <= 3'd0;
+    end else begin
+      refuse_level <= refuse_synced;
+      refuse_seen  <= refuse_level;
+      if (refuse_settle != 3'd4) begin
+        refuse_settle <= refuse_settle + 3'd1;
+      end
+    end
+  end
+
+  assign refuse_event = (refuse_level ^ refuse_seen) & ~notice_seen & (refuse_settle == 3'd4);
+
+  // A clearing write in the cycle of an event clears first, and the event counts
+  always_ff @(posedge cfg_clk) begin
+    if (cfg_rst) begin
+      refused_flag  <= 1'b0;
+      refused_count <= 8'd0;
+    end else if (refuse_event) begin
+      refused_flag  <= 1'b1;
+      if (write_refused) begin
+        refused_count <= 8'd1;
+      end else if (refused_count != 8'd255) begin
+        refused_count <= refused_count + 8'd1;
+      end
+    end else if (write_refused) begin
+      refused_flag  <= 1'b0;
+      refused_count <= 8'd0;
+    end
+  end
+
 endmodule
