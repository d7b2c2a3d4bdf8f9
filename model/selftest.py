#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# selftest.py : model arithmetic against floating point
# ----------------------------------------------------------------------------
"""python3 model/selftest.py"""

import cmath
import math
import random
import sys

import cht_arith as arith

results = []


def check(name, condition, detail=""):
    results.append(condition)
    print("%s %s %s" % ("ok  " if condition else "FAIL", name, detail))


# ----------------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------------

check("rnd half up", [arith.rnd(v, 1) for v in (-3, -2, -1, 0, 1, 2, 3)] == [-1, -1, 0, 0, 1, 1, 2])
check("sat", (arith.sat(9000, 14), arith.sat(-9000, 14), arith.usat(-1, 20)) == (8191, -8192, 0))


# ----------------------------------------------------------------------------
# Golay pair
# ----------------------------------------------------------------------------

a, b = [1], [1]
while len(a) < 64:
    a, b = a + b, a + [-value for value in b]
check("golay construction", arith.GOLAY == [a, b])
autocorrelation = [sum(a[n] * a[(n + shift) % 64] + b[n] * b[(n + shift) % 64] for n in range(64))
                   for shift in range(64)]
check("golay complementary", autocorrelation == [128] + [0] * 63)

rng = random.Random(7)
same = True
for _ in range(200):
    chips = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(64)]
    tau = rng.randint(0, 63)
    for stream in range(2):
        for lag in arith.LAGS:
            same &= arith.correlate(chips, stream, tau, lag) == arith.correlate_pairs(chips, stream, tau, lag)
check("correlator sum and difference form", same)


# ----------------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------------

check("seed table", all(arith.SEED[i] == round(2 ** 23 / (129 + 2 * i)) for i in range(64)))
worst = 0.0
for x in range(arith.LAMBDA_MIN, 1 << 20, 3):
    _, _, exponent, _, _, _, _, r1 = arith.reciprocal(x)
    worst = max(worst, abs(r1 * 2.0 ** -exponent / 65536 * (x / 65536) - 1))
check("reciprocal error below 2^-13", worst < 2 ** -13, "(worst %.2e)" % worst)


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

worst_angle = 0.0
worst_applied = 0.0
worst_excess = 0
excess_mismatch = 0
for alpha in range(0, 1 << 20, 13):
    target = rng.randint(-1500, 1500)
    (c, s), excess, applied = arith.convert(alpha, target)
    excess_mismatch += excess != c * c + s * s - (1 << 20)
    worst_excess = max(worst_excess, abs(excess))
    error = math.atan2(s, c) - 2 * math.pi * alpha / (1 << 20)
    worst_angle = max(worst_angle, abs((error + math.pi) % (2 * math.pi) - math.pi))
    error = math.atan2(s, c) - 2 * math.pi * applied / (1 << 20)
    worst_applied = max(worst_applied, abs((error + math.pi) % (2 * math.pi) - math.pi))
check("rotation point within 0.12 degree of its angle", math.degrees(worst_angle) < 0.12,
      "(worst %.4f degree)" % math.degrees(worst_angle))
check("applied angle within the table rounding (4.2e-5 rad) of the point's angle", worst_applied < 4.2e-5,
      "(worst %.2e rad)" % worst_applied)
check("magnitude excess exact and below 2^12", excess_mismatch == 0 and worst_excess < 4096,
      "(worst %d)" % worst_excess)
running = 0
worst_running = 0
for block in range(20000):
    _, excess, _ = arith.convert(rng.randint(1, (1 << 20) - 1), running)
    running = arith.next_excess(running, excess)
    worst_running = max(worst_running, abs(running))
check("running magnitude excess stays below 2^11", worst_running < 2048, "(worst %d)" % worst_running)
worst_running = 0
for degrees in (0.01, 0.05, 0.1, 45.0, 89.95, 90.05, 179.95):
    step = int(round(degrees / 360 * (1 << 20)))
    running = 0
    pending = 0
    for block in range(20000):
        alpha = (pending + step) & arith.ANGLE_MASK
        _, excess, applied = arith.convert(alpha, running)
        running = arith.next_excess(running, excess)
        pending = (alpha - applied) & arith.ANGLE_MASK
        worst_running = max(worst_running, abs(running))
