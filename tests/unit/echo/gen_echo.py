"""Stimulus and expected outputs for the rxeq_echo unit testbench.

One line per clk_core cycle: the inputs held in that cycle, then the outputs
expected in it (registered at the edge that starts it), then whether the cycle
is in the drift stretch. The echo of every pair and the final table contents
come from the reference model, which rounds the step as the plan specifies.

--kind main: random segments, then one that saturates a few words.
--kind drift: one segment of small zero-mean errors at mu_echo 12 to 15 with
no echo to cancel, in which the bench also bounds every entry's movement from
its value at the start of the stretch (DRIFT_LIMIT, below).
"""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import rxeq_model as model  # noqa: E402

# DRIFT STRETCH
# The back channel holds still, so pair m + 8 reads and updates the same eight entries as pair m
# (four tables, even and odd), after the write of pair m has landed (7 pairs later). The stretch
# after the warm-up is cut into blocks of 16 pairs at one mu_echo. In the first half of a block
# each sample takes an error e = 16 d with d drawn from 0 to DRIFT_STEPS, and in the second half
# the same sample of pair m + 8 takes -e. The tables start cleared, the FFE passes 16 x of the
# pair before and the predictor is frozen at 0, so the error is exactly the drawn one.
#
# Arithmetic. With |e| <= 16 DRIFT_STEPS = 256 and mu_echo >= 12, |16 e / 2^mu_echo| <= 1, so a
# rounded delta is -1, 0 or +1. Rounding half away from zero is odd, round(-x) = -round(x), so the
# two deltas of an entry in a block cancel, and the positive one comes first: every entry stays
# at its start or one above it (DRIFT_LIMIT = 1) and ends where it started. The four tables'
# entries of a sample move together, so their sum is 0 or 4 and the echo estimate stays 0, which
# keeps the errors exact. A floor gives floor(x) + floor(-x) = -1 whenever x is not an integer,
# so each block takes 1 off every entry unless d = 0 (or d = 16 at mu_echo 12): 236 on average
# over the 255 blocks (4,096 pairs with the warm-up), and every entry falls (at mu_echo >= 13 the
# floored delta is -1 for each negative error and 0 otherwise). A step rounded half up,
# floor(x + 1/2), gains 1 at each x = +-1/2 (d = 8 at mu_echo 12, d = 16 at 13), about 7.5 on
# average, and rises past the limit too. Truncation towards zero is odd as well and would stay
# within the limit; the comparison with the reference catches it.
DRIFT_MU = (12, 13, 14, 15)
DRIFT_BLOCKS = 255
DRIFT_STEPS = 16
DRIFT_LIMIT = 1


class BackChannelTrace:
    """Pins per cycle and the state S(k) after every edge k."""

    def __init__(self, rng, off_grid_rate):
        self.rng = rng
        self.off_grid_rate = off_grid_rate
        self.pins = []
        self.states = [(0, 0)]
        self.channel = model.BackChannel()
        self.active = True
        self.quiet = False
        self.off_grid_edges = []

    def _advance(self):
        # edge k takes the strobe register loaded at edge k - 1 from cycle k - 2
        edge = len(self.states)
        strobe, symbol = self.pins[edge - 2] if edge >= 2 else (0, 0)
        if self.channel.edge(strobe, symbol):
            self.off_grid_edges.append(edge)
        self.states.append((self.channel.hist, self.channel.phase))

    def add_cycle(self):
        cycle = len(self.pins)
        while len(self.states) <= cycle + 1:
            self._advance()
        if self.rng.random() < 0.004:
            self.active = not self.active
        phase_before = self.states[cycle + 1][1]
        strobe = 0
        if self.quiet:
            pass
        elif self.active and phase_before == 7:
            strobe = 1
        elif self.rng.random() < self.off_grid_rate:
            strobe = 1
        self.pins.append((strobe, self.rng.getrandbits(1)))

    def state(self, edge):
        while len(self.pins) < edge - 1:
            self.add_cycle()
        while len(self.states) <= edge:
            self._advance()
        return self.states[edge]


