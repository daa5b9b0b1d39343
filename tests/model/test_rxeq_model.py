import os
import subprocess
import sys
import unittest

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from channel import (LEVELS, Channel, back_channel_lines, generate,  # noqa: E402
                     precode, reference_channel)
from rxeq_model import (CTRL_RESET, PRED_LAG, PRED_TAPS, STEP_RESET,  # noqa: E402
                        RxeqModel, slice_sample, wrap)


# UTILITIES

def simulate(pairs, ctrl=0x0, step=STEP_RESET, ffe_taps=8, seed=1, off_grid=(), tones=None):
    """Run the reference channel and log every pair with the state after it."""
    strobe, symbol = back_channel_lines(pairs, off_grid=off_grid)
    channel = reference_channel(seed) if tones is None else reference_channel(seed, tones)
    stimulus = generate(channel, pairs, strobe, symbol)
    model = RxeqModel(ffe_taps=ffe_taps, ctrl=ctrl, step=step)
    results, ffe_after, taps_after = [], [], []
    for m in range(pairs):
        results.append(model.step(int(stimulus.x[2 * m]), int(stimulus.x[2 * m + 1]),
                                  int(stimulus.ovr[2 * m]), int(stimulus.ovr[2 * m + 1]),
                                  int(strobe[m]), int(symbol[m])))
        ffe_after.append(model.drained_ffe_coef())
        taps_after.append(model.pred_taps())
    return stimulus, results, ffe_after, taps_after


def identity_misses(results):
    """Samples where r differs from wrap10(y - echo - 512)."""
    return [(res.pair, i) for res in results for i in range(2)
            if res.r[i] != wrap(res.y[i] - res.echo[i] - 512, 10)]


def decision_errors(stimulus, results, first_pair):
    """Decisions that differ from the sent codes; sample n decides symbol n - 2."""
    decided = np.array([code for res in results for code in res.code])
    sent = stimulus.codes
    n = np.arange(2 * first_pair, len(decided))
    return int(np.sum(decided[n] != sent[n - 2]))


def tone_amplitude(values, radians, first):
    n = np.arange(first, first + len(values))
    return 2.0 / len(values) * abs(np.sum(np.asarray(values) * np.exp(-1j * radians * n)))


def ffe_outputs(stimulus, ffe_after, delay, ffe_taps=8):
    """y of every sample with the coefficients after the updates through pair m - delay."""
    reset = [0] * ffe_taps
    reset[2] = 256
    out = []
    for m in range(len(ffe_after)):
        coef = ffe_after[m - delay] if m - delay >= 0 else reset
        for i in range(2):
            n = 2 * m + i
            total = sum(coef[k] * int(stimulus.x[n - k]) for k in range(ffe_taps) if n - k >= 0)
            out.append(wrap(total >> 4, 12))
    return out


def pred_outputs(results, taps_after, transposed):
    """Predictions rebuilt from r and the logged taps."""
    r6 = [r >> 4 for res in results for r in res.r]
    out = []
    for n in range(len(r6)):
        total = 0
        for k in range(PRED_TAPS):
            s = n - PRED_LAG - k
            if s < 0:
                continue
            pair = s // 2 if transposed else n // 2
            taps = taps_after[pair - 1] if pair >= 1 else [0] * PRED_TAPS
            total += taps[k] * r6[s]
        out.append(wrap(total >> 3, 12))
    return out


def echo_outputs(results, visible_after, drop):
    """Echo estimates rebuilt from the errors, the addresses and the write-back rule."""
    tables = {}
    pending = []
    off_grid = [res.pair for res in results if res.off_grid]
    out = []
    for res in results:
        m = res.pair
        for source, writes in list(pending):
            if source <= m - visible_after:
                for key, delta in writes:
                    tables[key] = tables.get(key, 0) + delta
                pending.remove((source, writes))
        addresses = [(g, ((res.hist >> (5 * g)) & 31) << 3 | res.phase) for g in range(4)]
        for i in range(2):
            total = sum(tables.get((g, address, i), 0) for g, address in addresses)
            out.append(wrap(total >> 4, 12))
        made = res.valid and not (drop and any(m < j <= m + 6 for j in off_grid))
        if made:
            pending.append((m, [((g, address, i), res.e[i]) for g, address in addresses for i in range(2)]))
    return out


# ARITHMETIC AND RESET

class Arithmetic(unittest.TestCase):

    def test_reset_values(self):
        self.assertEqual(CTRL_RESET, 0x0)
        self.assertEqual(STEP_RESET, 0x243)
        for taps in (6, 8, 10):
            model = RxeqModel(ffe_taps=taps, ctrl=0)
            self.assertEqual(model.ffe_coef(), [0, 0, 256] + [0] * (taps - 3))
            self.assertEqual(model.pred_taps(), [0] * 8)

    def test_slicer_every_z(self):
        levels = {0: 512, 1: 1536, 2: -1536, 3: -512}
        for z in range(-2048, 2048):
            got_z, code, e, r = slice_sample(z, 0, 0)
            self.assertEqual(got_z, z)
            self.assertEqual(e, z - levels[code])
            bits = ((~z >> 9) & 1) << 9 | (z & 0x1FF)
            self.assertEqual(e, wrap(bits, 10))
            self.assertTrue(-512 <= e <= 511)

    def test_tracker_enable_needs_tracker(self):
        with self.assertRaises(ValueError):
            RxeqModel(ctrl=0x8)


