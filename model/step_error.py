#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# step_error.py : error of a measured step and of the applied angle
# ----------------------------------------------------------------------------
"""Prints, for each constant step of the bias table, the worst error of the
vectoring CORDIC's measured step and of the angle AP that a conversion reports
against the angle that its phasor really applies, both in 2^-20 turns.

python3 model/step_error.py [--arith DIR]

The step is measured as the phase unit does, from C conj(RV) (specification,
section 5.3), with RV and C 17-bit peaks of 8,000 to 60,000 in magnitude at 64
random start angles. AP is judged for the step plus each pending angle of
-300 to +300 in steps of 7. --arith takes cht_arith.py from another folder,
for instance an earlier release's model.
"""

import argparse
import cmath
import importlib.util
import math
import os
import random

DRIFT_DEGREES = (0.05, 0.5, 1.0, 2.0, 5.0, 10.0, 20.0)
FULL_TURN = 1 << 20


def load_arith(folder):
    spec = importlib.util.spec_from_file_location("cht_arith", os.path.join(folder, "cht_arith.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def wrap(value):
    return (value + FULL_TURN / 2) % FULL_TURN - FULL_TURN / 2


def main():
    parser = argparse.ArgumentParser(description="error of a measured step and of the applied angle")
    parser.add_argument("--arith", default=os.path.dirname(os.path.abspath(__file__)),
                        help="folder of the cht_arith.py to judge")
    arguments = parser.parse_args()
    arith = load_arith(arguments.arith)
    rng = random.Random(1)
    worst_step = worst_applied = 0.0
    print("%-10s%18s%18s" % ("step deg", "measured, worst", "applied, worst"))
    for sign in (1, -1):
        for drift in DRIFT_DEGREES:
            drift *= sign
            step_errors = []
            for _ in range(64):
                amplitude = rng.uniform(8000, 60000)
                before = cmath.rect(amplitude, rng.uniform(-math.pi, math.pi))
                after = before * cmath.exp(1j * math.radians(drift))
                rvr, rvi = int(round(before.real)), int(round(before.imag))
                cr, ci = int(round(after.real)), int(round(after.imag))
                zr, zi = cr * rvr + ci * rvi, ci * rvr - cr * rvi
                true = math.atan2(zi, zr) / (2 * math.pi) * FULL_TURN
                step_errors.append(wrap(arith.vectoring(zr, zi) - true))
            applied_errors = []
            step = int(round(drift / 360 * FULL_TURN))
            for pending in range(-300, 301, 7):
                alpha = (step + pending) & arith.ANGLE_MASK
                (c, s), _, applied = arith.convert(alpha, 0)
                applied_errors.append(wrap(applied - math.atan2(s, c) / (2 * math.pi) * FULL_TURN))
            step_worst = max(step_errors, key=abs)
            applied_worst = max(applied_errors, key=abs)
            worst_step = max(worst_step, abs(step_worst))
            worst_applied = max(worst_applied, abs(applied_worst))
            print("%-10g%18.2f%18.2f" % (drift, step_worst, applied_worst))
    print("worst     %18.2f%18.2f" % (worst_step, worst_applied))


if __name__ == "__main__":
    main()
