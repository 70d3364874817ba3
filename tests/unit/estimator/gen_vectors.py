#!/usr/bin/env python3
"""Writes the expected window records of the estimator unit testbench.

The stimulus comes from a xorshift32 sequence that the testbench draws in the
same order, so only the expected results are stored. Each record holds, from
the least significant bit: the 9 x LAGS correlation sums (16 bits each, column
3r + t + 1, lag l at (column x LAGS + l) x 16), the 9 x LAGS sliding sums
(24 bits each, same order), the turn's three projections y (24 bits each,
t = -1 first), the turn's LAMBDA field (4 bits) and the reader (2 bits).
The arithmetic is that of the Barwing-XTP interface, section Estimates.
"""

import argparse

SEED = 0x2545F491
WINDOW_STEPS = 64
HISTORY_WINDOWS = 256
SHORT_RUN = 6
RESTART_RUN = 4
PARTIAL_STEPS = 21


class Xorshift32:
    def __init__(self, seed):
        self.state = seed

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


class Stimulus:
    def __init__(self, lags):
        self.lags = lags
        self.prng = Xorshift32(SEED)

    def step(self, biased):
        mode = self.prng.next()
        if biased and mode & 3:
            return [[0x80] * 4 for _ in range(3)], 0
        words = [self.prng.next() for _ in range(3)]
        samples = [[(word >> (8 * j)) & 0xFF for j in range(4)] for word in words]
        bits = self.prng.next() & 0xFFF
        return samples, bits

    def config(self):
        select = self.prng.next() & 7
        template = []
        for _ in range((self.lags + 3) // 4):
            word = self.prng.next()
            template += [(word >> (8 * j)) & 0xFF for j in range(4)]
        template = template[:self.lags]
        if select == 0:
            template = [0x80] * self.lags
        elif select == 1:
            template = [0x7F] * self.lags
        lambda_field = self.prng.next() & 15
        return [signed(g, 8) for g in template], lambda_field


class Run:
    """One run from a start: its samples, written bits and window history."""

    def __init__(self, lags):
        self.lags = lags
        self.samples = [[], [], []]
        self.bits = [[], [], []]
        self.history = []

    def add_step(self, samples, bits):
        for r in range(3):
            for j in range(4):
                s = signed(samples[r][j], 8)
                self.samples[r].append(-127 if s == -128 else s)
        for t in range(3):
            for j in range(4):
                self.bits[t].append(1 if (bits >> (4 * t + j)) & 1 else -1)

    def bit(self, t, n):
        return self.bits[t][n] if n >= 0 else -1

    def end_window(self, template, lambda_field):
        w = len(self.history)
        first = w * WINDOW_STEPS * 4
        sums = [[[sum(self.samples[r][n] * self.bit(t, n - l)
                      for n in range(first, first + WINDOW_STEPS * 4))
                  for l in range(self.lags)] for t in range(3)] for r in range(3)]
        self.history.append(sums)
        recent = self.history[-HISTORY_WINDOWS:]
        sliding = [[[sum(window[r][t][l] for window in recent)
                     for l in range(self.lags)] for t in range(3)] for r in range(3)]
        reader = w % 3
        y = []
        for t in range(3):
            z = sum(template[l] * sliding[reader][t][l] for l in range(self.lags))
            y.append(saturate(z >> 10, 24))
        return pack(self.lags, sums, sliding, y, lambda_field, reader)


def pack(lags, sums, sliding, y, lambda_field, reader):
    record = 0
    offset = 0
    for width, table in ((16, sums), (24, sliding)):
        for r in range(3):
            for t in range(3):
                for l in range(lags):
                    record |= (table[r][t][l] & ((1 << width) - 1)) << offset
                    offset += width
    for value in y:
        record |= (value & 0xFFFFFF) << offset
        offset += 24
    record |= lambda_field << offset
    record |= reader << (offset + 4)
    return record, offset + 6


def windows(stimulus, run, count, biased):
    records = []
    for _ in range(count):
        for _ in range(WINDOW_STEPS):
            run.add_step(*stimulus.step(biased))
        records.append(run.end_window(*stimulus.config()))
    return records


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lags", type=int, default=8)
    parser.add_argument("--long-run", type=int, default=300)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    stimulus = Stimulus(args.lags)
    records = []

    # long run with mostly full-scale steps, then a window cut short by a start
    run = Run(args.lags)
    records += windows(stimulus, run, args.long_run, True)
    for _ in range(PARTIAL_STEPS):
        stimulus.step(False)

    # short run after a start
    records += windows(stimulus, Run(args.lags), SHORT_RUN, False)

    # window whose turn a core reset cuts off, then a run after a start
    windows(stimulus, Run(args.lags), 1, False)
    records += windows(stimulus, Run(args.lags), RESTART_RUN, False)

    with open(args.output, "w") as out:
        out.write(f"// generated by gen_vectors.py --lags {args.lags} --long-run {args.long_run}, do not edit\n")
        for record, width in records:
            out.write(f"{record:0{(width + 3) // 4}x}\n")


if __name__ == "__main__":
    main()