# PIPELINE TIMING

class Timing(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.stimulus, cls.results, cls.ffe_after, cls.taps_after = simulate(3000, off_grid=(1203, 2210))

    def test_r_identity(self):
        self.assertEqual(identity_misses(self.results), [])

    def test_r_identity_check_rejects_bad_r(self):
        bad = list(self.results[:40])
        bad[30] = type(bad[30])(**{**bad[30].__dict__, "r": (bad[30].r[0] ^ 1, bad[30].r[1])})
        self.assertEqual(identity_misses(bad), [(30, 0)])

    def test_ffe_uses_updates_through_m_minus_6(self):
        y = [v for res in self.results for v in res.y]
        self.assertEqual(ffe_outputs(self.stimulus, self.ffe_after, 6), y)
        self.assertTrue(ffe_outputs(self.stimulus, self.ffe_after, 5) != y)

    def test_predictor_transposed_form(self):
        pred = [v for res in self.results for v in res.pred]
        self.assertEqual(pred_outputs(self.results, self.taps_after, True), pred)
        self.assertTrue(pred_outputs(self.results, self.taps_after, False) != pred)

    def test_echo_write_visibility_and_drop(self):
        echo = [v for res in self.results for v in res.echo]
        self.assertEqual(sum(res.off_grid for res in self.results), 3)
        # No pair reads the word of the six pairs before it, so visibility from
        # m + 6 cannot be told apart, while a write seen only from m + 9 on can.
        self.assertEqual(echo_outputs(self.results, 7, True), echo)
        self.assertTrue(echo_outputs(self.results, 9, True) != echo)
        self.assertTrue(echo_outputs(self.results, 7, False) != echo)

    def test_warm_up(self):
        self.assertEqual([res.valid for res in self.results[:17]], [False] * 16 + [True])
        self.assertEqual(self.ffe_after[15], [0, 0, 256, 0, 0, 0, 0, 0])
        self.assertEqual(self.taps_after[15], [0] * 8)
        self.assertTrue(all(res.echo == (0, 0) for res in self.results[:23]))
        self.assertNotEqual(self.ffe_after[16], self.ffe_after[15])


class Freezes(unittest.TestCase):

    def test_each_freeze(self):
        for ctrl in (0x1, 0x2, 0x4):
            _, results, ffe_after, taps_after = simulate(600, ctrl=ctrl)
            self.assertEqual(ffe_after[-1] == [0, 0, 256, 0, 0, 0, 0, 0], bool(ctrl & 1))
            self.assertEqual(all(res.echo == (0, 0) for res in results), bool(ctrl & 2))
            self.assertEqual(taps_after[-1] == [0] * 8, bool(ctrl & 4))

    def test_other_tap_counts(self):
        for taps in (6, 10):
            stimulus, results, ffe_after, _ = simulate(400, ffe_taps=taps)
            y = [v for res in results for v in res.y]
            self.assertEqual(ffe_outputs(stimulus, ffe_after, 6, taps), y)


# CONVERGENCE

class Convergence(unittest.TestCase):

    def test_error_free_from_reset(self):
        stimulus, results, _, _ = simulate(20000)
        self.assertEqual(decision_errors(stimulus, results, 12000), 0)
        e = [v for res in results[12000:] for v in res.e]
        self.assertLess(np.std(e), 100.0)

    def test_error_check_fails_with_echo_frozen(self):
        stimulus, results, _, _ = simulate(20000, ctrl=0x2)
        self.assertGreater(decision_errors(stimulus, results, 12000), 0)

    def test_tone_falls_in_e(self):
        # 15 dB below the tone in r over pairs 16,000 to 20,000.
        radians = 0.87
        for ctrl, falls in ((0x0, True), (0x4, False)):
            _, results, _, _ = simulate(20000, ctrl=ctrl)
            window = results[16000:]
            in_r = tone_amplitude([v for res in window for v in res.r], radians, 32000)
            in_e = tone_amplitude([v for res in window for v in res.e], radians, 32000)
            self.assertEqual(20 * np.log10(in_r / in_e) >= 15.0, falls, (ctrl, in_r, in_e))


class Precoding(unittest.TestCase):

    def test_precoder_cancels_post_cursors(self):
        levels = LEVELS[np.random.default_rng(5).integers(0, 4, 4000)].astype(float)
        sent = precode(levels, (0.2, 0.1))
        received = sent[2:] + 0.2 * sent[1:-1] + 0.1 * sent[:-2]
        offset = (received - levels[2:]) / 8.0
        self.assertTrue(np.all(np.abs(offset - np.round(offset)) < 1e-9))
        self.assertTrue(np.all(np.abs(sent) <= 4.0))

    def test_error_free_precoded(self):
        pairs = 4000
        strobe, symbol = back_channel_lines(pairs)
        stimulus = generate(Channel(gain=28.0, precode=True), pairs, strobe, symbol)
        model = RxeqModel(ctrl=0x0)
        results = [model.step(int(stimulus.x[2 * m]), int(stimulus.x[2 * m + 1]))
                   for m in range(pairs)]
        self.assertEqual(decision_errors(stimulus, results, 2000), 0)


# VECTORS

class Vectors(unittest.TestCase):

    def test_cases_match_generator(self):
        command = [sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--check"]
        done = subprocess.run(command, capture_output=True, text=True)
        self.assertEqual(done.returncode, 0, done.stdout + done.stderr)


if __name__ == "__main__":
    unittest.main()
