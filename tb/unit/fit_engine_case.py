#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fit_engine_case.py
# Lag words and expected results for the fit engine testbench
# ----------------------------------------------------------------------------

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from fit_engine import FitEngine  # noqa: E402

LAGS = 8
MASK32 = 0xFFFFFFFF


def clamp32(value):
    return max(-(1 << 31), min((1 << 31) - 1, int(round(value))))


def gaussian_gate(generator):
    """Lag words of a Gaussian spectrum with noise, as 32-bit sums."""
    amplitude = 10 ** generator.uniform(3.0, 8.5)
    decay = generator.uniform(0.002, 0.8)
    frequency = generator.uniform(-math.pi, math.pi)
    noise = amplitude * 10 ** generator.uniform(-2.5, 0.7)
    spread = (amplitude + noise) * 10 ** generator.uniform(-4.0, -1.5)
    words = [(clamp32(amplitude + noise + generator.gauss(0.0, spread)), 0)]
    for lag in range(1, LAGS):
        magnitude = amplitude * math.exp(-decay * lag * lag)
        real = magnitude * math.cos(frequency * lag) + generator.gauss(0.0, spread)
        imaginary = magnitude * math.sin(frequency * lag) + generator.gauss(0.0, spread)
        words.append((clamp32(real), clamp32(imaginary)))
    return words


def odd_gate(generator):
    """Words that a real return does not give: zero, full scale, random."""
    kind = generator.randrange(4)
    if kind == 0:
        return [(0, 0)] * LAGS
    if kind == 1:
        return [(clamp32(2 ** 31), clamp32(-(2 ** 31)))] * LAGS
    if kind == 2:
        return [(generator.randint(-2 ** 31, 2 ** 31 - 1), generator.randint(-2 ** 31, 2 ** 31 - 1))
                for _ in range(LAGS)]
    return [(generator.randint(-50, 50), generator.randint(-50, 50)) for _ in range(LAGS)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fits", default="5,1,12", help="gate count of each fit")
    parser.add_argument("--odd", type=float, default=0.15, help="share of odd gates")
    parser.add_argument("--trace", help="file for the model's instruction trace")
    parser.add_argument("output")
    options = parser.parse_args()

    generator = random.Random(options.seed)
    trace = []
    engine = FitEngine(lags=LAGS, trace=trace)
    lines = []
    for count in (int(text) for text in options.fits.split(",")):
        lines.append(f"F {count}")
        for gate in range(count):
            words = odd_gate(generator) if generator.random() < options.odd else gaussian_gate(generator)
            first = len(trace)
            result, cycles, _ = engine.run_gate(words, gate)
            send = next(line for line in trace[first:] if line.split()[3] == "send")
            send_cycle = int(send.split()[1])
            if send_cycle != cycles - 1:
                raise SystemExit(f"model trace puts SEND at {send_cycle}, run_gate counts {cycles}")
            fields = " ".join(f"{real & MASK32:08x} {imaginary & MASK32:08x}" for real, imaginary in words)
            lines.append(f"G {fields} {result:016x} {send_cycle}")
    Path(options.output).write_text("\n".join(lines) + "\n")
    if options.trace:
        Path(options.trace).write_text("\n".join(trace) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
