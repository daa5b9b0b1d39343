"""Stimulus and expected outputs for the slicer, predictor and decision testbench.

One line per clk_core cycle: the inputs held in that cycle, then the outputs
expected in it. The FFE output and the echo estimate of each pair come from
the reference model and drive the slicer, whose error and r close the
predictor loop inside the testbench.
"""

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import rxeq_model as model  # noqa: E402


class ScriptedTracker:
    """Stands in for the tracker: reseeds after chosen pairs with random seeds."""

    def __init__(self, rng, reseed_pairs):
        self.rng = rng
        self.reseed_pairs = reseed_pairs
        self.seeds = [0] * model.PRED_TAPS
        self.pair = 0

    def step(self, enable, track, pred_freeze, valid, r_even, r_odd):
        reseed = self.pair in self.reseed_pairs
        if reseed:
            self.seeds = [self.rng.randrange(-4096, 4096) for _ in range(model.PRED_TAPS)]
        self.pair += 1
        return reseed


# tap writes of the saturation pairs, at and next to both limits
LIMIT_VALUES = (-4096, 4095, -4095, 4094)

# taps written at the start of the quiet pairs
QUIET_TAPS = (40, -24, 16, -8, 8, -4, 4, 0)
QUIET_MU = (10, 11, 12, 13, 14, 15)

FIELDS = ("y_even", "y_odd", "echo_even", "echo_odd", "valid", "adapt", "mu", "r_present",
          "reseed", *[f"seed{k}" for k in range(8)], "tap_write", "tap_index", "tap_data",
          "check_pred", "pred_even", "pred_odd", "check_slice", "code_even", "code_odd",
          "e_even", "e_odd", "check_r", "r_even", "r_odd", "dec_data", "dec_valid",
          "check_tap", "tap_read", *[f"accumulator{k}" for k in range(8)], "quiet")
MASKS = {f"accumulator{k}": 0x7FFFFF for k in range(8)}


class Saturations:
    """The tap updates that the model clips at each accumulator limit, by phase and tap.

    The model saturates inside step(), so its sat() is wrapped for the length
    of a build. Only the predictor's accumulators are 23 bits wide, and step()
    saturates them in the order of the taps.
    """

    def __init__(self):
        self.counts = {phase: [[0] * 8, [0] * 8] for phase in ("random", "saturation", "quiet")}
        self.calls = []
        self.plain = model.sat

    def __enter__(self):
        def counted(value, bits):
            result = self.plain(value, bits)
            if bits == 23:
                self.calls.append((value, result))
            return result
        model.sat = counted
        return self

    def __exit__(self, *details):
        model.sat = self.plain

    def step(self, phase, written):
        """Counts the clipped updates of one pair, leaving out the taps that a write replaced."""
        if len(self.calls) == 8:
            for k, (value, result) in enumerate(self.calls):
                if result != value and k not in written:
                    self.counts[phase][int(result > 0)][k] += 1
        self.calls = []


