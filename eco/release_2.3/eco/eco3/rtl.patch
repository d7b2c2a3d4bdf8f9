diff -ru a/rtl/cht_ingress.sv b/rtl/cht_ingress.sv
--- a/rtl/cht_ingress.sv
+++ b/rtl/cht_ingress.sv
@@ -226,12 +226,37 @@
     end
   end
 
-  // Each refused block flips the toggle that the register side counts
+  // Refusal hand-over: a refused block sets a request, and the toggle that the
+  // register side counts flips for the request at most once in 32
+  // (2^HOLD_BITS) enabled cycles, so that the register side sees each flip
+  // apart. A flip takes the request set by every refused block before its own
+  // cycle; a refused block in the cycle of a flip sets the request again. The
+  // hold count loads 31 at a flip and counts down to 0, where the next flip
+  // may come.
+  localparam int HOLD_BITS = 5;
+  localparam logic [HOLD_BITS-1:0] HOLD_LAST = HOLD_BITS'((1 << HOLD_BITS) - 1);
+
+  logic                 refuse_request;
+  logic [HOLD_BITS-1:0] refuse_hold;
+  logic                 refuse_busy;
+  logic                 refuse_flip;
+
+  assign refuse_busy = (refuse_hold != '0);
+  assign refuse_flip = en & refuse_request & ~refuse_busy;
+
   always_ff @(posedge clk) begin
     if (core_rst) begin
-      refuse_toggle <= 1'b0;
-    end else if (dec_refused) begin
-      refuse_toggle <= ~refuse_toggle;
+      refuse_toggle  <= 1'b0;
+      refuse_request <= 1'b0;
+      refuse_hold    <= '0;
+    end else if (en) begin
+      refuse_request <= dec_refused | (refuse_request & refuse_busy);
+      if (refuse_flip) begin
+        refuse_toggle <= ~refuse_toggle;
+        refuse_hold   <= HOLD_LAST;
+      end else if (refuse_busy) begin
+        refuse_hold   <= refuse_hold - 1'b1;
+      end
     end
   end
 
diff -ru a/rtl/cht_regs.sv b/rtl/cht_regs.sv
--- a/rtl/cht_regs.sv
+++ b/rtl/cht_regs.sv
@@ -42,7 +42,8 @@
   localparam logic [7:0]  ADDR_ACTIVE     = 8'h06;
   localparam logic [7:0]  ADDR_REFUSED    = 8'h07;
 
-  localparam logic [31:0] ID_VALUE           = 32'h43485401;
+  // The low byte is the revision of the register map (interface, section 6.2)
+  localparam logic [31:0] ID_VALUE           = 32'h43485403;
   localparam logic [15:0] DEFAULT_LAMBDA     = 16'hFAE1;
   localparam logic [16:0] DEFAULT_LAMBDA_INV = 17'h10539;
   localparam logic [5:0]  DEFAULT_TAU        = 6'd0;
