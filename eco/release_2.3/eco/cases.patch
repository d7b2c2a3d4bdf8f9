diff --git a/tests/gen/make_cases.py b/tests/gen/make_cases.py
index 6b5c090..d161ed6 100755
--- a/tests/gen/make_cases.py
+++ b/tests/gen/make_cases.py
@@ -7,12 +7,15 @@
 python3 tests/gen/make_cases.py                 regenerate every run
 python3 tests/gen/make_cases.py --only RUN ...  regenerate the named runs alone
 python3 tests/gen/make_cases.py --check         regenerate into a temporary folder and compare
+python3 tests/gen/make_cases.py --jobs N        runs made side by side (default 4)
 """
 
 import argparse
+import bisect
 import cmath
 import filecmp
 import math
+import multiprocessing
 import os
 import random
 import sys
@@ -38,11 +41,16 @@ EVENT_CORE_RESET = 1
 EVENT_CORE_RESET_IN_STALL = 2
 EVENT_STALL = 3
 
+# Stimulus bit of a decision pair 0 beat that the model refuses
+REFUSED_BIT = 214
+VECTOR_FORMAT = 0x00020100
+
 OP_READ = 0
 OP_WRITE = 1
 OP_CFG_RESET = 2
 OP_READ_ACROSS_RESET = 3
 OP_WRITE_ACROSS_RESET = 4
+OP_WRITE_TIMED = 5
 
 ADDR_ID = 0x00
 ADDR_LAMBDA = 0x01
@@ -51,6 +59,7 @@ ADDR_TAU = 0x03
 ADDR_COMMIT = 0x04
 ADDR_STATUS = 0x05
 ADDR_ACTIVE = 0x06
+ADDR_REFUSED = 0x07
 ID_VALUE = 0x43485401
 
 # Range of uncertain timing that the expected outputs must not depend on
@@ -66,6 +75,12 @@ CFG_RESET_HOLD = 4
 DRAIN_LINES = 96
 ALIGNED_BLOCKS = 10
 
+# Lines of the REFUSED crossing: a refusal this far ahead of a register access has been
+# counted (five cfg_clk cycles and one more), and a cfg_clk cycle takes at most CFG_RATIO lines
+REFUSED_SETTLED = 50
+REFUSED_ACCESS_CYCLES = 5
+REFUSED_RESET_CYCLES = 10
+
 
 # ----------------------------------------------------------------------------
 # Channel simulation
@@ -150,8 +165,10 @@ def quantize_symbols(symbols):
 # ----------------------------------------------------------------------------
 
 class Scenario:
-    def __init__(self, name, seed):
+    def __init__(self, name, seed, tracked_bins=TRACKED_BINS):
         self.name = name
+        self.tracked_bins = tracked_bins
+        self.slot = 256 // tracked_bins
         self.rng = random.Random(seed)
         self.lines = []
         self.events = {}
@@ -188,9 +205,9 @@ class Scenario:
             line.bin_index = (parity << 8) | pair
             line.bin_data = word
 
-    def decision_block(self, start, parity, decisions):
-        self.ensure(start + 256)
-        for pair in range(256):
+    def decision_block(self, start, parity, decisions, pairs=256):
+        self.ensure(start + pairs)
+        for pair in range(pairs):
             line = self.lines[start + pair]
             assert not line.dec_valid, "decision beats overlap at %d" % (start + pair)
             word = 0
@@ -230,7 +247,7 @@ class Scenario:
     # register side
 
     def register_op(self, op, addr=0, data=0, expect=0, mask=0, alternative=None, trigger=0, line=0, delay=0,
-                    reset_hold=0):
+                    reset_hold=0, refused=False):
         # Operations run in order; a late estimate of each start shows whether a line trigger is exact.
         begin = self.register_free + CFG_RATIO * delay
         if trigger == 0:
@@ -238,9 +255,25 @@ class Scenario:
         self.register_start = begin
         hold = data if op == OP_CFG_RESET else reset_hold
         self.register_free = begin + OPERATION_LINES + CFG_RATIO * hold
+
+        # Lines between which the port samples the request, for the REFUSED expectations: from
+        # the trigger line on, and at most the cfg_clk cycles of the operations before it later
+        cycles = (hold + REFUSED_RESET_CYCLES) if op in (OP_CFG_RESET, OP_READ_ACROSS_RESET, OP_WRITE_ACROSS_RESET) \
+            else REFUSED_ACCESS_CYCLES
+        if trigger == 0 or op == OP_WRITE_TIMED:
+            window = (line, line + CFG_RATIO * (delay + 2))
+        elif self.regs:
+            low, high = self.regs[-1]["window"]
+            window = (low, high + CFG_RATIO * (self.regs[-1]["cycles"] + delay + 2))
+        else:
+            window = (0, CFG_RATIO * (delay + 2))
+        if refused or addr == ADDR_REFUSED:
+            assert trigger != 0 or op == OP_WRITE_TIMED or begin == line + CFG_RATIO * delay, \
+                "%s: register operation at line %d starts late" % (self.name, line)
         self.regs.append(dict(op=op, addr=addr, data=data, expect=expect, mask=mask,
                               alternative=expect if alternative is None else alternative,
-                              trigger=trigger, line=line, delay=delay, reset_hold=reset_hold))
+                              trigger=trigger, line=line, delay=delay, reset_hold=reset_hold,
+                              window=window, cycles=cycles))
 
     def write(self, addr, value, line=0, trigger=0, delay=0):
         self.register_op(OP_WRITE, addr, value, trigger=trigger, line=line, delay=delay)
@@ -258,6 +291,21 @@ class Scenario:
         self.register_op(OP_READ, addr, expect=expect, mask=mask, alternative=alternative,
                          trigger=trigger, line=line, delay=delay)
 
+    def read_refused(self, line=0, trigger=0, delay=0):
+        """A read of REFUSED, whose expected value write_run fills in from the model's refusals."""
+        self.register_op(OP_READ, ADDR_REFUSED, mask=0xFFFFFFFF, trigger=trigger, line=line, delay=delay)
+
+    def clear_refused(self, data=0, line=0, trigger=0, delay=0):
+        self.register_op(OP_WRITE, ADDR_REFUSED, data, trigger=trigger, line=line, delay=delay)
+
+    def clear_refused_at(self, refused_line, edges, data=0):
+        """A write to REFUSED that the port first samples at the given cfg_clk edge after the toggle
+        of the refusal on refused_line; the bench times it, so it only has to start in time."""
+        assert self.register_free + CFG_RATIO < refused_line, "%s: timed write after line %d starts late" % (
+            self.name, refused_line)
+        self.register_op(OP_WRITE_TIMED, ADDR_REFUSED, data, trigger=1, line=refused_line, delay=edges)
+        self.register_free = refused_line + OPERATION_LINES + CFG_RATIO * edges
+
     def across_cfg_reset(self, addr, value=0, expect=None, line=0, trigger=0, delay=0):
         """Request raised in the cycle that cfg_rst_n falls and held until its acknowledge after release."""
         if expect is None:
