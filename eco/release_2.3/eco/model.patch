diff --git a/model/bias.py b/model/bias.py
index c97b7f1..068dc61 100755
--- a/model/bias.py
+++ b/model/bias.py
@@ -34,12 +34,33 @@ def settle_length(lam):
     return int(12 / (1 - lam))
 
 
-def run(lam, drift_step, magnitude, seed):
+def measured_step(rng, drift_degrees, number, start):
+    """The step that the phase unit measures in block number: the vectoring angle of
+    C conj(RV), with RV and C the 17-bit correlation peaks of two windows one block
+    apart, on a channel that turns by drift_degrees a block."""
+    amplitude = rng.uniform(8000, 60000)
+    before = cmath.rect(amplitude, start + math.radians(drift_degrees) * number)
+    after = before * cmath.exp(1j * math.radians(drift_degrees))
+    rvr, rvi = int(round(before.real)), int(round(before.imag))
+    cr, ci = int(round(after.real)), int(round(after.imag))
+    return arith.vectoring(cr * rvr + ci * rvi, ci * rvr - cr * rvi)
+
+
+def run(lam, drift, magnitude, seed, exact_steps=False):
+    """drift is the channel's turn a block in degrees."""
     rng = random.Random(seed)
     lam_reg = int(math.floor(lam * 65536 + 0.5))
     lam_inv = int(math.floor(65536 / lam + 0.5))
     truth = [[cmath.rect(magnitude, rng.uniform(-math.pi, math.pi)) for _ in range(2)] for _ in range(2)]
-    turn = cmath.exp(2j * math.pi * drift_step / FULL_TURN)
+    drift_step = int(round(drift / 360 * FULL_TURN))
+    if exact_steps:
+        turn = cmath.exp(2j * math.pi * drift_step / FULL_TURN)
+    else:
+        turn = cmath.exp(1j * math.radians(drift))
+    # The measured steps draw from their own generator, so the channel and decisions
+    # are those of the exact-step and static runs
+    step_rng = random.Random(seed + 1000)
+    start = step_rng.uniform(-math.pi, math.pi)
     pending = 0
     excess = 0
     carry = arith.NO_CARRY
@@ -57,7 +78,13 @@ def run(lam, drift_step, magnitude, seed):
             value = sum(truth[r][s] * rotation * complex(*d[s]) / 2048 for s in range(2))
             y.append((arith.sat(int(math.floor(value.real * 2048 + 0.5)), 12),
                       arith.sat(int(math.floor(value.imag * 2048 + 0.5)), 12)))
-        alpha = (pending + drift_step) & arith.ANGLE_MASK
+        if drift == 0:
+            step = 0
+        elif exact_steps:
+            step = drift_step
+        else:
+            step = measured_step(step_rng, drift, number, start)
+        alpha = (pending + step) & arith.ANGLE_MASK
         phasor, phasor_excess, applied = arith.convert(alpha, excess)
         excess = arith.next_excess(excess, phasor_excess)
         pending = (alpha - applied) & arith.ANGLE_MASK
@@ -82,10 +109,10 @@ def drop_carry():
 
 
 def job(arguments):
-    lam, step, magnitude, seed, without_carry = arguments
+    lam, drift, magnitude, seed, without_carry, exact_steps = arguments
     if without_carry:
         drop_carry()
-    return run(lam, step, magnitude, seed)
+    return run(lam, drift, magnitude, seed, exact_steps)
 
 
 def main():
@@ -94,19 +121,24 @@ def main():
     parser.add_argument("--jobs", type=int, default=4, help="processes")
     parser.add_argument("--no-carry", action="store_true",
                         help="comparison: rotations without the carry of their remainder")
+    parser.add_argument("--exact-steps", action="store_true",
+                        help="comparison: each step is the drift rounded to 20 bits, not measured by the CORDIC")
+    parser.add_argument("--lambdas", help="comma-separated subset of the lambdas")
     arguments = parser.parse_args()
 
     seeds = (1,) if arguments.quick else (1, 2, 3)
     magnitudes = (0.5,) if arguments.quick else (0.25, 0.5)
