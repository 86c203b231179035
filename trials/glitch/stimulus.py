#!/usr/bin/env python3
# ============================================================================
# stimulus.py    Sample stream and expected gate sums of the trial unit
# ============================================================================

import argparse

import numpy as np

SIGMA = 78.0
GATE = 16
LEAD = 12
TAIL = 12


def clip10(values):
    return np.clip(np.rint(values), -512, 511).astype(np.int64)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--gates-per-shot", type=int, default=8)
    parser.add_argument("--lane", type=int, default=1)
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--stim", required=True)
    parser.add_argument("--expected", required=True)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    # Sample cycles: gaps of 2 or 3 cycles, 46% of cycles on average
    share_two = 3.0 - 1.0 / 0.46
    cycles = []
    cycle = LEAD
    while cycle < LEAD + args.cycles:
        cycles.append(cycle)
        cycle += 2 if rng.random() < share_two else 3
    count = len(cycles)
    samples_i = clip10(rng.normal(0.0, SIGMA, count))
    samples_q = clip10(rng.normal(0.0, SIGMA, count))

    # Per-cycle words {use_sample, sos, first, last, i, q}
    total_cycles = LEAD + args.cycles + TAIL
    words = [0] * total_cycles
    shot_length = GATE * args.gates_per_shot
    for index, cycle in enumerate(cycles):
        position = index % shot_length
        sos = position == 0
        first = position % GATE == 0
        last = position % GATE == GATE - 1
        words[cycle] = ((1 << 23) | (int(sos) << 22) | (int(first) << 21) | (int(last) << 20)
                        | ((int(samples_i[index]) & 0x3FF) << 10) | (int(samples_q[index]) & 0x3FF))
    # The bus holds the last sample word between samples.
    held = 0
    for cycle in range(total_cycles):
        if words[cycle] >> 23:
            held = words[cycle] & 0xFFFFF
        else:
            words[cycle] = held
    with open(args.stim, "w") as handle:
        handle.write("\n".join(f"{word:06x}" for word in words) + "\n")

    # Expected sums of the even and odd lag, floor((S + 16) / 32)
    lines = []
    for parity, lag in ((0, 2 * args.lane), (1, 2 * args.lane + 1)):
        gate = 0
        for start in range(0, count - GATE + 1, GATE):
            total_re = total_im = 16
            for index in range(start, start + GATE):
                older = index - lag
                if older < (index // shot_length) * shot_length:
                    older_i = older_q = 0
                else:
                    older_i, older_q = int(samples_i[older]), int(samples_q[older])
                now_i, now_q = int(samples_i[index]), int(samples_q[index])
                total_re += now_i * older_i + now_q * older_q
                total_im += now_q * older_i - now_i * older_q
            lines.append(f"{parity} {gate} {total_re >> 5} {total_im >> 5}")
            gate += 1
    with open(args.expected, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"stimulus: {count} samples in {args.cycles} cycles ({count / args.cycles:.1%}), "
          f"{count // GATE} gates, rms I {samples_i.std():.1f} LSB")


if __name__ == "__main__":
    main()
