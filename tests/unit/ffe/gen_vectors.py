#!/usr/bin/env python3
"""Cycle vectors with expected outputs for the rxeq_ffe unit testbench."""

import argparse
import os
import random
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from channel import Channel, generate  # noqa: E402
from rxeq_model import FFE_DELAY, MAIN_TAP, MAIN_TAP_RESET, RxeqModel, ffe_width, round_shift, sat, wrap  # noqa: E402

FIELDS = ("rst_n", "test_mode", "present", "x_even", "x_odd", "adapt", "e_even", "e_odd", "mu",
          "coef_write", "coef_index", "coef_data", "check_y", "y_even", "y_odd", "check_coef", "coef_read",
          "check_accumulator", "accumulator", "quiet")
WIDTHS = {"x_even": 8, "x_odd": 8, "e_even": 10, "e_odd": 10, "mu": 4, "coef_index": 4, "coef_data": 12,
          "y_even": 12, "y_odd": 12, "coef_read": 12, "accumulator": 22}
PIPELINE = 3            # y of the pair in the input register at t is registered at t + 3
ERROR_DELAY = 4         # its adapt arrives at t + 4, and its error in the cycle before
UPDATE_DELAY = 2        # the accumulators take that update two edges later, at t + 6


def line(cycle):
    return " ".join(format(cycle.get(name, 0) & ((1 << WIDTHS.get(name, 1)) - 1), "x") for name in FIELDS)


# REFERENCE

class Reference:
    """The FFE of the plan (sections "FFE" and "Pipeline and loops"), one clk_core cycle per call.

    Cycle c lies between edges c and c + 1, its inputs are sampled at edge c + 1,
    and its expected outputs are those seen during the cycle. The pair present in
    cycle t is in the input register, its y is out in cycle t + 3, its error and
    adapt come in cycle t + 4, and its update lands at edge t + 6.
    """

    def __init__(self, taps):
        self.taps = taps
        self.counts = dict(pairs=0, updates=0, clipped=0, writes=0, overwritten=0)
        self.limits = {}            # phase -> clipped updates at the lower and at the upper limit, by tap
        self.reset()

    def reset(self):
        self.acc = [MAIN_TAP_RESET << 10 if k == MAIN_TAP else 0 for k in range(self.taps)]
        self.samples = []           # samples of the present pairs since reset
        self.pair_at = {}           # cycle -> index of the pair present in it
        self.y_at = {}              # cycle -> expected (y_even, y_odd)
        self.gradient_at = {}       # edge -> gradients that land at it
        self.input_pair = (0, 0)

    def x(self, n):
        return self.samples[n] if n >= 0 else 0

    def coefficients(self):
        return [a >> 10 for a in self.acc]

    def cycle(self, c, v):
        if not v["rst_n"]:
            self.reset()
            v.update(check_y=1, y_even=0, y_odd=0)
            self.check_read(v)
            return
        self.check_read(v)
        if c in self.y_at:
            v["check_y"] = 1
            v["y_even"], v["y_odd"] = self.y_at.pop(c)

        # pair in the input register
        if v["present"]:
            m = len(self.samples) // 2
            self.samples.extend(self.input_pair)
            self.pair_at[c] = m
            self.counts["pairs"] += 1
            coef = self.coefficients()
            y = [wrap(sum(coef[k] * self.x(2 * m + i - k) for k in range(self.taps)) >> 4, 12) for i in (0, 1)]
            self.y_at[c + PIPELINE] = tuple(y)

        # error of the pair that was in the input register four cycles ago
        if v["adapt"]:
            m = self.pair_at[c - ERROR_DELAY]
            e6 = [wrap(v["e_even"], 10) >> 4, wrap(v["e_odd"], 10) >> 4]
            self.gradient_at[c + UPDATE_DELAY] = [
                e6[0] * self.x(2 * m - k) + e6[1] * self.x(2 * m + 1 - k) for k in range(self.taps)]

        # edge c + 1
        gradient = self.gradient_at.pop(c + 1, None)
        self.counts["updates"] += gradient is not None
        for k in range(self.taps):
            width = ffe_width(k)
            if v["coef_write"] and v["coef_index"] == k:
                self.acc[k] = wrap(v["coef_data"], width) << 10
                self.counts["writes"] += 1
                self.counts["overwritten"] += gradient is not None
            elif gradient is not None:
                exact = self.acc[k] - round_shift(gradient[k], v["mu"])
                self.acc[k] = sat(exact, width + 10)
                self.counts["clipped"] += self.acc[k] != exact
                if self.acc[k] != exact:
                    limits = self.limits.setdefault(v.get("phase"), ([0] * self.taps, [0] * self.taps))
                    limits[int(exact > 0)][k] += 1
        self.input_pair = (wrap(v["x_even"], 8), wrap(v["x_odd"], 8))

    def read(self, index):
        return self.coefficients()[index] & 0xFFF if index < self.taps else 0

    def check_read(self, v):
        v["check_coef"] = 1
        v["coef_read"] = self.read(v["coef_index"])
        if v["coef_index"] < self.taps:
            v["check_accumulator"] = 1
            v["accumulator"] = self.acc[v["coef_index"]]