-    steps = [int(round(drift / 360 * FULL_TURN)) for drift in DRIFT_DEGREES]
-    work = [(lam, step, magnitude, seed, arguments.no_carry) for lam in LAMBDAS for step in steps
+    steps = list(DRIFT_DEGREES)
+    lambdas = [float(value) for value in arguments.lambdas.split(",")] if arguments.lambdas else LAMBDAS
+    work = [(lam, step, magnitude, seed, arguments.no_carry, arguments.exact_steps) for lam in lambdas
+            for step in steps
             for magnitude in magnitudes for seed in seeds]
     with multiprocessing.Pool(arguments.jobs, maxtasksperchild=1) as pool:
         results = {entry[:4]: result for entry, result in zip(work, pool.map(job, work))}
 
     print("%-8s%10s%10s%10s%12s" % ("lambda", "static", "step", "step -", "step phase"))
     print("%-8s%10s%10s%10s%12s" % ("", "bias %", "bias %", "static pp", "error deg"))
-    for lam in LAMBDAS:
+    for lam in lambdas:
         static = max((results[(lam, 0, m, s)][0] for m in magnitudes for s in seeds), key=abs)
         drift = max((results[(lam, step, m, s)][0] for step in steps[1:] for m in magnitudes for s in seeds),
                     key=abs)
diff --git a/model/cht_arith.py b/model/cht_arith.py
index 2d9af90..4b1975d 100644
--- a/model/cht_arith.py
+++ b/model/cht_arith.py
@@ -41,7 +41,16 @@ SEED = [((1 << 24) + (129 + 2 * index)) // (2 * (129 + 2 * index)) for index in
 ANGLE_BITS = 20
 ANGLE_MASK = (1 << ANGLE_BITS) - 1
 CORDIC_ANGLES = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20]
+# The CORDIC's angle accumulator carries four guard bits below the 20-bit angle:
+# round(atan(2^-i) 2^24 / 2 pi) for i = 0 to 19. The shared CORDIC runs the
+# first 14 in both modes; the vectoring mode's fine stage runs the last 6.
+ANGLE_GUARD_BITS = 4
+CORDIC_FINE_ANGLES = [2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430, 5215,
+                      2608, 1304, 652, 326, 163, 81, 41, 20, 10, 5]
+CORDIC_MAIN_ITERATIONS = 14
 CORDIC_GAIN_START = 159188
+# Rotation start vector with the four guard bits, round(K 2^22) in Q2.22
+CORDIC_GAIN_START_FINE = 2547003
 EXCESS_BITS = 14
 
 GOLAY_A = 0xB8B7B8484748B848
@@ -248,21 +257,36 @@ def peak_lag(correlations):
 # ----------------------------------------------------------------------------
 
 def vectoring(zr, zi):
-    """Angle of z (20-bit, 2^20 = full turn)."""
+    """Angle of z (20-bit, 2^20 = full turn), measured to 24 bits and rounded.
+
+    The shared CORDIC turns (x, y) in 14 iterations with a 24-bit angle; the
+    fine stage then takes 6 more with x held, which changes x by less than
+    2^-27 of itself, and the angle is rounded to 20 bits.
+    """
+    guard = ANGLE_GUARD_BITS
     x, y, z = zr, zi, 0
     if x < 0:
         if y >= 0:
-            x, y, z = y, -x, 1 << 18
+            x, y, z = y, -x, 1 << (18 + guard)
         else:
-            x, y, z = -y, x, -(1 << 18)
-    for i, angle in enumerate(CORDIC_ANGLES):
+            x, y, z = -y, x, -(1 << (18 + guard))
+    for i in range(CORDIC_MAIN_ITERATIONS):
+        angle = CORDIC_FINE_ANGLES[i]
         if y >= 0:
             x, y = x + (y >> i), y - (x >> i)
             z += angle
         else:
             x, y = x - (y >> i), y + (x >> i)
             z -= angle
-    return z & ANGLE_MASK
+    for i in range(CORDIC_MAIN_ITERATIONS, len(CORDIC_FINE_ANGLES)):
+        angle = CORDIC_FINE_ANGLES[i]
+        if y >= 0:
+            y = y - (x >> i)
+            z += angle
+        else:
+            y = y + (x >> i)
+            z -= angle
+    return rnd(z, guard) & ANGLE_MASK
 
 
 def next_excess(excess, step):
@@ -282,8 +306,10 @@ def convert(alpha, target):
     flip = angle >= (1 << 18) or angle < -(1 << 18)
     if flip:
         angle = to_signed(angle - (1 << 19), ANGLE_BITS)
-    x, y, z = CORDIC_GAIN_START, 0, angle
-    for i, step in enumerate(CORDIC_ANGLES):
+    guard = ANGLE_GUARD_BITS
+    x, y, z = CORDIC_GAIN_START_FINE, 0, angle << guard
+    for i in range(CORDIC_MAIN_ITERATIONS):
+        step = CORDIC_FINE_ANGLES[i]
         if z >= 0:
             x, y = x - (y >> i), y + (x >> i)
             z -= step
@@ -292,7 +318,7 @@ def convert(alpha, target):
             z += step
     if flip:
         x, y = -x, -y
-    c0, s0 = rnd(x, 8), rnd(y, 8)
+    c0, s0 = rnd(x, 8 + guard), rnd(y, 8 + guard)
     best = None
     for c, s in ((c0, s0), (c0 - 1, s0), (c0 + 1, s0), (c0, s0 - 1), (c0, s0 + 1)):
         excess = c * c + s * s - (1 << 20)
@@ -300,5 +326,5 @@ def convert(alpha, target):
             best = (c, s, excess)
     c, s, excess = best
     miss = x * s - y * c
-    applied = (alpha - z + rnd(163 * miss, 18)) & ANGLE_MASK
+    applied = rnd((alpha << guard) - z + rnd(163 * miss, 18), guard) & ANGLE_MASK
     return (c, s), sat(excess, EXCESS_BITS), applied
diff --git a/model/cht_model.py b/model/cht_model.py
index 71a73c3..0686a88 100644
--- a/model/cht_model.py
+++ b/model/cht_model.py
@@ -120,6 +120,8 @@ class Window:
 
 class Cht:
     def __init__(self, tracked_bins=64, timing=None, trace=None):
+        if tracked_bins not in (32, 64):
+            raise ValueError("tracked bins G = %d: the design is built at G = 32 or 64 only" % tracked_bins)
         self.tracked_bins = tracked_bins
         self.spacing = 512 // tracked_bins
         self.timing = timing or Timing()
@@ -129,6 +131,7 @@ class Cht:
         self.lost_mat_beats = []
         self.lost_phasor_beats = []
         self.commit_copies = []
+        self.refused_blocks = []
         self.decision_blocks = 0
         self.hold_request = None
         self.line = 0
@@ -173,6 +176,7 @@ class Cht:
         self.last_bin_parity = None
         self.decision_seen = [False, False]
         self.decision_blocks = 0
+        self.last_pair255_line = None
 
     def request_commit(self, config):
         self.hold_request = Config(config.lam, config.lam_inv, config.tau)
@@ -263,10 +267,19 @@ class Cht:
 
     # decisions
 
+    def too_early(self):
+        """A decision pair 0 beat in this line is refused: an enabled decision block is still
+        in progress, or fewer than L enabled cycles have passed since the end of the last
+        enabled decision block, its pair 255 beat or the refused pair 0 beat that cut it short
+        (cht Channel Tracker Interface, section 5.2)."""
+        if self.decision is not None and self.decision["enabled"]:
+            return True
+        return self.last_pair255_line is not None and self.line - self.last_pair255_line < self.spacing // 2
+
     def decision_starts(self, line):
         if not (line.dec_valid and (line.dec_index & 0xFF) == 0):
             return False
-        return self.bank_flag[line.dec_index >> 8]
+        return self.bank_flag[line.dec_index >> 8] and not self.too_early()
 
     def decision_beat(self, line):
         if not line.dec_valid:
@@ -275,6 +288,13 @@ class Cht:
         pair = line.dec_index & 0xFF
         if pair == 0:
             enabled = self.bank_flag[parity]
+            if self.too_early():
+                # Refused: the block is ignored to its end, and the event is counted. An
+                # enabled block in progress ends here, and the next gap counts from here.
+                if self.decision is not None and self.decision["enabled"]:
+                    self.last_pair255_line = self.line
+                enabled = False
+                self.refused_blocks.append(self.line)
             self.decision = dict(parity=parity, offset=self.bank_offset[parity], enabled=enabled,
                                  lam=self.active.lam, lam_inv=self.active.lam_inv, phasors=None)
             self.decision_seen[parity] = True
@@ -288,6 +308,8 @@ class Cht:
         self.next_dec_pair = pair + 1
         if pair == 255:
             self.decision = None
+            if block["enabled"]:
+                self.last_pair255_line = self.line
         if not block["enabled"]:
             return
 
diff --git a/b/model/step_error.py b/model/step_error.py
new file mode 100644
index 0000000..b119977
--- /dev/null
+++ b/model/step_error.py
@@ -0,0 +1,77 @@
+#!/usr/bin/env python3
+# ----------------------------------------------------------------------------
+# step_error.py : error of a measured step and of the applied angle
+# ----------------------------------------------------------------------------
+"""Prints, for each constant step of the bias table, the worst error of the
+vectoring CORDIC's measured step and of the angle AP that a conversion reports
+against the angle that its phasor really applies, both in 2^-20 turns.
+
+python3 model/step_error.py [--arith DIR]
+
+The step is measured as the phase unit does, from C conj(RV) (specification,
+section 5.3), with RV and C 17-bit peaks of 8,000 to 60,000 in magnitude at 64
+random start angles. AP is judged for the step plus each pending angle of
+-300 to +300 in steps of 7. --arith takes cht_arith.py from another folder,
+for instance an earlier release's model.
+"""
+
+import argparse
+import cmath
+import importlib.util
+import math
+import os
+import random
+
+DRIFT_DEGREES = (0.05, 0.5, 1.0, 2.0, 5.0, 10.0, 20.0)
+FULL_TURN = 1 << 20
+
+
+def load_arith(folder):
+    spec = importlib.util.spec_from_file_location("cht_arith", os.path.join(folder, "cht_arith.py"))
+    module = importlib.util.module_from_spec(spec)
+    spec.loader.exec_module(module)
+    return module
+
+
+def wrap(value):
+    return (value + FULL_TURN / 2) % FULL_TURN - FULL_TURN / 2
+
+
+def main():
+    parser = argparse.ArgumentParser(description="error of a measured step and of the applied angle")
+    parser.add_argument("--arith", default=os.path.dirname(os.path.abspath(__file__)),
+                        help="folder of the cht_arith.py to judge")
+    arguments = parser.parse_args()
+    arith = load_arith(arguments.arith)
+    rng = random.Random(1)
+    worst_step = worst_applied = 0.0
+    print("%-10s%18s%18s" % ("step deg", "measured, worst", "applied, worst"))
+    for sign in (1, -1):
+        for drift in DRIFT_DEGREES:
+            drift *= sign
+            step_errors = []
+            for _ in range(64):
+                amplitude = rng.uniform(8000, 60000)
+                before = cmath.rect(amplitude, rng.uniform(-math.pi, math.pi))
+                after = before * cmath.exp(1j * math.radians(drift))
+                rvr, rvi = int(round(before.real)), int(round(before.imag))
+                cr, ci = int(round(after.real)), int(round(after.imag))
+                zr, zi = cr * rvr + ci * rvi, ci * rvr - cr * rvi
+                true = math.atan2(zi, zr) / (2 * math.pi) * FULL_TURN
+                step_errors.append(wrap(arith.vectoring(zr, zi) - true))
+            applied_errors = []
+            step = int(round(drift / 360 * FULL_TURN))
+            for pending in range(-300, 301, 7):
+                alpha = (step + pending) & arith.ANGLE_MASK
+                (c, s), _, applied = arith.convert(alpha, 0)
+                applied_errors.append(wrap(applied - math.atan2(s, c) / (2 * math.pi) * FULL_TURN))
+            step_worst = max(step_errors, key=abs)
+            applied_worst = max(applied_errors, key=abs)
+            worst_step = max(worst_step, abs(step_worst))
+            worst_applied = max(worst_applied, abs(applied_worst))
+            print("%-10g%18.2f%18.2f" % (drift, step_worst, applied_worst))
+    print("worst     %18.2f%18.2f" % (worst_step, worst_applied))
+
+
+if __name__ == "__main__":
+    main()
