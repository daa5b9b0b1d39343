"""Stimulus and expected outputs for the rxeq_echo unit testbench.

One line per clk_core cycle: the inputs held in that cycle, then the outputs
expected in it (registered at the edge that starts it). The echo of every
pair and the final table contents come from the reference model.
"""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import rxeq_model as model  # noqa: E402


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


def build(seed, segments, pairs, off_grid_rate):
    rng = random.Random(seed)
    cycles = []
    checks = []
    trace = BackChannelTrace(rng, off_grid_rate)
    last_model = None

    def cycle_entry(c):
        while len(cycles) <= c:
            cycles.append(dict(read=0, clear=0, writeback=0, e_even=0, e_odd=0, mu=0,
                               check_echo=0, echo_even=0, echo_odd=0, done=0))
        return cycles[c]

    start = 4
    for segment in range(segments):
        # The last segment holds the back channel still and steps with
        # mu_echo 0, so that a few words take many updates and saturate.
        quiet = segment == segments - 1
        trace.quiet = quiet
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
        for m in range(pairs):
            t = t0 + m
            if rng.random() < 0.005:
                ctrl ^= 0b010
            if quiet:
                mu = 0
            elif rng.random() < 0.01:
                mu = rng.choice([0, 1, 2, 3, 4, 5, 6, 8, 11, 15])
            rxeq.ctrl = ctrl
            rxeq.step_reg = 0x200 | (mu << 4) | 3
            while len(trace.pins) <= t:
                trace.add_cycle()
            strobe, symbol = trace.pins[t - 3]
            result = rxeq.step(rng.randrange(-128, 128), rng.randrange(-128, 128),
                               bc_stb=strobe, bc_sym=symbol)
            assert (rxeq.back_channel.hist, rxeq.back_channel.phase) == \
                (trace.state(t - 1)[0] & 0xFFFFF, trace.state(t - 1)[1])
            cycle_entry(t - 2)["read"] = 1
            entry = cycle_entry(t + 3)
            entry["check_echo"] = 1
            entry["echo_even"], entry["echo_odd"] = result.echo
            # the error and the step size come in the slicer cycle, before edge t + 4
            entry["e_even"], entry["e_odd"] = result.e
            entry["mu"] = mu
            entry = cycle_entry(t + 4)
            entry["writeback"] = int(result.valid and not (ctrl >> 1) & 1)
            checks.append((segment, m, t))

        # the next clear starts while the write of the last pair is in flight
        start = t0 + pairs - 1 + 5
        last_model = rxeq

    end = start + 20
    cycle_entry(end)
    while len(trace.pins) < len(cycles):
        trace.add_cycle()
    return cycles, trace, last_model, len(trace.off_grid_edges)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--segments", type=int, default=3)
    parser.add_argument("--pairs", type=int, default=3000)
    parser.add_argument("--off-grid-rate", type=float, default=0.003)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    cycles, trace, rxeq, off_grid = build(args.seed, args.segments, args.pairs, args.off_grid_rate)
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "echo_stim.txt", "w") as f:
        for c, entry in enumerate(cycles):
            strobe, symbol = trace.pins[c]
            f.write(f"{strobe} {symbol} {entry['read']} {entry['clear']} {entry['writeback']} "
                    f"{entry['e_even'] & 0x3FF:03x} {entry['e_odd'] & 0x3FF:03x} {entry['mu']:x} "
                    f"{entry['check_echo']} {entry['echo_even'] & 0xFFF:03x} {entry['echo_odd'] & 0xFFF:03x} "
                    f"{entry['done']}\n")
    with open(args.out / "echo_tables.txt", "w") as f:
        for g in range(model.ECHO_GROUPS):
            for address in range(256):
                f.write(f"{rxeq.table_word(g, address):08x}\n")
    print(f"{len(cycles)} cycles, {args.segments} segments of {args.pairs} pairs, "
          f"{off_grid} off-grid strobes")


if __name__ == "__main__":
    main()