# DIRECTED VECTORS

class Stimulus:
    """Builds cycles and keeps the rule that adapt needs four present cycles before it."""

    def __init__(self, taps, seed):
        self.taps = taps
        self.rng = random.Random(seed)
        self.cycles = []
        self.phase = None

    def eligible(self):
        recent = self.cycles[-ERROR_DELAY:]
        if len(recent) < ERROR_DELAY or not all(v["present"] and v["rst_n"] for v in recent):
            return False
        # four present cycles after a reset, and the input register loaded after it
        before = self.cycles[-ERROR_DELAY - 1]
        return bool(before["rst_n"])

    def sample(self, extreme=0.2):
        if self.rng.random() < extreme:
            return self.rng.choice((-128, 127, -1, 0, 1, -127))
        return self.rng.randint(-128, 127)

    def add(self, present=1, adapt_chance=0.0, write_chance=0.0, mu=None, error=None, test_mode=0, rst_n=1,
            sample=None, index=None, write=None):
        rng = self.rng
        v = {name: 0 for name in FIELDS}
        v.update(rst_n=rst_n, test_mode=test_mode, present=present if rst_n else 0, phase=self.phase)
        v["x_even"] = sample() if sample else self.sample()
        v["x_odd"] = sample() if sample else self.sample()
        if rst_n and self.eligible() and rng.random() < adapt_chance:
            v["adapt"] = 1
        even, odd = error() if error else (rng.randint(-512, 511), rng.randint(-512, 511))
        v["e_even"], v["e_odd"] = even, odd
        v["mu"] = self.cycles[-1]["mu"] if mu is None and self.cycles else (mu or 0)
        if write is not None:
            v["coef_write"] = 1
            v["coef_index"] = index
            v["coef_data"] = write & 0xFFF
        elif rng.random() < write_chance:
            v["coef_write"] = 1
            v["coef_index"] = rng.randrange(self.taps)
            v["coef_data"] = rng.choice((rng.randrange(4096), 0x7FF, 0x800, 0x0FF, 0x100, 0x1FF, 0xE00, 0xFFF))
        else:
            v["coef_index"] = rng.randrange(16) if index is None else index
            v["coef_data"] = rng.randrange(4096)
        self.cycles.append(v)


def limit_blocks(s):
    """Each tap written at or next to each limit, then carried over it.

    A block's samples share one sign and its errors are chosen to move every tap towards the
    written limit, since a tap falls by the gradient. The block fills the delay line before the
    write, so that the first update already sees only the block's samples.
    """
    rng = s.rng
    s.phase = "limits"
    for tap in range(s.taps):
        top = (1 << (ffe_width(tap) - 1)) - 1
        for upper in (True, False, True, False):
            value = top - rng.randrange(3) if upper else -top - 1 + rng.randrange(3)
            sign = rng.choice((1, -1))
            push = -sign if upper else sign
            block_mu = rng.choice((0, 0, 2, 4))

            def block_sample(sign=sign):
                return sign * rng.randint(64, 127)

            def block_error(push=push):
                return push * rng.randint(256, 511), push * rng.randint(256, 511)

            for _ in range(10):
                s.add(sample=block_sample, error=block_error, mu=block_mu, index=tap)
            s.add(sample=block_sample, error=block_error, mu=block_mu, index=tap, write=value)
            for _ in range(16):
                s.add(adapt_chance=1.0, sample=block_sample, error=block_error, mu=block_mu, index=tap)
    s.phase = None