@@ -288,8 +336,8 @@ class Scenario:
             self.model_event(line, "commit", self.hold, jitter=True)
         return self.hold
 
-    def cfg_reset(self, line=0, trigger=0, delay=0, cancel=True):
-        self.register_op(OP_CFG_RESET, data=CFG_RESET_HOLD, trigger=trigger, line=line, delay=delay)
+    def cfg_reset(self, line=0, trigger=0, delay=0, cancel=True, hold=CFG_RESET_HOLD, refused=False):
+        self.register_op(OP_CFG_RESET, data=hold, trigger=trigger, line=line, delay=delay, refused=refused)
         if cancel:
             assert self.register_start == line + CFG_RATIO * delay, "%s: cfg reset at %d starts late" % (self.name, line)
         self.registers = Config()
@@ -319,9 +367,12 @@ class Modem:
         self.decision_starts = []
         self.bin_starts = []
         self.guard_starts = []
+        self.decision_bins = {}
 
     def block(self, start, delay, symbols=None, guard=True, decisions=None, values=None,
-              guard_offset=GUARD_OFFSET):
+              guard_offset=GUARD_OFFSET, early=False, pairs=256):
+        """early: the decision block may come too soon after the last one, to be refused;
+        pairs: decision beats sent, fewer when a refused block cuts this one short."""
         scenario = self.scenario
         if symbols is None:
             symbols = random_symbols(scenario.rng, self.constellation)
@@ -335,13 +386,14 @@ class Modem:
         if delay is not None:
             assert 8 <= delay <= 480
             dec_start = start + delay
-            if self.last_decision_start is not None:
-                assert dec_start >= self.last_decision_start + 255 + SLOT, "decision blocks too close"
+            if self.last_decision_start is not None and not early:
+                assert dec_start >= self.last_decision_start + 255 + scenario.slot, "decision blocks too close"
             if decisions is None:
                 decisions = quantize_symbols(symbols)
-            scenario.decision_block(dec_start, self.parity, decisions)
+            scenario.decision_block(dec_start, self.parity, decisions, pairs)
             self.last_decision_start = dec_start
             self.decision_starts.append(dec_start)
+            self.decision_bins[dec_start] = start
         self.parity ^= 1
 
     def run(self, start, delays):
@@ -362,7 +414,7 @@ def default_channel(rng, drift=3.0, noise=0.004, taps=None):
 # ----------------------------------------------------------------------------
 
 def run_model(scenario, timing, jitter=0, trace=False, model_class=Cht):
-    model = model_class(TRACKED_BINS, timing, [] if trace else None)
+    model = model_class(scenario.tracked_bins, timing, [] if trace else None)
     scheduled = {}
     for line, entries in scenario.model_events.items():
         for kind, payload, jittered in entries:
@@ -385,7 +437,8 @@ def run_model(scenario, timing, jitter=0, trace=False, model_class=Cht):
 
 def outputs(model):
     return ([(beat.line, beat.index, beat.data()) for beat in model.mat_beats],
-            [(beat.line, beat.data()) for beat in model.phasor_beats])
+            [(beat.line, beat.data()) for beat in model.phasor_beats],
+            list(model.refused_blocks))
 
 
 def check_schedule(scenario):