def build(seed, pairs, saturation_pairs, quiet_pairs, saturations, write_spacing=24):
    rng = random.Random(seed)
    reseed_pairs = set(rng.sample(range(20, pairs - 20), pairs // 500))
    tracker = ScriptedTracker(rng, reseed_pairs)
    ctrl = 0b001
    mu = 2
    rxeq = model.RxeqModel(ctrl=ctrl, step=0x003 | (mu << 8) | 0x40, tracker=tracker, track=0)
    cycles = []
    taps_after = []
    accumulators_after = []
    writes = {}

    def at(c):
        while len(cycles) <= c:
            cycles.append(dict.fromkeys(FIELDS, 0))
        return cycles[c]

    def write_tap(k, value, pair):
        rxeq.write_pred_tap(k, value, pair)
        writes.setdefault(pair, set()).add(k)
        entry = at(t0 + pair + 5)
        entry["tap_write"] = 1
        entry["tap_index"] = k
        entry["tap_data"] = value & 0x1FFF

    t0 = 10
    tone = rng.uniform(0.2, 1.4)
    quiet_start = pairs + saturation_pairs
    total = quiet_start + quiet_pairs
    for m in range(total):
        t = t0 + m
        saturating = pairs <= m < quiet_start
        quiet = m >= quiet_start

        # random pairs
        if m < pairs:
            if rng.random() < 0.004:
                ctrl ^= 0b100
            if rng.random() < 0.004:
                mu = rng.choice([0, 0, 0, 1, 2, 3, 4, 6, 9, 12, 15])

            # AHB tap writes, some of them in the cycle of a reseed
            if rng.random() < 0.01 or (m in reseed_pairs and rng.random() < 0.5):
                # values at the ends of the range let the LMS run into saturation
                value = rng.choice([rng.randrange(-4096, 4096), rng.choice([-4096, -4095, 4094, 4095])])
                write_tap(rng.randrange(8), value, m + 1 if m in reseed_pairs else m)

        # saturation pairs
        # Each tap in turn is written at or next to a limit, and the updates
        # of the next pairs at the largest step carry it over.
        elif saturating:
            ctrl = 0b001
            mu = 0
            if (m - pairs) % write_spacing == 0:
                turn = (m - pairs) // write_spacing
                write_tap(turn % 8, LIMIT_VALUES[(turn // 8) % len(LIMIT_VALUES)], m)

        # quiet pairs
        # Small taps are written, then the predictor adapts at mu 10 to 15 with no tone in the
        # samples. A floored step at these mu is -1 or 0, so it would pull every tap down.
        else:
            ctrl = 0b001
            mu = QUIET_MU[(m - quiet_start) * len(QUIET_MU) // quiet_pairs]
            if m - quiet_start < 8:
                write_tap(m - quiet_start, QUIET_TAPS[m - quiet_start], m)
        rxeq.ctrl = ctrl
        rxeq.step_reg = 0x043 | (mu << 8)

        # an ingress tone on a random signal keeps r correlated, except in the quiet pairs
        ingress = 0 if quiet else 30
        samples = [max(-128, min(127, rng.randrange(-96, 96) + round(ingress * math.sin(tone * (2 * m + i)))))
                   for i in range(2)]
        result = rxeq.step(*samples)
        saturations.step("quiet" if quiet else "saturation" if saturating else "random", writes.get(m, ()))
        pred_freeze = (ctrl >> 2) & 1
        taps_after.append(rxeq.pred_taps())
        accumulators_after.append(list(rxeq.pred_acc))

        entry = at(t + 3)
        entry["y_even"], entry["y_odd"] = result.y
        entry["echo_even"], entry["echo_odd"] = result.echo
        entry["check_pred"] = 1
        entry["pred_even"], entry["pred_odd"] = result.pred
        entry = at(t + 4)
        entry["valid"] = int(result.valid)
        entry["adapt"] = int(result.valid and not pred_freeze)
        entry["mu"] = mu
        entry["check_slice"] = 1
        entry["code_even"], entry["code_odd"] = result.code
        entry["e_even"], entry["e_odd"] = result.e
        entry = at(t + 5)
        entry["r_present"] = 1
        entry["check_r"] = 1
        entry["r_even"], entry["r_odd"] = result.r
        entry["dec_valid"] = int(result.valid)
        entry["dec_data"] = result.dec_data if result.valid else 0
        if result.reseed:
            for k in range(8):
                entry[f"seed{k}"] = tracker.seeds[k] & 0x1FFF
            entry["reseed"] = 1

    # TAP READS
    # The update, reseed or write of pair m is in the taps from cycle t0 + m + 6. A write cycle
    # reads the tap that it writes, and the other cycles read the taps in turn. Every check
    # compares all eight accumulators.
    # The bench bounds the accumulators' movement over the quiet pairs after the tap writes.
    for m in range(total):
        entry = at(t0 + m + 6)
        k = entry["tap_index"] if entry["tap_write"] else m % 8
        entry["tap_index"] = k
        entry["check_tap"] = 1
        entry["tap_read"] = taps_after[m][k]
        for j in range(8):
            entry[f"accumulator{j}"] = accumulators_after[m][j]
        entry["quiet"] = int(m >= quiet_start + 8)

    end = t0 + total + 8
    for k in range(8):
        entry = at(end + k)
        entry["tap_index"] = k
        entry["check_tap"] = 1
        entry["tap_read"] = rxeq.pred_taps()[k]
        for j in range(8):
            entry[f"accumulator{j}"] = rxeq.pred_acc[j]
    at(end + 10)
    quiet = [accumulators_after[m] for m in range(quiet_start + 8, total)]
    movement = [quiet[-1][k] - quiet[0][k] for k in range(8)]
    excursion = max(abs(row[k] - quiet[0][k]) for row in quiet for k in range(8))
    return cycles, len(reseed_pairs), sum(movement) / 8, excursion


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pairs", type=int, default=6000)
    parser.add_argument("--saturation-pairs", type=int, default=1536)
    parser.add_argument("--quiet-pairs", type=int, default=3000)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    with Saturations() as saturations:
        cycles, reseeds, mean, excursion = build(args.seed, args.pairs, args.saturation_pairs, args.quiet_pairs,
                                                 saturations)
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "pred_stim.txt", "w") as f:
        for entry in cycles:
            f.write(" ".join(f"{entry[name] & MASKS.get(name, 0xFFFF):x}" for name in FIELDS) + "\n")
    print(f"{len(cycles)} cycles, {args.pairs} random, {args.saturation_pairs} saturation and {args.quiet_pairs} quiet "
          f"pairs, {reseeds} reseeds")
    print(f"quiet pairs in the model: mean accumulator movement {mean:.1f}, largest excursion {excursion}")
    for phase, (low, high) in saturations.counts.items():
        print(f"{phase} pairs: taps 0 to 7 clipped at the lower limit {low} times, at the upper limit {high} times")

    # every tap must be carried over both limits, or the saturation checks did not run
    missing = [f"tap {k} at the {limit} limit" for limit, counts in zip(("lower", "upper"), saturations.counts["saturation"])
               for k in range(8) if counts[k] == 0]
    if missing:
        print("FAIL saturation pairs never clip " + ", ".join(missing))
        sys.exit(1)


if __name__ == "__main__":
    main()
