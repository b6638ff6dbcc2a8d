#!/usr/bin/env python3
# ============================================================================
# tracking_lag.py : settled phase lag of the slicer's tracking loop
# ============================================================================
"""Sweeps carrier drift and track_shift through the model's slicer and
prints, per track_shift, the spread of the lag left after D 2^track_shift
(units of 2^-16 cycle), for noise-free 16-QAM symbols unless a noise
level in LSB is given."""

import math
import random
import sys
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from demod_model import slicer

LEVELS = (-3, -1, 1, 3)
AMPLITUDE = 512
SEEDS = (1, 2, 3, 4)
LAG_SPAN = 1500


def wrap(value):
    return (value + 32768) % 65536 - 32768


def settled_lags(drift, shift, noise, seed):
    draw = random.Random(seed)
    offset = random.Random(seed * 7 + shift).uniform(-1000, 1000)
    settle = 12 * 2 ** shift + 100
    phase = 0
    correction = 0
    lags = []
    errors = 0

    for k in range(settle + 1000):
        symbol = (draw.choice(LEVELS), draw.choice(LEVELS))
        carrier = offset + drift * k
        angle = carrier * 2 * math.pi / 65536
        value = complex(*symbol) * AMPLITUDE * complex(math.cos(angle), math.sin(angle))
        in_phase = int(round(value.real + (draw.gauss(0, noise) if noise else 0)))
        quadrature = int(round(value.imag + (draw.gauss(0, noise) if noise else 0)))

        # the first symbol is derotated by 0
        applied = phase if k else 0
        rotated_i, rotated_q = slicer.rotate(max(-4096, min(4095, in_phase)),
                                             max(-4096, min(4095, quadrature)), applied)
        _, _, decided_i, decided_q = slicer.slice_symbol(rotated_i, rotated_q)
        if (decided_i, decided_q) != symbol:
            errors += 1
        error = slicer.phase_error(rotated_i, rotated_q, decided_i, decided_q)

        # lag against the angle that the derotation uses, its upper byte
        if k >= settle:
            lags.append(wrap(carrier - (applied & 0xFF00)) - drift * 2 ** shift)
        phase = (phase + correction) & 0xFFFF if k else 0
        correction = error >> shift

    return shift, min(lags), max(lags), errors


def main():
    noise = float(sys.argv[1]) if len(sys.argv) > 1 else 0.0
    tasks = []
    for shift in range(1, 9):
        limit = LAG_SPAN / 2 ** shift
        for step in range(-80, 81):
            for seed in SEEDS:
                tasks.append((limit * step / 80 + 0.37, shift, noise, seed))
    with Pool(3) as pool:
        results = pool.starmap(settled_lags, tasks, chunksize=8)

    print(f"noise {noise} LSB, {len(tasks)} runs")
    print(f"{'track_shift':>11} {'runs':>5} {'error-free':>10} {'r min':>8} {'r max':>8}")
    for shift in range(1, 9):
        rows = [row for row in results if row[0] == shift]
        clean = [row for row in rows if row[3] == 0]
        low = min(row[1] for row in clean)
        high = max(row[2] for row in clean)
        print(f"{shift:>11} {len(rows):>5} {len(clean):>10} {low:>8.1f} {high:>8.1f}")


if __name__ == "__main__":
    main()