check("running excess below 2^11 for small and axis-near constant steps", worst_running < 2048,
      "(worst %d)" % worst_running)
worst_vector = 0.0
for _ in range(20000):
    z = cmath.rect(rng.uniform(1, 2 ** 34), rng.uniform(-math.pi, math.pi))
    zr, zi = int(z.real), int(z.imag)
    error = 2 * math.pi * arith.vectoring(zr, zi) / (1 << 20) - math.atan2(zi, zr)
    worst_vector = max(worst_vector, abs((error + math.pi) % (2 * math.pi) - math.pi))
check("vectoring angle error below 0.03 degree", math.degrees(worst_vector) < 0.03,
      "(worst %.4f degree)" % math.degrees(worst_vector))


# ----------------------------------------------------------------------------
# Update against floating-point RLS
# ----------------------------------------------------------------------------

def float_update(h, p, y, d, phasor, lam):
    hf = [[complex(*h[r][s]) / 4096 * complex(*phasor[r][s]) / 1024 for s in range(2)] for r in range(2)]
    df = [complex(*value) / 2048 for value in d]
    yf = [complex(*value) / 2048 for value in y]
    p00, p11, p01r, p01i = (value / 131072 for value in p)
    pm = [[p00, complex(p01r, p01i)], [complex(p01r, -p01i), p11]]
    u = [pm[i][0] * df[0] + pm[i][1] * df[1] for i in range(2)]
    x = lam / 65536 + (df[0].conjugate() * u[0] + df[1].conjugate() * u[1]).real
    k = [value / x for value in u]
    e = [yf[r] - hf[r][0] * df[0] - hf[r][1] * df[1] for r in range(2)]
    h_new = [[hf[r][s] + e[r] * k[s].conjugate() for s in range(2)] for r in range(2)]
    p_new = [[(pm[i][j] - k[i] * u[j].conjugate()) / (lam / 65536) for j in range(2)] for i in range(2)]
    return h_new, p_new


worst_h = 0.0
worst_p = 0.0
for _ in range(2000):
    h = [[(rng.randint(-4000, 4000), rng.randint(-4000, 4000)) for _ in range(2)] for _ in range(2)]
    p00 = rng.randint(20000, 100000)
    p11 = rng.randint(20000, 100000)
    limit = int(math.sqrt(p00 * p11) * 0.7)
    p = (p00, p11, rng.randint(-limit, limit) // 2, rng.randint(-limit, limit) // 2)
    y = [(rng.randint(-1500, 1500), rng.randint(-1500, 1500)) for _ in range(2)]
    d = [(rng.choice((-1536, -512, 512, 1536)), rng.choice((-1536, -512, 512, 1536))) for _ in range(2)]
    phasor = [[arith.convert(rng.randint(0, (1 << 20) - 1), 0)[0] for _ in range(2)] for _ in range(2)]
    lam = rng.randint(arith.LAMBDA_MIN, arith.LAMBDA_MAX)
    lam_inv = int(round(2 ** 32 / lam))
    h_new, p_new, _ = arith.update(h, p, y, d, phasor, lam, lam_inv)
    if p_new == (arith.DELTA_P, arith.DELTA_P, 0, 0):
        continue
    reference_h, reference_p = float_update(h, p, y, d, phasor, lam)
    for r in range(2):
        for s in range(2):
            worst_h = max(worst_h, abs(complex(*h_new[r][s]) / 4096 - reference_h[r][s]) * 4096)
    fixed = (p_new[0], p_new[1], complex(p_new[2], p_new[3]))
    floating = (reference_p[0][0].real, reference_p[1][1].real, reference_p[0][1])
    worst_p = max(worst_p, max(abs(f / 131072 - g) * 131072 for f, g in zip(fixed, floating)))
check("update H within 4 LSB of floating point", worst_h < 4, "(worst %.2f LSB)" % worst_h)
check("update P within 16 LSB of floating point", worst_p < 16, "(worst %.2f LSB)" % worst_p)

passed = sum(results)
print("%d passed, %d failed" % (passed, len(results) - passed))
sys.exit(0 if passed == len(results) else 1)
