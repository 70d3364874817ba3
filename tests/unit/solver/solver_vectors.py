#!/usr/bin/env python3
"""Commands and expected estimate words for the solver unit testbench."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import xtp_model  # noqa: E402
from xtp_model import recip, sat  # noqa: E402

FULL = 1 << 23


class Reader:
    """The turn arithmetic again, counting where each clamp and limit acts."""

    def __init__(self):
        self.model = xtp_model.ReaderSolver()
        self.clear()

    def clear(self):
        self.model.clear()
        self.theta = [0, 0, 0]
        self.p = {(i, j): (FULL // 2 if i == j else 0) for i in range(3) for j in range(i, 3)}

    def entry(self, i, j):
        return self.p[(min(i, j), max(i, j))]

    def turn(self, ys, field, hits):
        m = field if field else 1
        lam = (1 << 20) - (1 << (20 - m))
        error_energy = 0
        observation_energy = 0
        for t, y in zip((-1, 0, 1), ys):
            phi = (1, t, t * t)
            raw = y - sum(phi[i] * self.theta[i] for i in range(3))
            e = sat(raw, 24)
            hits["error saturated"] += e != raw
            pphi = []
            for i in range(3):
                raw = sum(phi[j] * self.entry(i, j) for j in range(3))
                pphi.append(sat(raw, 24))
                hits["projection saturated"] += pphi[-1] != raw
            den = lam + sum(phi[i] * pphi[i] for i in range(3))
            if den < (1 << 19):
                den = 1 << 19
                hits["denominator clamped"] += 1
            r1, n = recip(den)
            gain = []
            for i in range(3):
                raw = (pphi[i] * r1) >> (n - 4)
                gain.append(sat(raw, 24))
                hits["gain saturated"] += gain[-1] != raw
            for i in range(3):
                raw = self.theta[i] + ((gain[i] * e) >> 20)
                self.theta[i] = sat(raw, 24)
                hits["theta saturated"] += self.theta[i] != raw
            for i in range(3):
                for j in range(i, 3):
                    raw = self.p[(i, j)] - ((gain[i] * pphi[j]) >> 20)
                    q = sat(raw, 24)
                    hits["covariance difference saturated"] += q != raw
                    raw = q + (q >> m) + (q >> (2 * m))
                    self.p[(i, j)] = sat(raw, 24)
                    hits["covariance saturated"] += self.p[(i, j)] != raw
            error_energy += e * e
            observation_energy += y * y
        if self.theta[2] == 0:
            offset = 0
            hits["curvature zero"] += 1
        else:
            r1, n = recip(abs(self.theta[2]))
            u = (self.theta[1] * r1) >> (n + 5)
            raw = -u if self.theta[2] > 0 else u
            offset = sat(raw, 16)
            hits["offset saturated"] += offset != raw
        if observation_energy == 0:
            quality = 4095
            hits["observation energy zero"] += 1
        elif error_energy >= 2 * observation_energy:
            quality = 4095
            hits["error energy at least twice"] += 1
        else:
            r1, n = recip(observation_energy)
            scaled = error_energy >> (n - 23) if n >= 23 else error_energy << (23 - n)
            raw = (scaled * r1) >> 28
            quality = min(4095, raw)
            hits["quality limited"] += quality != raw
        if self.model.turn(list(ys), m) != (offset, quality):
            raise SystemExit("the reference model and the counting transcription disagree")
        return offset, quality


def parabola(rng, scale):
    # samples of a + b t + c t^2 around a random peak, as a reader sees three tracks
    a = rng.randint(-scale, scale)
    b = rng.randint(-scale, scale)
    c = rng.randint(-scale, scale)
    return [sat(a - b + c, 24), sat(a, 24), sat(a + b + c, 24)]


def observations(rng, kind):
    if kind == "random":
        return [rng.randint(-FULL, FULL - 1) for _ in range(3)]
    if kind == "small":
        return [rng.randint(-4096, 4096) for _ in range(3)]
    if kind == "extreme":
        return [rng.choice((-FULL, -FULL + 1, FULL - 1, 0, 1, -1)) for _ in range(3)]
    if kind == "zero":
        return [0, 0, 0]
    if kind == "flat":
        value = rng.randint(-FULL, FULL - 1)
        return [value, value, value]
    if kind == "alternating":
        value = rng.choice((FULL - 1, -FULL))
        return [value, -value - 1 if value < 0 else -value, value]
    return parabola(rng, rng.choice((1 << 10, 1 << 16, 1 << 21, 1 << 23)))


# first turns after a clear: (E * 2^(23 - n)) * r1 >> 28 reaches 4096 with E < 2Y in the first
# group, and u is exactly -32768 with theta2 > 0 or 32768 with theta2 < 0 in the second
DIRECTED_TURNS = (
    (
        (0, 14, (-56731, 102798, -83535)),
        (1, 1, (4209846, -4055520, 4946741)),
        (2, 0, (-1107367, 942955, -968075)),
    ),
    (
        (0, 1, (146077, 103597, 55217)),
        (1, 15, (182640, 9342, -143664)),
        (2, 13, (-365494, -153694, 86313)),
    ),
)

KINDS = ("random", "small", "extreme", "zero", "flat", "alternating", "parabola", "parabola", "parabola")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--turns", type=int, default=3000)
    parser.add_argument("--commands", required=True)
    parser.add_argument("--expected", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    readers = [Reader() for _ in range(3)]
    hits = {name: 0 for name in (
        "error saturated", "projection saturated", "denominator clamped", "gain saturated",
        "theta saturated", "covariance difference saturated", "covariance saturated", "curvature zero",
        "offset saturated", "observation energy zero", "error energy at least twice", "quality limited")}
    commands = []
    expected = []
    last_start = [-1000, -1000, -1000]
    now = 0
    reader = 0
    kind = "parabola"
    for group in DIRECTED_TURNS:
        commands.append("wait 300")
        commands.append("clear")
        now += 300
        for state in readers:
            state.clear()
        for reader, field, ys in group:
            offset, quality = readers[reader].turn(list(ys), field, hits)
            word = (reader << 28) | ((offset & 0xFFFF) << 12) | quality
            commands.append("wait 64")
            commands.append("turn {} {:x} {:x} {:x} {:x}".format(
                reader, field, ys[0] & 0xFFFFFF, ys[1] & 0xFFFFFF, ys[2] & 0xFFFFFF))
            expected.append(f"{word:08x}")
            last_start[reader] = now = now + 64

    reader = 0
    held = None
    regime_end = 48
    for number in range(args.turns):
        # every m from 0 to 15 in turn at first, then stretches of one m, which can saturate P, or of random m
        if number >= regime_end:
            held = rng.choice((None, None, 0, 1, 1, 2, 3, 15, rng.randint(0, 15)))
            regime_end = number + rng.randint(3, 120)
        if number < 48:
            field = number % 16
        elif held is None:
            field = rng.randint(0, 15)
        else:
            field = held
        if number % 7 == 0:
            kind = rng.choice(KINDS)
        ys = observations(rng, kind)

        event = rng.random()
        gap = 64 if rng.random() < 0.7 else rng.randint(64, 100)
        if number > 0 and event < 0.01:
            # clear with no turn in flight, sometimes in the cycle of the next start
            commands.append("wait 300")
            commands.append("clear")
            now += 300
            gap = rng.choice((0, 1, 2, 3))
            for state in readers:
                state.clear()
        elif number > 0 and event < 0.02:
            # reset for 8 cycles, sometimes with turns in flight, which are then lost
            wait = rng.randint(1, 130)
            commands.append(f"wait {wait}")
            commands.append("reset 8")
            now += wait + 8
            gap = rng.choice((0, 1, 2, 3))
            last_start = [-1000, -1000, -1000]
            for state in readers:
                state.clear()
        if rng.random() < 0.1:
            # a reader out of the usual order, no sooner than 192 cycles after its last turn
            reader = rng.randint(0, 2)
        start = max(now + gap, last_start[reader] + 192)
        commands.append(f"wait {start - now}")
        now = start
        last_start[reader] = start
        offset, quality = readers[reader].turn(ys, field, hits)
        word = (reader << 28) | ((offset & 0xFFFF) << 12) | quality
        commands.append("turn {} {:x} {:x} {:x} {:x}".format(
            reader, field, ys[0] & 0xFFFFFF, ys[1] & 0xFFFFFF, ys[2] & 0xFFFFFF))
        expected.append(f"{word:08x}")
        reader = (reader + 1) % 3
    commands.append("wait 400")
    commands.append("end")

    with open(args.commands, "w") as handle:
        handle.write("# generated by solver_vectors.py\n")
        handle.write("\n".join(commands) + "\n")
    with open(args.expected, "w") as handle:
        handle.write("// generated by solver_vectors.py\n")
        handle.write("\n".join(expected) + "\n")
    for name, count in hits.items():
        print(f"{name}: {count}")


if __name__ == "__main__":
    main()