@@ -1141,7 +1194,7 @@ class ExactGuardChannel(Channel):
     """Channel of one path at delay 0 whose guard chips sum each stream's rounded
     contribution, so that lag 0 of a correlator holds 64 times it exactly (the pair's
     cross-correlation is zero there), with chips moved by one step of the chip format
-    from given times on."""
+    in the bursts of given spans of time."""
 
     def __init__(self, rng, taps, drift_degrees):
         super().__init__(rng, taps, drift_degrees, 0.0)
@@ -1157,8 +1210,8 @@ class ExactGuardChannel(Channel):
             for n in range(64):
                 chip = [sum(part[k] * arith.GOLAY[s][n] for s, part in enumerate(parts)) for k in range(2)]
                 chips[c].append(tuple(chip))
-        for start, c, n, (di, dq) in self.nudges:
-            if time >= start:
+        for start, end, c, n, (di, dq) in self.nudges:
+            if start <= time < end:
                 chips[c][n] = (chips[c][n][0] + di, chips[c][n][1] + dq)
         return chips
 
@@ -1173,7 +1226,6 @@ def guard_step(previous, chips, stream):
     return arith.to_signed(step, arith.ANGLE_BITS), arith.peak_lag(new)
 
 
-STILL_STEP = 13
 ZERO_BLOCKS = 8
 NUDGED_BLOCK = 2
 
@@ -1182,32 +1234,41 @@ def run_zero_step():
     scenario = Scenario("zero_step", 1717)
     rng = scenario.rng
 
-    # Stream 1 holds still on both chains with no noise, so every window measures the
-    # vectoring CORDIC's step of a still phase, 13 2^-20 turns. Its phasor rounds to
-    # 1.0, which applies nothing, so the step stays pending. Stream 0 drifts. In the
-    # burst sent during block 2 one chip of each chain moves by one step of the chip
-    # format, chosen so that stream 1 measures -13 there and 13 again afterwards. That
-    # cancels the 13 left pending by decision block 2, and both conversions of stream 1
-    # have an angle of exactly zero, beside stream 0 conversions that are not zero.
+    # Stream 1 holds still on both chains with no noise. The vectoring CORDIC with its fine
+    # stage and final rounding measures a still phase as exactly 0, so with nothing pending
+    # every conversion of stream 1 has an angle of exactly zero, beside those of stream 0,
+    # which drifts. In the burst sent during block 2 alone one chip of each chain moves by
+    # one step of the chip format, chosen so that stream 1 measures a small step s there,
+    # whose phasor rounds to 1.0 and applies nothing, so s stays pending; the burst after it
+    # measures -s as the chip returns, which cancels it, and both conversions of stream 1
+    # have an angle of exactly zero again.
     channel = ExactGuardChannel(rng, [(0, random_matrix(rng, 0.3))], [[3.0, 0.0], [-4.0, 0.0]])
     modem = Modem(scenario, channel, QPSK)
     start = 300
     previous = channel.guard(start + BLOCK * (NUDGED_BLOCK - 1) + 272)
     at = start + BLOCK * NUDGED_BLOCK + 272
     plain = channel.guard(at)
+    after = channel.guard(at + BLOCK)
+    scenario.nudged_steps = []
     for c in range(2):
-        assert guard_step(previous[c], plain[c], 1)[0] == STILL_STEP
+        assert guard_step(previous[c], plain[c], 1)[0] == 0, "zero_step: a still phase is not measured as 0"
         found = None
         for n in range(64):
             for nudge in ((0, 1), (0, -1), (1, 0), (-1, 0)):
                 chips = list(plain[c])
                 chips[n] = (chips[n][0] + nudge[0], chips[n][1] + nudge[1])
-                if guard_step(previous[c], chips, 1) == (-STILL_STEP, 0) and guard_step(previous[c], chips, 0)[1] == 0:
-                    found = (at, c, n, nudge)
+                step, lag = guard_step(previous[c], chips, 1)
+                back, back_lag = guard_step(chips, after[c], 1)
+                phasor, _, applied = arith.convert(step & arith.ANGLE_MASK, 0)
+                if (step != 0 and back == -step and lag == back_lag == 0 and phasor == arith.PHASOR_ONE
+                        and applied == 0 and guard_step(previous[c], chips, 0)[1] == 0
+                        and guard_step(chips, after[c], 0)[1] == 0):
+                    found = (at, at + BLOCK, c, n, nudge)
+                    scenario.nudged_steps.append(step)
                     break
             if found:
                 break
-        assert found, "zero_step: no chip of chain %d gives a step of -%d" % (c, STILL_STEP)
+        assert found, "zero_step: no chip of chain %d gives a small step that its return cancels" % c
         channel.nudges.append(found)
     modem.run(start, [100] * ZERO_BLOCKS)
     scenario.finish()
@@ -1215,7 +1276,12 @@ def run_zero_step():
     def report():
         zeros = zero_conversions(scenario)
         assert zeros, "zero_step: no conversion of angle zero beside one that is not"
-        return ["window ending at line %d: %s" % (line, text) for line, text in zeros]
+        pending = pending_conversions(scenario, [step & arith.ANGLE_MASK for step in scenario.nudged_steps])
+        assert pending, "zero_step: no conversion of the pending nudged step"
+        lines = ["stream 1 steps of the nudged burst, left pending by a phasor of 1.0: chain 0 %d, chain 1 %d"
+                 % tuple(scenario.nudged_steps)]
+        lines += ["window ending at line %d converts the pending step: %s" % entry for entry in pending]
+        return lines + ["window ending at line %d: %s" % (line, text) for line, text in zeros]
 
     scenario.report = report
     return scenario
@@ -1262,7 +1328,391 @@ def zero_conversions(scenario):
     return found
 
 
-EXTRA_RUNS = [run_commit_edge, run_block_gaps, run_reset_sweep, run_keep_margin, run_zero_step]
+def pending_conversions(scenario, steps):
+    """Windows whose stream 1 conversions have the given angles, as text."""
+    model = run_model(scenario, Timing(), model_class=AngleTrace)
+    found = []
+    for line, angles in model.snapshots:
+        hits = ["%s of cs %d" % (name, cs) for cs, pair in sorted(angles.items()) if cs in (1, 3)
+                for name, angle in zip("AB", pair) if angle == steps[cs // 2]]
+        if hits:
+            found.append((line, ", ".join(hits)))
+    return found
+
+
+# ----------------------------------------------------------------------------
+# Refused decision blocks
+# ----------------------------------------------------------------------------
+# A decision pair 0 beat less than L enabled cycles after pair 255 of the last
+# enabled decision block, or while one is in progress, is refused and counted in
+# REFUSED (interface, sections 5.2 and 6.3). The gap of block b + 1 after block b
+# is its delay less block b's, plus BLOCK - 255.
+
+GAP_DELAY = 200
+
+
+def gap_delay(previous, gap):
+    return previous + gap - (BLOCK - 255)
+
+
+def refusal_blocks(scenario, modem, plan, start=300):
+    """Sends blocks from a plan of (delay, early, pairs) and returns the decision start of each."""
+    starts = []
+    for number, (delay, early, pairs) in enumerate(plan):
+        modem.block(start + BLOCK * number, delay, early=early, pairs=pairs)
+        starts.append(start + BLOCK * number + delay if delay is not None else None)
+    return starts
+
+
+def run_gap(name, seed, gap, cut=False):
+    """Gaps of the given size after enabled blocks of offsets 2, 7 and 6, the last two with a
+    tracked pair 255 whose update is in flight at the refused pair 0. A refusing run also
+    starts a block 2 cycles after pair 255 of a refused block, which does not count, and a
+    commit waits through a refused pair 0 for rule c; cut adds a pair 0 in the middle of an
+    enabled block of offset 6, which ends it after its tracked pair 127."""
+    scenario = Scenario(name, seed)
+    scenario.flags = 1
+    slot = scenario.slot
+    refusing = gap < slot
+    channel = default_channel(scenario.rng, drift=4.0)
+    modem = Modem(scenario, channel, QAM16)
+    blocks = 26 if cut else 20
+    plan = [[GAP_DELAY, False, 256] for _ in range(blocks)]
+    gapped = (3, 8, 15)
+    for number in gapped:
+        plan[number][:2] = [gap_delay(GAP_DELAY, gap), True]
+    # The block after the refused block 8 starts 2 cycles after that block's pair 255
+    follow = 2 if refusing else slot
+    plan[9][:2] = [gap_delay(plan[8][0], follow), True]
+    if cut:
+        plan[22][2] = 128
+        plan[23][:2] = [GAP_DELAY + 128 - BLOCK, True]
+    starts = refusal_blocks(scenario, modem, [tuple(entry) for entry in plan])
+    scenario.expected_refusals = [starts[number] for number in gapped if refusing] + ([starts[23]] if cut else [])
+
+    # LAMBDA 0.95, committed during block 2; the refused pair 0 of block 3 is no start under
+    # rule b and a window is in progress until 557 cycles after bin block 2, so ACTIVE keeps
+    # the old value 72 cycles after that pair 0, where an enabled block 3 has copied it
+    scenario.commit(starts[2] + 100, lam=0.95)
+    scenario.read(ADDR_ACTIVE, lambda_registers(0.95 if not refusing else 0.98)[0], mask=0xFFFF,
+                  line=starts[3] + 72)
+
+    # REFUSED after each refusal has crossed, and once while one is in flight
+    scenario.read_refused(line=starts[3] + 120)
+    scenario.read(ADDR_ACTIVE, lambda_registers(0.95)[0], mask=0xFFFF, line=starts[4] + 40)
+    scenario.read_refused(line=starts[8] + 120)
+    scenario.read_refused(line=starts[15] + 2)
+    scenario.read_refused(line=starts[15] + 120)
+    if cut:
+        scenario.clear_refused(0xFFFFFFFF, line=starts[20])
+        scenario.read_refused(line=starts[20] + 60)
+        scenario.read_refused(line=starts[23] + 120)
+    scenario.finish()
+
+    def report():
+        model = run_model(scenario, Timing())
+        copies = [line for line, _ in model.commit_copies]
+        return ["refused pair 0 lines %s, commit copied at line %s (decision block 3 starts at %d)"
+                % (model.refused_blocks, copies, starts[3])]
+
+    scenario.report = report
+    return scenario
+
+
+def run_gap_short():
+    return run_gap("gap_short", 2121, SLOT - 1)
+
+
+def run_gap_one():
+    return run_gap("gap_one", 2222, 1, cut=True)
+
+
+def run_gap_control():
+    return run_gap("gap_control", 2323, SLOT)
+
+
+def run_refused_core_reset():
+    """Core resets in refused blocks, with the toggle at 1 and at 0; REFUSED keeps its count,
+    and the register access in the first cycle after each reset reads it."""
+    scenario = Scenario("refused_core_reset", 2424)
+    channel = default_channel(scenario.rng)
+    modem = Modem(scenario, channel, QPSK)
+    blocks = 18
+    refused = (3, 8, 11, 16)
+    plan = [[GAP_DELAY, False, 256] for _ in range(blocks)]
+    for number in refused:
+        plan[number][:2] = [gap_delay(GAP_DELAY, 1), True]
+    starts = refusal_blocks(scenario, modem, [tuple(entry) for entry in plan])
+    scenario.expected_refusals = [starts[number] for number in refused]
+
+    # The toggle is 1 at the first reset (one refusal since power-up) and 0 at the second
+    # (two since the first reset). The first enabled block after each reset is the fourth,
+    # since the first three find their bank flag clear.
+    for number in (3, 8, 11, 16):
+        if number in (3, 11):
+            reset = starts[number] + 100
+            scenario.core_reset(reset)
+            scenario.read_refused(line=reset)
+            scenario.read(ADDR_STATUS, 0, mask=0x1, trigger=1)
+        else:
+            scenario.read_refused(line=starts[number] + 120)
+    scenario.finish()
+    return scenario
+
+
+def run_refused_cfg_reset():
+    """A cfg reset in a refused block with the toggle left at 1, one that starts as a refusal
+    reaches the register side, and one during which a refusal comes; each is followed by a
+    read of REFUSED in the first cycle after it."""
+    scenario = Scenario("refused_cfg_reset", 2525)
+    channel = default_channel(scenario.rng)
+    modem = Modem(scenario, channel, QPSK)
+    blocks = 17
+    # the first two decision blocks find their bank flags clear, so block 2 is the first enabled
+    refused = (3, 5, 7, 9, 11, 13, 15)
+    plan = [[GAP_DELAY, False, 256] for _ in range(blocks)]
+    for number in refused:
+        plan[number][:2] = [gap_delay(GAP_DELAY, 1), True]
+    starts = refusal_blocks(scenario, modem, [tuple(entry) for entry in plan])
+    scenario.expected_refusals = [starts[number] for number in refused]
+
+    for number in (3, 5):
+        scenario.read_refused(line=starts[number] + 120)
+    # three refusals leave the toggle at 1; the reset comes in the third refused block
+    scenario.read_refused(line=starts[7] + 60)
+    scenario.cfg_reset(line=starts[7] + 120, refused=True)
+    scenario.read_refused(trigger=1)
+    scenario.read(ADDR_LAMBDA, arith.LAMBDA_DEFAULT, trigger=1)
+    scenario.read_refused(line=starts[9] + 120)
+    # reset raised as the refusal of block 11 crosses
+    scenario.cfg_reset(line=starts[11], refused=True)
+    scenario.read_refused(trigger=1)
+    # a long reset during which the refusal of block 13 comes
+    scenario.cfg_reset(line=starts[13] - 48, hold=12, refused=True)
+    scenario.read_refused(trigger=1)
+    scenario.read_refused(line=starts[15] + 120)
+    scenario.finish()
+    return scenario
+
+
+def run_refused_clear():
+    """Writes to REFUSED timed at 3 to 6 cfg_clk edges after the toggle of a refusal, so that
+    the clear meets the count (the write accepted in the cycle of a count clears first), and
+    writes with other data, each followed by reads of REFUSED; under random stalls."""
+    scenario = Scenario("refused_clear", 2626)
+    scenario.flags = 1
+    channel = default_channel(scenario.rng)
+    modem = Modem(scenario, channel, QAM16)
+    blocks = 20
+    refused = (3, 5, 7, 9, 11, 13, 15, 17)
+    plan = [[GAP_DELAY, False, 256] for _ in range(blocks)]
+    for number in refused:
+        plan[number][:2] = [gap_delay(GAP_DELAY, 1 if number % 4 == 1 else SLOT - 1), True]
+    starts = refusal_blocks(scenario, modem, [tuple(entry) for entry in plan])
+    scenario.expected_refusals = [starts[number] for number in refused]
+
+    for number, edges in zip((3, 5, 7, 9), (3, 4, 6, 5)):
+        scenario.clear_refused_at(starts[number], edges)
+        scenario.read_refused(line=starts[number] + 100)
+    scenario.clear_refused(0x100, line=starts[9] + 150)
+    scenario.read_refused(line=starts[9] + 220)
+    scenario.read_refused(line=starts[11] + 2)
+    scenario.read_refused(line=starts[11] + 100)
+    scenario.clear_refused(0, line=starts[13] + 60)
+    scenario.read_refused(line=starts[13] + 120)
+    scenario.read(ADDR_LAMBDA, arith.LAMBDA_DEFAULT, trigger=1)
+    scenario.read_refused(line=starts[15] + 60)
+    scenario.clear_refused(0xFFFFFFFF, line=starts[15] + 120)
+    scenario.read_refused(line=starts[15] + 180)
+    scenario.read_refused(line=starts[17] + 100)
+    scenario.finish()
+    return scenario
+
+
+def run_refusal():
+    """The refusals of the gap runs, the clears and both resets in one run under random
+    stalls: gaps of L - 1 and 1, a block 2 cycles after pair 255 of a refused block, a gap of
+    L, a refused pair 0 that ends an enabled block after its tracked pair 127, writes to
+    REFUSED timed at the fourth and sixth edge after a toggle and one with all bits set, a
+    cfg reset in a refused block with the toggle at 1 and a core reset in one with the toggle
+    at 1, each followed by an access in the first cycle after it."""
+    scenario = Scenario("refusal", 2929)
+    scenario.flags = 1
+    slot = scenario.slot
+    channel = default_channel(scenario.rng, drift=4.0)
+    modem = Modem(scenario, channel, QAM16)
+    blocks = 33
+    plan = [[GAP_DELAY, False, 256] for _ in range(blocks)]
+    gaps = {3: slot - 1, 5: 1, 8: slot, 15: 1, 25: slot - 1, 27: 1, 29: 1}
+    for number, gap in gaps.items():
+        plan[number][:2] = [gap_delay(GAP_DELAY, gap), True]
+    plan[6][:2] = [gap_delay(plan[5][0], 2), True]
+    plan[22][2] = 128
+    plan[23][:2] = [GAP_DELAY + 128 - BLOCK, True]
+    starts = refusal_blocks(scenario, modem, [tuple(entry) for entry in plan])
+    refused = [number for number, gap in sorted(gaps.items()) if gap < slot] + [23]
+    scenario.expected_refusals = sorted(starts[number] for number in refused)
+
+    scenario.read_refused(line=starts[3] + 120)
+    scenario.read_refused(line=starts[5] + 2)
+    scenario.read_refused(line=starts[8] + 120)
+    # the addresses after REFUSED read 0
+    scenario.read(0x08, 0, trigger=1)
+    scenario.read(0xFF, 0, trigger=1)
+    scenario.clear_refused_at(starts[15], 4)
+    scenario.read_refused(line=starts[15] + 100)
+    scenario.clear_refused(0xFFFFFFFF, line=starts[15] + 160)
+    scenario.read_refused(line=starts[15] + 220)
+    scenario.clear_refused_at(starts[23], 6)
+    scenario.read_refused(line=starts[23] + 100)
+    # five refusals leave the toggle at 1 in block 25, and seven in block 29
+    scenario.cfg_reset(line=starts[25] + 120, refused=True)
+    scenario.read_refused(trigger=1)
+    scenario.read_refused(line=starts[27] + 120)
+    reset = starts[29] + 100
+    scenario.core_reset(reset)
+    scenario.read_refused(line=reset)
+    scenario.read(ADDR_STATUS, 0, mask=0x1, trigger=1)
+    scenario.finish()
+    return scenario
+
+
+SATURATION_REFUSALS = 262
+REFUSAL_SPACING = 64
+
+
+def run_refused_saturation():
+    """Enabled decision blocks cut short at their pair 0 by a refused pair 0 in the next
+    cycle, 64 cycles apart, so that REFUSED counts to 255 and stays there. The blocks of the
+    run send no guard bursts after the first, so every phasor is 1.0."""
+    scenario = Scenario("refused_saturation", 2727)
+    rng = scenario.rng
+    channel = default_channel(rng)
+    modem = Modem(scenario, channel, QPSK)
+    start = 300
+    opening = 4
+    modem.run(start, [GAP_DELAY] * opening)
+    segment = start + BLOCK * opening + GAP_DELAY
+    end = segment + SATURATION_REFUSALS * REFUSAL_SPACING
+    number = opening
+    while start + BLOCK * number < end + BLOCK:
+        modem.block(start + BLOCK * number, None, guard=False)
+        number += 1
+
+    # Each decision pair 0 takes the parity of the last bin block that started 8 or more
+    # cycles before it, so every decision comes 8 to 296 cycles after its bins
+    bins = modem.bin_starts
+    scenario.expected_refusals = []
+    symbols = quantize_symbols(random_symbols(rng, QPSK))
+    for count in range(SATURATION_REFUSALS):
+        line = segment + REFUSAL_SPACING * count
+        latest = max(number for number, begin in enumerate(bins) if begin <= line - 8)
+        parity = latest % 2
+        for offset in range(2):
+            scenario.decision_block(line + offset, parity, symbols, pairs=1)
+        scenario.expected_refusals.append(line + 1)
+
+    refusals = scenario.expected_refusals
+    for count in (1, 100, 255, 256):
+        scenario.read_refused(line=refusals[count - 1] + 50)
+    scenario.read_refused(line=refusals[-1] + 100)
+    scenario.clear_refused(line=refusals[-1] + 160)
+    scenario.read_refused(line=refusals[-1] + 220)
+    scenario.finish()
+    return scenario
+
+
+def run_g32():
+    """G = 32: traffic under random stalls with gaps of L - 1 and 1, which are refused, and
+    of L, which is not, each after an enabled block whose last pair is tracked."""
+    scenario = Scenario("g32", 2828, tracked_bins=32)
+    scenario.flags = 1
+    slot = scenario.slot
+    channel = default_channel(scenario.rng, drift=3.0)
+    modem = Modem(scenario, channel, QAM16)
+    blocks = 34
+    plan = [[GAP_DELAY, False, 256] for _ in range(blocks)]
+    # blocks 14 and 30 have offsets 14, whose pair 255 is tracked
+    gaps = {5: 1, 15: slot - 1, 31: slot}
+    for number, gap in gaps.items():
+        plan[number][:2] = [gap_delay(plan[number - 1][0], gap), True]
+    starts = refusal_blocks(scenario, modem, [tuple(entry) for entry in plan])
+    scenario.expected_refusals = sorted(starts[number] for number, gap in gaps.items() if gap < slot)
+    for number in sorted(gaps):
+        scenario.read_refused(line=starts[number] + 120)
+    scenario.finish()
+    return scenario
+
+
+# The lag at the highest lambda whose settling, 12 / (1 - lambda) blocks as section 4.9 of the
+# specification settles the model's bias runs, fits a bench run twice over
+PHASE_ERROR_LAMBDA = 0.98
+PHASE_ERROR_SETTLE = int(12 / (1 - PHASE_ERROR_LAMBDA))
+
+
+def run_phase_error():
+    """Constant phase steps of 0.05 to 5 degrees a block at lambda 0.98, for twice the settling
+    length; the vectors carry the true channel of every matrix beat, so that the bench can
+    measure the phase of H against it over the settled half."""
+    scenario = Scenario("phase_error", 1818)
+    rng = scenario.rng
+    scenario.commit(100, lam=PHASE_ERROR_LAMBDA)
+    drifts = [[0.05, -0.5], [2.0, -5.0]]
+    channel = Channel(rng, [(0, random_matrix(rng, 0.3))], drifts, 0.001)
+    modem = Modem(scenario, channel, QPSK)
+    start = 300
+    end = modem.run(start, [GAP_DELAY] * (2 * PHASE_ERROR_SETTLE))
+
+    # STATUS[31:16] after more than 1024 enabled decision blocks
+    scenario.read(ADDR_STATUS, 0, mask=0xFFFF0000, line=end + GAP_DELAY)
+    status = scenario.regs[-1]
+    scenario.finish()
+    scenario.single_timing = True
+    decision_starts = modem.decision_starts
+
+    def expect_from_model(model):
+        status["expect"] = status["alternative"] = len(model.phasor_beats) << 16
+
+    def true_matrix(beat):
+        block = modem.decision_bins[decision_starts[bisect.bisect_right(decision_starts, beat.line) - 1]]
+        return [[channel.taps[0][1][r][s] * cmath.exp(1j * channel.phase(r, s, block + 128)) for s in range(2)]
+                for r in range(2)]
+
+    def settled_beat(model):
+        first = start + BLOCK * PHASE_ERROR_SETTLE
+        return next(number for number, beat in enumerate(model.mat_beats)
+                    if modem.decision_bins[decision_starts[bisect.bisect_right(decision_starts, beat.line) - 1]] >= first)
+
+    scenario.true_matrix = true_matrix
+    scenario.settled_beat = settled_beat
+    scenario.expect_from_model = expect_from_model
+
+    def report():
+        model = run_model(scenario, Timing())
+        settled = settled_beat(model)
+        sums = [0.0] * 4
+        for beat in model.mat_beats[settled:]:
+            truth = truth_word(true_matrix(beat))
+            for position, (r, s) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
+                true = complex(*arith_pair(truth >> (48 * position), 24))
+                sums[position] += math.degrees(cmath.phase(complex(*beat.h[r][s]) * true.conjugate()))
+        means = [total / (len(model.mat_beats) - settled) for total in sums]
+        return ["phase of H against the true channel over beats %d to %d: %s degrees, FIGURE phase_error_mdeg %d"
+                % (settled, len(model.mat_beats) - 1, " ".join("%.4f" % mean for mean in means),
+                   int(max(abs(mean) for mean in means) * 1000))]
+
+    scenario.report = report
+    return scenario
+
+
+def arith_pair(word, width):
+    return arith.to_signed(word, width), arith.to_signed(word >> width, width)
+
+
+EXTRA_RUNS = [run_commit_edge, run_block_gaps, run_reset_sweep, run_keep_margin, run_zero_step,
+              run_phase_error, run_refusal, run_gap_short, run_gap_one, run_gap_control, run_refused_core_reset,
+              run_refused_cfg_reset, run_refused_clear, run_refused_saturation, run_g32]
+SLOW_RUNS = ("run_phase_error", "run_reset_sweep", "run_phase_step", "run_ownership", "run_lag_sweep")
 
 
 # ----------------------------------------------------------------------------
@@ -1283,19 +1733,75 @@ def stim_word(line, event):
 
 
 def regs_word(op):
+    assert op["line"] < 1 << 24
     word = op["data"] & 0xFFFFFFFF
     word |= (op["expect"] & 0xFFFFFFFF) << 32
     word |= (op["mask"] & 0xFFFFFFFF) << 64
     word |= op["addr"] << 96
     word |= op["op"] << 104
     word |= op["trigger"] << 108
-    word |= op["line"] << 112
+    word |= (op["line"] & 0xFFFF) << 112
     word |= op["delay"] << 128
     word |= op["reset_hold"] << 144
+    word |= (op["line"] >> 16) << 152
     word |= (op["alternative"] & 0xFFFFFFFF) << 160
     return word
 
 
+def refused_value(count):
+    count = min(count, 255)
+    return (count << 8) | (1 if count else 0)
+
+
+def refused_expectations(scenario, refused):
+    """Fills in each read of REFUSED: the refusals taken before the read and kept by the clear
+    before it, where a write to REFUSED or a cfg reset clears. A refusal REFUSED_SETTLED lines
+    ahead of the first line of an access is taken before it, and one at or after its last line
+    is taken after it; a read may have one refusal in between, which gives it two values."""
+
+    def before(line, low, high):
+        return True if line <= low - REFUSED_SETTLED else False if line >= high else None
+
+    def kept(line, clear):
+        if clear is None:
+            return True
+        kind, op = clear
+        low, high = op["window"]
+        if kind == "timed":
+            if line == op["line"]:
+                return True if op["delay"] <= 4 else False if op["delay"] >= 6 else None
+            taken = before(line, op["line"], op["line"] + CFG_RATIO * (op["delay"] + 2))
+        elif kind == "reset":
+            hold = op["data"] if op["op"] == OP_CFG_RESET else op["reset_hold"]
+            taken = True if line <= low else False if line >= high + CFG_RATIO * (hold + 8) else None
+        else:
+            taken = before(line, low, high)
+        return None if taken is None else not taken
+
+    resets = scenario.core_resets[1:]
+    clear = None
+    for op in scenario.regs:
+        if op["op"] in (OP_CFG_RESET, OP_READ_ACROSS_RESET, OP_WRITE_ACROSS_RESET):
+            clear = ("reset", op)
+        if op["addr"] == ADDR_REFUSED and op["op"] in (OP_READ, OP_READ_ACROSS_RESET):
+            low, high = op["window"]
+            if op["op"] == OP_READ_ACROSS_RESET:
+                high += CFG_RATIO * (op["reset_hold"] + 3)
+            surely = maybe = 0
+            for line in refused:
+                seen, stays = before(line, low, high), kept(line, clear)
+                lost = any(line < reset <= line + CFG_RATIO * REFUSED_RESET_CYCLES for reset in resets)
+                surely += seen is True and stays is True and not lost
+                maybe += seen is not False and stays is not False
+            assert maybe - surely <= 1, "%s: REFUSED read at line %d has %d refusals in flight" % (
+                scenario.name, op["line"], maybe - surely)
+            op["expect"], op["alternative"] = refused_value(surely), refused_value(maybe)
+        if op["addr"] == ADDR_REFUSED and op["op"] in (OP_WRITE, OP_WRITE_ACROSS_RESET):
+            clear = ("write", op)
+        if op["op"] == OP_WRITE_TIMED:
+            clear = ("timed", op)
+
+
 def write_hex(path, words, digits):
     with open(path, "w") as handle:
         handle.write(HEADER + "\n")
@@ -1314,37 +1820,72 @@ def write_file(folder, name, shared, words, digits):
         write_hex(path, words, digits)
 
 
+def truth_word(h):
+    """Four complex entries in Q2.22, 24-bit I and Q, in the order of the matrix beat."""
+    word = 0
+    for position, (r, s) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
+        word |= pack_iq(quantize(h[r][s], 1 << 22, 24), 24) << (48 * position)
+    return word
+
+
 def write_run(scenario, folder):
     scenario.finish()
     model = evaluate(scenario)
+    refused = list(model.refused_blocks)
+    expected = getattr(scenario, "expected_refusals", [])
+    assert refused == sorted(expected), "%s: the model refuses the blocks at %s, the run meant %s" % (
+        scenario.name, refused, sorted(expected))
+    refused_expectations(scenario, refused)
+    if getattr(scenario, "expect_from_model", None):
+        scenario.expect_from_model(model)
     os.makedirs(folder, exist_ok=True)
     shared = getattr(scenario, "shared", None)
-    stim = [stim_word(line, scenario.events.get(number, (0, 0))) for number, line in enumerate(scenario.lines)]
+    marks = set(refused)
+    stim = [stim_word(line, scenario.events.get(number, (0, 0))) | ((number in marks) << REFUSED_BIT)
+            for number, line in enumerate(scenario.lines)]
     write_file(folder, "stim.hex", shared, stim, 80)
     write_file(folder, "regs.hex", shared, [regs_word(op) for op in scenario.regs], 48)
     mats = [beat.data() | (beat.index << 112) | (beat.line << 128) for beat in model.mat_beats]
     write_file(folder, "expect_mat.hex", shared, mats, 36)
     phasors = [beat.data() | (beat.line << 96) for beat in model.phasor_beats]
     write_file(folder, "expect_phasor.hex", shared, phasors, 28)
-    counts = [len(stim), len(scenario.regs), len(mats), len(phasors), scenario.flags, TRACKED_BINS, TRACKED_BINS]
+    truth, settled = [], 0
+    if getattr(scenario, "true_matrix", None):
+        truth = [truth_word(scenario.true_matrix(beat)) for beat in model.mat_beats]
+        settled = scenario.settled_beat(model)
+        write_hex(os.path.join(folder, "true_matrix.hex"), truth, 48)
+    counts = [len(stim), len(scenario.regs), len(mats), len(phasors), scenario.flags, scenario.tracked_bins,
+              scenario.tracked_bins, len(refused), len(truth), settled, VECTOR_FORMAT]
     write_hex(os.path.join(folder, "counts.hex"), counts, 8)
     return model
 
 
-def generate(target, names=None):
-    summary = []
-    for make in RUNS + EXTRA_RUNS:
-        if names and make.__name__[len("run_"):] not in names:
-            continue
-        scenario = make()
-        model = write_run(scenario, os.path.join(target, scenario.name))
-        summary.append("%-15s %6d lines %5d matrix %3d phasor %3d register" % (
-            scenario.name, len(scenario.lines), len(model.mat_beats), len(model.phasor_beats), len(scenario.regs)))
-        if getattr(scenario, "report", None):
-            summary += ["  " + line for line in scenario.report()]
+def generate_one(arguments):
+    make, target = arguments
+    scenario = make()
+    model = write_run(scenario, os.path.join(target, scenario.name))
+    summary = ["%-17s %6d lines %5d matrix %4d phasor %3d register %3d refused" % (
+        scenario.name, len(scenario.lines), len(model.mat_beats), len(model.phasor_beats), len(scenario.regs),
+        len(model.refused_blocks))]
+    if getattr(scenario, "report", None):
+        summary += ["  " + line for line in scenario.report()]
     return summary
 
 
+def generate(target, names=None, jobs=4):
+    """Each run draws from its own generator, so the runs can be made in any order or side by side."""
+    work = [(make, target) for make in RUNS + EXTRA_RUNS if not names or make.__name__[len("run_"):] in names]
+    # The largest runs go first, so that the pool ends together
+    work.sort(key=lambda entry: entry[0].__name__ not in SLOW_RUNS)
+    if jobs > 1 and len(work) > 1:
+        with multiprocessing.get_context("fork").Pool(min(jobs, len(work))) as pool:
+            parts = pool.map(generate_one, work, chunksize=1)
+    else:
+        parts = [generate_one(entry) for entry in work]
+    order = {make: number for number, make in enumerate(RUNS + EXTRA_RUNS)}
+    return [line for _, part in sorted(zip((order[make] for make, _ in work), parts)) for line in part]
+
+
 def compare(expected, actual):
     differences = []
     comparison = filecmp.dircmp(expected, actual)
@@ -1367,6 +1908,7 @@ def main():
     parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
     parser.add_argument("--check", action="store_true", help="compare with the committed cases")
     parser.add_argument("--only", nargs="+", metavar="RUN", help="regenerate only these runs")
+    parser.add_argument("--jobs", type=int, default=4, help="runs made side by side")
     arguments = parser.parse_args()
 
     if not arguments.check:
@@ -1375,12 +1917,12 @@ def main():
         if unknown:
             print("unknown runs: %s" % ", ".join(unknown))
             return 1
-        for line in generate(CASES, arguments.only):
+        for line in generate(CASES, arguments.only, arguments.jobs):
             print(line)
         return 0
 
     with tempfile.TemporaryDirectory() as temporary:
-        generate(temporary)
+        generate(temporary, jobs=arguments.jobs)
         if not os.path.isdir(CASES):
             print("FAIL: tests/cases missing")
             return 1
