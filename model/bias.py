#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bias.py : magnitude bias of H over the lambda range
# ----------------------------------------------------------------------------
"""Runs one state slot through the bit-exact update until it settles.

python3 model/bias.py [--quick]

The channel is a fixed 2x2 H, noise free, with QPSK decisions at 0.5 and y
quantized to Q1.11. With a drift, every entry turns by the same angle each
update and the slot is rotated by the converted phasor of that angle, as the
tracker does with a noise-free guard. The bias is the mean of |h| / |h true|
minus one over the settled half of the run, worst entry.
"""

import argparse
import cmath
import math
import random
import sys

import cht_arith as arith

LAMBDAS = (0.9, 0.92, 0.95, 0.98, 0.99, 0.995, 0.998, 0.999)
DRIFT_DEGREES = (0.0, 0.05, 0.5, 1.0, 2.0, 5.0, 10.0, 20.0)


def settle_length(lam):
    return int(12 / (1 - lam))


def run(lam, drift_step, magnitude, seed):
    rng = random.Random(seed)
    lam_reg = int(math.floor(lam * 65536 + 0.5))
    lam_inv = int(math.floor(65536 / lam + 0.5))
    truth = [[cmath.rect(magnitude, rng.uniform(-math.pi, math.pi)) for _ in range(2)] for _ in range(2)]
    phasor = arith.convert(drift_step)
    phasor_matrix = [[phasor, phasor], [phasor, phasor]]
    turn = cmath.exp(2j * math.pi * drift_step / 65536)
    h = [[(0, 0), (0, 0)], [(0, 0), (0, 0)]]
    p = (arith.DELTA_P, arith.DELTA_P, 0, 0)
    length = settle_length(lam)
    ratios = [[0.0, 0.0], [0.0, 0.0]]
    count = 0
    for number in range(2 * length):
        rotation = turn ** (number + 1)
        d = [(rng.choice((-1024, 1024)), rng.choice((-1024, 1024))) for _ in range(2)]
        y = []
        for r in range(2):
            value = sum(truth[r][s] * rotation * complex(*d[s]) / 2048 for s in range(2))
            y.append((arith.sat(int(math.floor(value.real * 2048 + 0.5)), 12),
                      arith.sat(int(math.floor(value.imag * 2048 + 0.5)), 12)))
        h, p = arith.update(h, p, y, d, phasor_matrix if drift_step else
                            [[arith.PHASOR_ONE] * 2] * 2, lam_reg, lam_inv)
        if number >= length:
            count += 1
            for r in range(2):
                for s in range(2):
                    ratios[r][s] += abs(complex(*h[r][s])) / 4096 / magnitude
    biases = [ratios[r][s] / count - 1 for r in range(2) for s in range(2)]
    return max(biases, key=abs)


def main():
    parser = argparse.ArgumentParser(description="magnitude bias of H over the lambda range")
    parser.add_argument("--quick", action="store_true", help="fewer channels")
    arguments = parser.parse_args()

    seeds = (1,) if arguments.quick else (1, 2, 3)
    magnitudes = (0.5,) if arguments.quick else (0.25, 0.5)
    worst = {}
    print("%-8s" % "lambda" + "".join("%10s" % ("%.2f deg" % drift) for drift in DRIFT_DEGREES))
    for lam in LAMBDAS:
        row = []
        for drift in DRIFT_DEGREES:
            step = int(round(drift / 360 * 65536))
            values = [run(lam, step, magnitude, seed) for magnitude in magnitudes for seed in seeds]
            bias = max(values, key=abs)
            row.append(bias)
            key = "static" if drift == 0 else "drift"
            if abs(bias) > abs(worst.get(key, 0)):
                worst[key] = bias
        print("%-8g" % lam + "".join("%10.5f" % bias for bias in row))
        sys.stdout.flush()
    print("worst static %.5f, worst with drift %.5f" % (worst["static"], worst["drift"]))


if __name__ == "__main__":
    main()
