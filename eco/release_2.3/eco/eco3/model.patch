diff -ruN a/model/cht_model.py b/model/cht_model.py
--- a/model/cht_model.py
+++ b/model/cht_model.py
@@ -19,6 +19,11 @@
     ready_offset: int = 129    # reset line to the first line the core takes
 
 
+# Hold count loaded at a flip of the refusal toggle, so flips are at least 32 enabled
+# cycles apart (cht Channel Tracker Interface, section 6.3)
+HANDOVER_HOLD = 31
+
+
 # ----------------------------------------------------------------------------
 # Port words
 # ----------------------------------------------------------------------------
@@ -95,6 +100,12 @@
 
 
 @dataclass
+class Flip:
+    line: int
+    refused: list
+
+
+@dataclass
 class Config:
     lam: int = arith.LAMBDA_DEFAULT
     lam_inv: int = arith.LAMBDA_INV_DEFAULT
@@ -115,6 +126,44 @@
 
 
 # ----------------------------------------------------------------------------
+# Hand-over of refused decision blocks
+# ----------------------------------------------------------------------------
+
+class Handover:
+    """Request bit, hold count and toggle of the core, stepped once per enabled cycle
+    (cht Channel Tracker Interface, section 6.3). A refused block sets the request, and
+    a request standing at the start of a cycle with the hold count at 0 flips the toggle
+    at the end of that cycle, taking the refused blocks of the cycles before it."""
+
+    def __init__(self):
+        self.flips = []
+        self.dropped = []
+        self.waiting = []
+        self.reset()
+
+    def reset(self):
+        # A request pending at a core reset is dropped with the blocks that it holds
+        self.dropped += self.waiting
+        self.waiting = []
+        self.request = False
+        self.hold = 0
+        self.toggle = 0
+
+    def step(self, line, refused):
+        if self.request and self.hold == 0:
+            self.toggle ^= 1
+            self.flips.append(Flip(line, self.waiting))
+            self.waiting = []
+            self.hold = HANDOVER_HOLD
+            self.request = refused
+        else:
+            self.request = self.request or refused
+            self.hold = max(self.hold - 1, 0)
+        if refused:
+            self.waiting.append(line)
+
+
+# ----------------------------------------------------------------------------
 # Block model
 # ----------------------------------------------------------------------------
 
@@ -134,6 +183,7 @@
         self.refused_blocks = []
         self.decision_blocks = 0
         self.hold_request = None
+        self.handover = Handover()
         self.line = 0
         self.previous_guard_valid = 0
         self.core_reset()
@@ -150,6 +200,7 @@
                              if beat.line + self.timing.phasor_latency < self.line]
 
         self.ready_line = self.line + self.timing.ready_offset
+        self.handover.reset()
         self.active = Config()
         self.hold_request = None
         self.h = [[[(0, 0), (0, 0)], [(0, 0), (0, 0)]] for _ in range(128)]
@@ -211,6 +262,7 @@
         if not self.ready():
             if self.hold_request is not None:
                 self.copy_configuration()
+            self.handover.step(self.line, False)
             self.previous_guard_valid = line.guard_valid
             self.line += 1
             return
@@ -227,10 +279,12 @@
 
         # Decisions read the bank flags and offsets as they were before this cycle's bin beat,
         # and a window ending in this cycle sees a bin block started in it
+        refused_before = len(self.refused_blocks)
         self.decision_beat(line)
         self.bin_beat(line)
         self.guard_beat(line, tau)
         self.phase_snapshot()
+        self.handover.step(self.line, len(self.refused_blocks) > refused_before)
 
         self.previous_guard_valid = line.guard_valid
         self.line += 1
