#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bias.py : magnitude bias of H over the lambda range
# ----------------------------------------------------------------------------
"""Runs one state slot through the bit-exact update until it settles.

python3 model/bias.py [--quick]

The channel is a fixed 2x2 H, noise free, with QPSK decisions at 0.5 and y
quantized to Q1.11. With a drift, every entry turns by the same angle each
update, and each update is one block: the slot is rotated by the phasor that
the phase unit converts from the pending angle plus the step, with the running
magnitude excess, and the angle that the phasor does not apply stays pending,
as the tracker does with a noise-free guard. The bias is the mean of
|h| / |h true| minus one over the settled half of the run, worst entry; the
phase error is the mean angle of h / h true in degrees, worst entry.
"""

import argparse
import cmath
import math
import multiprocessing
import random
import sys

import cht_arith as arith

LAMBDAS = (0.9, 0.92, 0.95, 0.98, 0.99, 0.995, 0.998, 0.999)
DRIFT_DEGREES = (0.0, 0.05, 0.5, 1.0, 2.0, 5.0, 10.0, 20.0)
FULL_TURN = 1 << arith.ANGLE_BITS


def settle_length(lam):
    return int(12 / (1 - lam))


def measured_step(rng, drift_degrees, number, start):
    """The step that the phase unit measures in block number: the vectoring angle of
    C conj(RV), with RV and C the 17-bit correlation peaks of two windows one block
    apart, on a channel that turns by drift_degrees a block."""
    amplitude = rng.uniform(8000, 60000)
    before = cmath.rect(amplitude, start + math.radians(drift_degrees) * number)
    after = before * cmath.exp(1j * math.radians(drift_degrees))
    rvr, rvi = int(round(before.real)), int(round(before.imag))
    cr, ci = int(round(after.real)), int(round(after.imag))
    return arith.vectoring(cr * rvr + ci * rvi, ci * rvr - cr * rvi)


def run(lam, drift, magnitude, seed, exact_steps=False):
    """drift is the channel's turn a block in degrees."""
    rng = random.Random(seed)
    lam_reg = int(math.floor(lam * 65536 + 0.5))
    lam_inv = int(math.floor(65536 / lam + 0.5))
    truth = [[cmath.rect(magnitude, rng.uniform(-math.pi, math.pi)) for _ in range(2)] for _ in range(2)]
    drift_step = int(round(drift / 360 * FULL_TURN))
    if exact_steps:
        turn = cmath.exp(2j * math.pi * drift_step / FULL_TURN)
    else:
        turn = cmath.exp(1j * math.radians(drift))
    # The measured steps draw from their own generator, so the channel and decisions
    # are those of the exact-step and static runs
    step_rng = random.Random(seed + 1000)
    start = step_rng.uniform(-math.pi, math.pi)
    pending = 0
    excess = 0
    carry = arith.NO_CARRY
    h = [[(0, 0), (0, 0)], [(0, 0), (0, 0)]]
    p = (arith.DELTA_P, arith.DELTA_P, 0, 0)
    length = settle_length(lam)
    ratios = [[0.0, 0.0], [0.0, 0.0]]
    angles = [[0.0, 0.0], [0.0, 0.0]]
    count = 0
    for number in range(2 * length):
        rotation = turn ** (number + 1)
        d = [(rng.choice((-1024, 1024)), rng.choice((-1024, 1024))) for _ in range(2)]
        y = []
        for r in range(2):
            value = sum(truth[r][s] * rotation * complex(*d[s]) / 2048 for s in range(2))
            y.append((arith.sat(int(math.floor(value.real * 2048 + 0.5)), 12),
                      arith.sat(int(math.floor(value.imag * 2048 + 0.5)), 12)))
        if drift == 0:
            step = 0
        elif exact_steps:
            step = drift_step
        else:
            step = measured_step(step_rng, drift, number, start)
        alpha = (pending + step) & arith.ANGLE_MASK
        phasor, phasor_excess, applied = arith.convert(alpha, excess)
        excess = arith.next_excess(excess, phasor_excess)
        pending = (alpha - applied) & arith.ANGLE_MASK
        h, p, carry = arith.update(h, p, y, d, [[phasor, phasor], [phasor, phasor]], lam_reg, lam_inv,
                                   carry=carry)
        if number >= length:
            count += 1
            for r in range(2):
                for s in range(2):
                    ratio = complex(*h[r][s]) / 4096 / (truth[r][s] * rotation)
                    ratios[r][s] += abs(ratio)
                    angles[r][s] += math.degrees(cmath.phase(ratio))
    biases = [ratios[r][s] / count - 1 for r in range(2) for s in range(2)]
    phases = [angles[r][s] / count for r in range(2) for s in range(2)]
    return max(biases, key=abs), max(phases, key=abs)


def drop_carry():
    """Comparison, not the design: every rotation starts without a carry."""
    rotate = arith.rotate
    arith.rotate = lambda h, phi, carry=(0, 0): rotate(h, phi)


def job(arguments):
    lam, drift, magnitude, seed, without_carry, exact_steps = arguments
    if without_carry:
        drop_carry()
    return run(lam, drift, magnitude, seed, exact_steps)


def main():
    parser = argparse.ArgumentParser(description="magnitude bias of H over the lambda range")
    parser.add_argument("--quick", action="store_true", help="fewer channels")
    parser.add_argument("--jobs", type=int, default=4, help="processes")
    parser.add_argument("--no-carry", action="store_true",
                        help="comparison: rotations without the carry of their remainder")
    parser.add_argument("--exact-steps", action="store_true",
                        help="comparison: each step is the drift rounded to 20 bits, not measured by the CORDIC")
    parser.add_argument("--lambdas", help="comma-separated subset of the lambdas")
    arguments = parser.parse_args()

    seeds = (1,) if arguments.quick else (1, 2, 3)
    magnitudes = (0.5,) if arguments.quick else (0.25, 0.5)
    steps = list(DRIFT_DEGREES)
    lambdas = [float(value) for value in arguments.lambdas.split(",")] if arguments.lambdas else LAMBDAS
    work = [(lam, step, magnitude, seed, arguments.no_carry, arguments.exact_steps) for lam in lambdas
            for step in steps
            for magnitude in magnitudes for seed in seeds]
    with multiprocessing.Pool(arguments.jobs, maxtasksperchild=1) as pool:
        results = {entry[:4]: result for entry, result in zip(work, pool.map(job, work))}

    print("%-8s%10s%10s%10s%12s" % ("lambda", "static", "step", "step -", "step phase"))
    print("%-8s%10s%10s%10s%12s" % ("", "bias %", "bias %", "static pp", "error deg"))
    for lam in lambdas:
        static = max((results[(lam, 0, m, s)][0] for m in magnitudes for s in seeds), key=abs)
        drift = max((results[(lam, step, m, s)][0] for step in steps[1:] for m in magnitudes for s in seeds),
                    key=abs)
        phase = max((results[(lam, step, m, s)][1] for step in steps[1:] for m in magnitudes for s in seeds),
                    key=abs)
        print("%-8g%10.2f%10.2f%10.2f%12.2f" % (lam, 100 * static, 100 * drift, 100 * (drift - static), phase))


if __name__ == "__main__":
    main()