def directed_cycles(taps, seed):
    s = Stimulus(taps, seed)
    rng = s.rng

    # reset, then every index read back at its reset value
    for _ in range(3):
        s.add(rst_n=0)
    for c in range(48):
        s.add(index=c % 16)

    # written coefficients, with gaps between present pairs
    for _ in range(300):
        s.add(present=int(rng.random() < 0.8), write_chance=0.3)

    # adaptation with gaps, step size changes and writes that meet updates
    for block in range(40):
        mu = rng.randrange(16)
        for _ in range(50):
            s.add(present=int(rng.random() < 0.9), adapt_chance=0.8, write_chance=0.04, mu=mu)

    # saturation at both ends with mu = 0 and full-scale samples and errors
    for sign in (1, -1, 1):
        for _ in range(400):
            s.add(adapt_chance=1.0, mu=0, sample=lambda: -128 if rng.random() < 0.9 else 127,
                  error=lambda: (-512 * sign if sign > 0 else 511, -512 * sign if sign > 0 else 511))

    # both limits of every tap, from written values
    limit_blocks(s)

    # test_mode holds the clock gate open
    for _ in range(400):
        s.add(present=int(rng.random() < 0.9), adapt_chance=0.7, write_chance=0.05, mu=rng.randrange(8),
              test_mode=1)

    # reset with updates in flight, then adaptation again
    for _ in range(40):
        s.add(adapt_chance=1.0, mu=2)
    for _ in range(2):
        s.add(rst_n=0)
    for _ in range(600):
        s.add(present=int(rng.random() < 0.95), adapt_chance=0.9, write_chance=0.02, mu=rng.randrange(6))

    # quiet tail for the last outputs
    for _ in range(8):
        s.add(present=0)
    return s.cycles


def expected_directed(taps, cycles):
    reference = Reference(taps)
    for c, v in enumerate(cycles):
        reference.cycle(c, v)
    gated = sum(1 for c, v in enumerate(cycles)
                if v["rst_n"] and not (v["adapt"] or v["coef_write"] or (c and cycles[c - 1]["adapt"])))
    n = reference.counts
    print(f"directed: {n['pairs']} pairs, {n['updates']} updates, {n['clipped']} saturated tap updates, "
          f"{n['writes']} writes ({n['overwritten']} over an update), {gated} cycles with the update clock stopped")
    low, high = reference.limits.get("limits", ([0] * taps, [0] * taps))
    print(f"limit blocks: taps 0 to {taps - 1} clipped at the lower limit {low} times, at the upper limit {high} times")

    # every tap must be carried over both limits, or the limit checks did not run
    missing = [f"tap {k} at the {limit} limit" for limit, counts in zip(("lower", "upper"), (low, high))
               for k in range(taps) if counts[k] == 0]
    if missing:
        print("FAIL limit blocks never clip " + ", ".join(missing))
        sys.exit(1)
    return cycles


# MODEL VECTORS

def model_cycles(taps, seed, pairs, mu):
    """A closed loop through the project model, echo and predictor frozen so that both stay 0."""
    channel = Channel(echo=None, tones=(), seed=seed)
    zeros = np.zeros(pairs, dtype=int)
    stimulus = generate(channel, pairs, zeros, zeros)
    model = RxeqModel(ffe_taps=taps, ctrl=0x6, step=0x240 | mu)
    rng = random.Random(seed)

    writes = {}
    settled = 3 * pairs // 4
    for pair in rng.sample(range(settled, pairs - 20), 6):
        k = rng.randrange(taps)
        value = rng.randrange(-(1 << (ffe_width(k) - 1)), 1 << (ffe_width(k) - 1))
        model.write_ffe_coef(k, value, pair)
        writes[pair] = (k, value)

    first = 5                   # cycle of pair 0 in the input register
    cycles = [{name: 0 for name in FIELDS} for _ in range(first + pairs + 8)]
    for c, v in enumerate(cycles):
        v.update(rst_n=int(c >= 3), mu=mu)
    results = []
    for m in range(pairs):
        x_even, x_odd = int(stimulus.x[2 * m]), int(stimulus.x[2 * m + 1])
        result = model.step(x_even, x_odd)
        results.append(result)
        t = first + m
        cycles[t - 1].update(x_even=x_even, x_odd=x_odd)
        cycles[t].update(present=1, check_coef=1, coef_index=m % taps,
                         coef_read=model.ffe_coef()[m % taps] & 0xFFF,
                         check_accumulator=1, accumulator=model.ffe_acc[m % taps])
        cycles[t + PIPELINE].update(check_y=1, y_even=result.y[0], y_odd=result.y[1])
        # the last three pairs have no pairs behind them, as at a restart, so they do not adapt
        if result.valid and m + 3 < pairs:
            cycles[t + ERROR_DELAY].update(adapt=1, e_even=result.e[0], e_odd=result.e[1])
    for pair, (k, value) in writes.items():
        # the update slot of a pair is edge t + 6, so the write is presented in cycle t + 5
        cycle = cycles[first + pair + 5]
        cycle.update(coef_write=1, coef_index=k, coef_data=value & 0xFFF)
        for name in ("check_coef", "coef_read", "check_accumulator", "accumulator"):
            cycle.pop(name, None)

    errors = np.array([r.e for r in results], dtype=float)
    first_write = min(writes)
    early = np.mean(errors[16:216] ** 2)
    late = np.mean(errors[first_write - 200:first_write] ** 2)
    return cycles, early, late


