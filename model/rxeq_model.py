import dataclasses

CTRL_RESET = 0x0
STEP_RESET = 0x243
WARMUP_PAIRS = 16
MAIN_TAP = 2
MAIN_TAP_RESET = 256
FFE_DELAY = 6                   # y of pair m holds the updates through pair m - 6
ECHO_DELAY = 7                  # the write of pair m is read by pair m + 7 on
ECHO_GROUPS = 4
ECHO_DROP_SPAN = 6
HIST_BITS = 20
PRED_TAPS = 8
PRED_LAG = 10
PRED_WIDTH = 13
CODE_LEVEL = (1, 3, -3, -1)     # code to level, in half level spacings

# STATUS.restart_cause codes
CAUSE_ADC_RESET = 1
CAUSE_OVERFLOW = 2
CAUSE_EMPTY = 3
CAUSE_POINTER_LOST = 4
CAUSE_REQUEST = 5


# ARITHMETIC

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def round_shift(value, shift):
    """value / 2^shift rounded to nearest, half away from zero."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1)) - (value < 0)) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def ffe_width(k):
    distance = abs(k - MAIN_TAP)
    return (12, 11, 10)[distance] if distance < 3 else 9


def code_level(code):
    signed = code - 4 if code & 2 else code
    return 1024 * signed + 512


def slice_sample(y, echo, pred):
    """z, code, e and r of one sample."""
    z = wrap(y - echo - pred, 12)
    code = (z >> 10) & 3
    e = z - code_level(code)
    r = wrap(e + pred, 10)
    return z, code, e, r


# BACK CHANNEL

class BackChannel:
    """State S(k), advanced by one clk_core edge per call."""

    def __init__(self, phase=0, hist=0):
        self.hist = hist
        self.phase = phase

    def edge(self, strobe, symbol):
        """Return True when the strobe is off the 8-cycle grid."""
        if strobe:
            off_grid = self.phase != 7
            self.hist = ((self.hist << 1) | (symbol & 1)) & ((1 << HIST_BITS) - 1)
            self.phase = 0
            return off_grid
        self.phase = (self.phase + 1) & 7
        return False

    def address(self, group):
        return (((self.hist >> (5 * group)) & 31) << 3) | self.phase


# PAIR RESULT

@dataclasses.dataclass
class PairResult:
    pair: int
    valid: bool
    code: tuple
    z: tuple
    e: tuple
    r: tuple
    y: tuple
    echo: tuple
    pred: tuple
    hist: int
    phase: int
    off_grid: bool
    reseed: bool

    @property
    def dec_data(self):
        return (self.code[1] << 2) | self.code[0]


# MODEL

class RxeqModel:
    """Core datapath, one call of step() per pair read from the FIFO.

    Control values (ctrl, step, track) hold from the pair at which they are
    set. A tracker, when attached, is stepped once per clk_core cycle. A pair
    is one cycle during warm-up and valid, so the tracker is stepped once per
    pair with the r of that pair, and a reseed that it returns replaces the
    predictor update of the next pair. A restart steps it with r_valid low
    for the cycles of the start sequence that the caller gives. This model
    leaves out every other cycle without a pair, such as the cycles before
    the first pair after reset.
    """

    def __init__(self, ffe_taps=8, ctrl=CTRL_RESET, step=STEP_RESET,
                 tracker=None, track=None, phase=0, hist=0):
        if not 6 <= ffe_taps <= 10:
            raise ValueError("FFE_TAPS must be 6 to 10")
        if tracker is not None and track is None:
            raise ValueError("a tracker needs the TRACK register value")
        self.ffe_taps = ffe_taps
        self.tracker = tracker
        self.track = track
        self.ctrl = ctrl
        self.step_reg = step

        self.ffe_acc = [0] * ffe_taps
        self.ffe_acc[MAIN_TAP] = MAIN_TAP_RESET << 10
        self.pred_acc = [0] * PRED_TAPS
        self.back_channel = BackChannel(phase, hist)
        self.ovr_count = 0
        self.restart_count = 0
        self.restart_cause = 0

        # delay lines, indexed by symbol from the first pair ever read
        self.samples = []
        self.r6 = []
        self.products = []
        self._start()

    def _start(self):
        self.pair = 0
        self.origin = len(self.samples)
        self.tables = [[(0, 0)] * 256 for _ in range(ECHO_GROUPS)]
        self.ffe_pending = {}
        self.echo_pending = {}
        self.off_grid_pairs = set()
        self.coef_writes = {}
        self.reseed_next = False

    def restart(self, phase=None, gap_cycles=1, causes=(CAUSE_REQUEST,)):
        """Start sequence: clear the echo tables and drop the pairs in flight.

        The coefficients, the delay lines and the back-channel history are
        kept. The edges of the start sequence advance p by an amount that the
        caller gives as the new phase (the state of the pair before pair 0).
        The tracker sees gap_cycles cycles without a pair. A reseed due with
        the next pair, or made in those cycles, loads the predictor at once
        because no pair update is left for it to replace. causes are the codes
        of the causes present in the cycle that takes the restart, of which
        STATUS.restart_cause keeps the lowest.
        """
        if not causes or not all(CAUSE_ADC_RESET <= cause <= CAUSE_REQUEST for cause in causes):
            raise ValueError("a restart needs one or more causes, coded 1 to 5")
        self.restart_count = min(255, self.restart_count + 1)
        self.restart_cause = min(causes)
        if phase is not None:
            self.back_channel.phase = phase
        reseed = self.reseed_next
        if self.tracker is not None:
            for _ in range(gap_cycles):
                reseed |= bool(self.tracker.step(
                    (self.ctrl >> 3) & 1, self.track, (self.ctrl >> 2) & 1, False, 0, 0))
            if reseed:
                self.pred_acc = [wrap(seed, PRED_WIDTH) << 10 for seed in self.tracker.seeds]
        self._start()

    # REGISTER VIEW

    @property
    def ctrl(self):
        return self._ctrl

    @ctrl.setter
    def ctrl(self, value):
        value &= 0xF
        if (value >> 3) & 1 and self.tracker is None:
            raise ValueError("tracker_enable is set but no tracker model is attached")
        self._ctrl = value

    def ffe_coef(self):
        return [acc >> 10 for acc in self.ffe_acc]

    def pred_taps(self):
        return [acc >> 10 for acc in self.pred_acc]

    def drained_ffe_coef(self):
        """FFE coefficients once the updates still in the pipeline have landed."""
        acc = self.ffe_acc
        for pair in range(self.pair - FFE_DELAY, self.pair):
            acc = self._ffe_apply(acc, pair)
        return [value >> 10 for value in acc]

    def table_word(self, group, address):
        even, odd = self.tables[group][address]
        return ((odd & 0xFFFF) << 16) | (even & 0xFFFF)

    def write_ffe_coef(self, k, value, pair):
        """AHB write that lands in the update slot of the given pair."""
        self.coef_writes[("ffe", k, pair)] = wrap(value, ffe_width(k))

    def write_pred_tap(self, k, value, pair):
        self.coef_writes[("pred", k, pair)] = wrap(value, PRED_WIDTH)

    # DELAY LINES

    def _x(self, n):
        index = self.origin + n
        return self.samples[index] if index >= 0 else 0

    def _r6(self, n):
        index = self.origin + n
        return self.r6[index] if index >= 0 else 0

    def _product(self, n, k):
        index = self.origin + n
        return self.products[index][k] if index >= 0 else 0

    # UPDATES

    def _ffe_apply(self, acc, pair):
        gradient = self.ffe_pending.get(pair)
        acc = list(acc)
        for k in range(self.ffe_taps):
            written = self.coef_writes.get(("ffe", k, pair))
            if written is not None:
                acc[k] = written << 10
            elif gradient is not None:
                acc[k] = sat(acc[k] - gradient[k], ffe_width(k) + 10)
        return acc

    def _echo_write_made(self, pair):
        # Drop pair m when an off-grid strobe took effect at an edge from
        # T(m) - 5 to T(m). These six pairs read with the old index and write
        # at T(m) + 1, after the strobe, so a newer pair could read or write
        # their word first.
        return not any(j in self.off_grid_pairs
                       for j in range(pair + 1, pair + 1 + ECHO_DROP_SPAN))

    # ONE PAIR

    def step(self, x_even, x_odd, ovr_even=0, ovr_odd=0, bc_stb=0, bc_sym=0):
        """Process one pair. bc_stb and bc_sym are the pins sampled at edge T(m) - 7."""
        m = self.pair
        valid = m >= WARMUP_PAIRS
        ffe_freeze = self.ctrl & 1
        echo_freeze = (self.ctrl >> 1) & 1
        pred_freeze = (self.ctrl >> 2) & 1
        mu_ffe = self.step_reg & 0xF
        mu_echo = (self.step_reg >> 4) & 0xF
        mu_pred = (self.step_reg >> 8) & 0xF

        # back-channel state S(T(m) - 6)
        off_grid = self.back_channel.edge(bc_stb, bc_sym)
        if off_grid:
            self.off_grid_pairs.add(m)
        addresses = [self.back_channel.address(g) for g in range(ECHO_GROUPS)]

        # echo write of pair m - 7 lands before this read
        source = m - ECHO_DELAY
        if source in self.echo_pending:
            write_addresses, words = self.echo_pending.pop(source)
            if self._echo_write_made(source):
                for g in range(ECHO_GROUPS):
                    self.tables[g][write_addresses[g]] = words[g]

        # the write of pair m - 6 shares this read cycle
        same_cycle = self.echo_pending.get(m - ECHO_DELAY + 1)
        if same_cycle is not None and self._echo_write_made(m - ECHO_DELAY + 1):
            for g in range(ECHO_GROUPS):
                assert same_cycle[0][g] != addresses[g], \
                    f"pair {m}: table {g} reads and writes one address in one cycle"

        # FFE update of pair m - 6
        self.ffe_acc = self._ffe_apply(self.ffe_acc, m - FFE_DELAY)
        self.ffe_pending.pop(m - FFE_DELAY, None)
        for k in range(self.ffe_taps):
            self.coef_writes.pop(("ffe", k, m - FFE_DELAY), None)

        # samples
        self.samples.extend((x_even, x_odd))
        self.ovr_count = min(0xFFFF, self.ovr_count + (ovr_even & 1) + (ovr_odd & 1))

        # datapath of both samples
        coef = self.ffe_coef()
        read = [self.tables[g][addresses[g]] for g in range(ECHO_GROUPS)]
        ys, echoes, preds, zs, codes, errors, rs = [], [], [], [], [], [], []
        for i in range(2):
            n = 2 * m + i
            y = wrap(sum(coef[k] * self._x(n - k) for k in range(self.ffe_taps)) >> 4, 12)
            echo = wrap(sum(word[i] for word in read) >> 4, 12)
            total = sum(self._product(n - PRED_LAG - k, k) for k in range(PRED_TAPS))
            pred = wrap(total >> 3, 12)
            z, code, e, r = slice_sample(y, echo, pred)
            ys.append(y)
            echoes.append(echo)
            preds.append(pred)
            zs.append(z)
            codes.append(code)
            errors.append(e)
            rs.append(r)

        # predictor products of pair m, with the taps before its update
        taps = self.pred_taps()
        for r in rs:
            r6 = r >> 4
            self.r6.append(r6)
            self.products.append([w * r6 for w in taps])

        # FFE gradient of pair m
        if valid and not ffe_freeze:
            e6 = [e >> 4 for e in errors]
            self.ffe_pending[m] = [
                round_shift(e6[0] * self._x(2 * m - k) + e6[1] * self._x(2 * m + 1 - k), mu_ffe)
                for k in range(self.ffe_taps)]

        # echo write-back of pair m
        if valid and not echo_freeze:
            delta = [round_shift(e * 16, mu_echo) for e in errors]
            words = [(sat(word[0] + delta[0], 16), sat(word[1] + delta[1], 16)) for word in read]
            self.echo_pending[m] = (addresses, words)

        # predictor update of pair m, or a reseed in its place
        reseed = self.reseed_next
        if reseed:
            self.pred_acc = [wrap(seed, PRED_WIDTH) << 10 for seed in self.tracker.seeds]
        elif valid and not pred_freeze:
            # The error operand is floor(e / 32) + 1/2, doubled. A bare floor has a mean of
            # -1/2 and pushes every tap the same way, which drags the DC gain to 1. The step is
            # rounded for the same reason.
            e5 = [2 * (e >> 5) + 1 for e in errors]
            for k in range(PRED_TAPS):
                h = (e5[0] * self._r6(2 * m - PRED_LAG - k)
                     + e5[1] * self._r6(2 * m + 1 - PRED_LAG - k))
                self.pred_acc[k] = sat(self.pred_acc[k] + round_shift(h, mu_pred + 1), 23)
        for k in range(PRED_TAPS):
            written = self.coef_writes.pop(("pred", k, m), None)
            if written is not None:
                self.pred_acc[k] = written << 10

        # tracker sees r of pair m, its reseed lands with pair m + 1
        self.reseed_next = False
        if self.tracker is not None:
            self.reseed_next = bool(self.tracker.step(
                (self.ctrl >> 3) & 1, self.track, pred_freeze, valid, rs[0], rs[1]))

        self.pair += 1
        return PairResult(
            pair=m, valid=valid, code=tuple(codes), z=tuple(zs), e=tuple(errors),
            r=tuple(rs), y=tuple(ys), echo=tuple(echoes), pred=tuple(preds),
            hist=self.back_channel.hist, phase=self.back_channel.phase,
            off_grid=off_grid, reseed=reseed)
