import os
import sys
import unittest

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from channel import Channel, back_channel_lines, echo_response, generate  # noqa: E402
from rxeq_model import FFE_DELAY, WARMUP_PAIRS, RxeqModel  # noqa: E402

MAIN_COEF = 431                 # FFE_COEF[2] for the 18 LSB main cursor
PRED_STEP = 0xF44               # mu_pred 15
PRED_PAIRS = 10000
FFE_SETTLE_STEP = 0x244
FFE_SETTLE_PAIRS = 20000
FFE_STEP = 0x24F                # mu_ffe 15
FFE_PAIRS = 10000

# Bounds in accumulator LSB, where 1024 is one coefficient or tap LSB. Over these stretches the
# floor moved the predictor taps by about -3,000 each and the FFE coefficients by about +4,000.
MEAN_LIMIT = 128
EXCURSION_LIMIT = 512


def quiet_link(pairs):
    """Precoded PAM4 with the back-channel echo, no ingress and 1 LSB rms noise at the ADC."""
    channel = Channel(gain=18.0, pre=(0.05,), post=(0.2,), precode=True, echo=echo_response(),
                      tones=(), noise=1.0, seed=1)
    strobe, symbol = back_channel_lines(pairs)
    return generate(channel, pairs, strobe, symbol), strobe, symbol


def accumulator_trace(pairs, step, first, later_step=None, switch=None):
    """FFE and predictor accumulators after every pair from pair first on."""
    stimulus, strobe, symbol = quiet_link(pairs)
    model = RxeqModel(ffe_taps=6, ctrl=0x0, step=step)
    model.write_ffe_coef(2, MAIN_COEF, 0)
    ffe, pred = [], []
    for m in range(pairs):
        if m == switch:
            model.step_reg = later_step
        model.step(int(stimulus.x[2 * m]), int(stimulus.x[2 * m + 1]),
                   int(stimulus.ovr[2 * m]), int(stimulus.ovr[2 * m + 1]),
                   int(strobe[m]), int(symbol[m]))
        if m >= first:
            ffe.append(list(model.ffe_acc))
            pred.append(list(model.pred_acc))
    return np.array(ffe), np.array(pred)


def movement(trace):
    """Mean movement of all taps from the first row to the last, and each tap's largest excursion."""
    offset = trace - trace[0]
    return float(np.mean(offset[-1])), np.max(np.abs(offset), axis=0)


class QuietLink(unittest.TestCase):

    def check_still(self, trace, name):
        mean, excursion = movement(trace)
        report = "%s: mean movement %.1f, excursions %s, end %s" % (name, mean, excursion.tolist(),
                                                                    (trace[-1] - trace[0]).tolist())
        self.assertLessEqual(abs(mean), MEAN_LIMIT, report)
        self.assertLessEqual(int(np.max(excursion)), EXCURSION_LIMIT, report)

    def test_predictor_still_at_mu_pred_15(self):
        _, pred = accumulator_trace(WARMUP_PAIRS + PRED_PAIRS, PRED_STEP, WARMUP_PAIRS - 1)
        self.check_still(pred, "predictor taps")

    def test_ffe_still_at_mu_ffe_15(self):
        # The updates computed before the switch land up to FFE_DELAY - 1 pairs after it.
        first = FFE_SETTLE_PAIRS + FFE_DELAY - 1
        ffe, _ = accumulator_trace(FFE_SETTLE_PAIRS + FFE_DELAY + FFE_PAIRS, FFE_SETTLE_STEP, first,
                                   FFE_STEP, FFE_SETTLE_PAIRS)
        self.check_still(ffe, "FFE coefficients")


if __name__ == "__main__":
    unittest.main()