# QUIET VECTORS

QUIET_MU = (10, 11, 12, 13, 14, 15)


def quiet_cycles(taps, seed, settle_pairs, quiet_pairs, settle_mu):
    """The model loop settled at settle_mu, then held at mu 10 to 15 with no ingress.

    The bench bounds the accumulators' movement in the quiet cycles, which start with the
    last update at settle_mu. A floored step at these mu is +1 or 0 on a coefficient, so it
    would move every coefficient up together.
    """
    pairs = settle_pairs + quiet_pairs
    channel = Channel(echo=None, tones=(), seed=seed)
    zeros = np.zeros(pairs, dtype=int)
    stimulus = generate(channel, pairs, zeros, zeros)
    model = RxeqModel(ffe_taps=taps, ctrl=0x6, step=0x240 | settle_mu)

    first = 5
    cycles = [{name: 0 for name in FIELDS} for _ in range(first + pairs + 8)]
    for c, v in enumerate(cycles):
        v.update(rst_n=int(c >= 3), mu=settle_mu)
    trace = []
    for m in range(pairs):
        mu = settle_mu if m < settle_pairs else QUIET_MU[(m - settle_pairs) * len(QUIET_MU) // quiet_pairs]
        model.step_reg = 0x240 | mu
        x_even, x_odd = int(stimulus.x[2 * m]), int(stimulus.x[2 * m + 1])
        result = model.step(x_even, x_odd)
        if m >= settle_pairs + FFE_DELAY - 1:
            trace.append(list(model.ffe_acc))
        t = first + m
        cycles[t - 1].update(x_even=x_even, x_odd=x_odd)
        cycles[t].update(present=1, check_coef=1, coef_index=m % taps,
                         coef_read=model.ffe_coef()[m % taps] & 0xFFF,
                         check_accumulator=1, accumulator=model.ffe_acc[m % taps])
        cycles[t + PIPELINE].update(check_y=1, y_even=result.y[0], y_odd=result.y[1])
        # the update of pair m takes the mu of cycle t + 5
        cycles[t + ERROR_DELAY + 1]["mu"] = mu
        if result.valid and m + 3 < pairs:
            cycles[t + ERROR_DELAY].update(adapt=1, e_even=result.e[0], e_odd=result.e[1])
    for c in range(first + settle_pairs + ERROR_DELAY + 1, len(cycles)):
        cycles[c]["quiet"] = 1
    movement = [trace[-1][k] - trace[0][k] for k in range(taps)]
    excursion = max(abs(row[k] - trace[0][k]) for row in trace for k in range(taps))
    return cycles, sum(movement) / taps, excursion


# MAIN

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--kind", choices=("directed", "model", "quiet", "bad_expect", "bad_adapt"), default="directed")
    parser.add_argument("--pairs", type=int, default=3000)
    parser.add_argument("--mu", type=int, default=3)
    parser.add_argument("--quiet-pairs", type=int, default=3000)
    parser.add_argument("output")
    args = parser.parse_args()

    if args.kind == "model":
        cycles, early, late = model_cycles(args.taps, args.seed, args.pairs, args.mu)
        print(f"model loop: mean e^2 {early:.0f} over pairs 16 to 215, {late:.0f} over the 200 pairs before the first write")
    elif args.kind == "quiet":
        cycles, mean, excursion = quiet_cycles(args.taps, args.seed, args.pairs, args.quiet_pairs, args.mu)
        print(f"quiet loop in the model: mean accumulator movement {mean:.1f}, largest excursion {excursion}")
    else:
        cycles = expected_directed(args.taps, directed_cycles(args.taps, args.seed))
        if args.kind == "bad_expect":
            # one expected y bit flipped, which the bench must report
            target = [v for v in cycles if v.get("check_y") and v["rst_n"]][100]
            target["y_odd"] ^= 0x010
        elif args.kind == "bad_adapt":
            # adapt one cycle after a gap, which the assertion must report
            for c in range(60, len(cycles)):
                if cycles[c]["rst_n"] and not cycles[c]["present"]:
                    cycles[c + 1]["adapt"] = 1
                    break
    # The error of a pair is driven in the slicer cycle, one cycle ahead of its adapt, and mu one
    # cycle ahead of the update, because the FFE registers both.
    driven = [dict(v) for v in cycles]
    for c, v in enumerate(driven):
        after = cycles[c + 1] if c + 1 < len(cycles) else cycles[c]
        v["e_even"], v["e_odd"] = after.get("e_even", 0), after.get("e_odd", 0)
        v["mu"] = after["mu"]
    with open(args.output, "w") as handle:
        for v in driven:
            handle.write(line(v) + "\n")


if __name__ == "__main__":
    main()