def drift_errors(rng, pairs):
    """Errors (even, odd) of each pair of the drift segment, and its mu_echo."""
    errors = [(0, 0)] * pairs
    steps = [DRIFT_MU[0]] * pairs
    for block in range(DRIFT_BLOCKS):
        first = model.WARMUP_PAIRS + 16 * block
        mu = DRIFT_MU[block * len(DRIFT_MU) // DRIFT_BLOCKS]
        for j in range(8):
            e = (16 * rng.randint(0, DRIFT_STEPS), 16 * rng.randint(0, DRIFT_STEPS))
            errors[first + j] = e
            errors[first + 8 + j] = (-e[0], -e[1])
        steps[first:first + 16] = [mu] * 16
    return errors, steps


class DriftRecord:
    """Movement of the entries in the drift segment: the model's, and a floor's on the same errors.

    Entries are keyed by phase and sample. The back channel holds still, so the four tables'
    entries of one key take the same updates.
    """

    def __init__(self):
        self.model_excursion = 0
        self.floor = {}
        self.floor_excursion = 0

    def read(self, words):
        """Words of the model's tables, which start cleared, so an entry's value is its movement."""
        for word in words:
            for value in word:
                self.model_excursion = max(self.model_excursion, abs(value))

    def update(self, phase, errors, mu):
        for i, e in enumerate(errors):
            key = (phase, i)
            self.floor[key] = self.floor.get(key, 0) + ((16 * e) >> mu)
            self.floor_excursion = max(self.floor_excursion, abs(self.floor[key]))


def build(seed, kind, segments, pairs, off_grid_rate):
    rng = random.Random(seed)
    cycles = []
    trace = BackChannelTrace(rng, off_grid_rate)
    last_model = None
    record = DriftRecord()

    def cycle_entry(c):
        while len(cycles) <= c:
            cycles.append(dict(read=0, clear=0, writeback=0, e_even=0, e_odd=0, mu=0,
                               check_echo=0, echo_even=0, echo_odd=0, done=0, drift=0))
        return cycles[c]

    if kind == "drift":
        kinds = ["drift"]
        pairs = model.WARMUP_PAIRS + 16 * DRIFT_BLOCKS
    else:
        # The last segment holds the back channel still and steps with
        # mu_echo 0, so that a few words take many updates and saturate.
        kinds = ["random"] * (segments - 1) + ["saturate"]

    start = 4
    for segment, segment_kind in enumerate(kinds):
        last = segment == len(kinds) - 1
        trace.quiet = segment_kind != "random"
        clear_length = 258 + rng.randrange(40)
        for c in range(start, start + clear_length):
            cycle_entry(c)["clear"] = 1
        for c in range(start + 257, start + clear_length + 1):
            cycle_entry(c)["done"] = 1

        t0 = start + clear_length + 3 + rng.randrange(20)
        hist, phase = trace.state(t0 - 2)
        ctrl = 0b101
        mu = 4
        rxeq = model.RxeqModel(ctrl=ctrl, step=0x200 | (mu << 4) | 3, phase=phase, hist=hist)
        if segment_kind == "drift":
            errors, steps = drift_errors(rng, pairs)
            # the bench takes the tables at the first valid pair and bounds each entry's movement from there
            for c in range(t0 + model.WARMUP_PAIRS, t0 + pairs + 40):
                cycle_entry(c)["drift"] = 1
        # The last segment ends with ECHO_DELAY pairs that do not write, so that the model
        # takes the writes of its last pairs, as the RTL does, before its tables are dumped.
        for m in range(pairs + (model.ECHO_DELAY if last else 0)):
            t = t0 + m
            drain = m >= pairs
            if segment_kind == "drift":
                mu = steps[m] if not drain else DRIFT_MU[-1]
                # the FFE passes 16 x of the pair before: x of this pair sets the next pair's error
                following = errors[m + 1] if m + 1 < pairs else (0, 0)
                samples = [(1024 * rng.randrange(-2, 2) + 512 + e) // 16 for e in following]
            else:
                if rng.random() < 0.005:
                    ctrl ^= 0b010
                if segment_kind == "saturate":
                    mu = 0
                elif rng.random() < 0.01:
                    mu = rng.choice([0, 1, 2, 3, 4, 5, 6, 8, 11, 15])
                samples = None
            rxeq.ctrl = ctrl | (0b010 if drain else 0)
            rxeq.step_reg = 0x200 | (mu << 4) | 3
            while len(trace.pins) <= t:
                trace.add_cycle()
            strobe, symbol = trace.pins[t - 3]
            if samples is None:
                samples = [rng.randrange(-128, 128), rng.randrange(-128, 128)]
            result = rxeq.step(*samples, bc_stb=strobe, bc_sym=symbol)
            assert (rxeq.back_channel.hist, rxeq.back_channel.phase) == \
                (trace.state(t - 1)[0] & 0xFFFFF, trace.state(t - 1)[1])
            writeback = int(result.valid and not (rxeq.ctrl >> 1) & 1)
            if segment_kind == "drift" and result.valid:
                record.read([rxeq.tables[g][rxeq.back_channel.address(g)] for g in range(model.ECHO_GROUPS)])
                if not drain:
                    assert result.e == errors[m] and result.echo == (0, 0), \
                        f"drift pair {m}: error {result.e}, echo {result.echo}"
                    record.update(rxeq.back_channel.phase, result.e, mu)
            cycle_entry(t - 2)["read"] = 1
            entry = cycle_entry(t + 3)
            entry["check_echo"] = 1
            entry["echo_even"], entry["echo_odd"] = result.echo
            # the error and the step size come in the slicer cycle, before edge t + 4
            entry["e_even"], entry["e_odd"] = result.e
            entry["mu"] = mu
            entry = cycle_entry(t + 4)
            entry["writeback"] = writeback

        # the next clear starts while the write of the last pair is in flight
        start = t0 + pairs - 1 + 5
        last_model = rxeq

    end = max(start + 20, len(cycles))
    cycle_entry(end)
    while len(trace.pins) < len(cycles):
        trace.add_cycle()
    if kind == "drift":
        for g in range(model.ECHO_GROUPS):
            record.read(last_model.tables[g])
        assert record.model_excursion <= DRIFT_LIMIT
    return cycles, trace, last_model, len(trace.off_grid_edges), record


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--kind", choices=("main", "drift"), default="main")
    parser.add_argument("--segments", type=int, default=3)
    parser.add_argument("--pairs", type=int, default=3000)
    parser.add_argument("--off-grid-rate", type=float, default=0.003)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    cycles, trace, rxeq, off_grid, record = build(args.seed, args.kind, args.segments, args.pairs, args.off_grid_rate)
    args.out.mkdir(parents=True, exist_ok=True)
    name = "echo" if args.kind == "main" else "drift"
    with open(args.out / f"{name}_stim.txt", "w") as f:
        for c, entry in enumerate(cycles):
            strobe, symbol = trace.pins[c]
            f.write(f"{strobe} {symbol} {entry['read']} {entry['clear']} {entry['writeback']} "
                    f"{entry['e_even'] & 0x3FF:03x} {entry['e_odd'] & 0x3FF:03x} {entry['mu']:x} "
                    f"{entry['check_echo']} {entry['echo_even'] & 0xFFF:03x} {entry['echo_odd'] & 0xFFF:03x} "
                    f"{entry['done']} {entry['drift']}\n")
    with open(args.out / f"{name}_tables.txt", "w") as f:
        for g in range(model.ECHO_GROUPS):
            for address in range(256):
                f.write(f"{rxeq.table_word(g, address):08x}\n")
    if args.kind == "main":
        print(f"{len(cycles)} cycles, {args.segments} segments of {args.pairs} pairs, "
              f"{off_grid} off-grid strobes")
    else:
        with open(args.out / "drift_limit.txt", "w") as f:
            f.write(f"{DRIFT_LIMIT}\n")
        ends = sorted(record.floor.values())
        print(f"{len(cycles)} cycles, {model.WARMUP_PAIRS + 16 * DRIFT_BLOCKS} drift pairs at mu_echo "
              f"{DRIFT_MU[0]} to {DRIFT_MU[-1]}, errors 16 d with |d| <= {DRIFT_STEPS}")
        print(f"drift in the model: largest entry movement {record.model_excursion} (limit {DRIFT_LIMIT}); "
              f"a floored step would end the entries {ends[-1]} to {ends[0]} from their start "
              f"(largest movement {record.floor_excursion})")


if __name__ == "__main__":
    main()
